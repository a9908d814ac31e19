.. ----------------------------------------------------------------------------
.. closure.rst  Grid, table command and routed ECO of both levels
.. ----------------------------------------------------------------------------

=========================================
Closure of the Grid, Table Path and Slack
=========================================

1. Starting point
=================

The whole sign-off runs of the first pass (slice at 0b31559, top at 896ef87)
left three kinds of fault. Static IR drop missed at both levels (slice 4.27%
and 4.54% against 0.6%, top 3.27% and 3.28% against 1.8%). The deck found
V1.S.3 markers at both levels, M4.S.2 markers inside the slices and M9.W.5
markers at the top. The slice missed hold by 2.2 ps at the fast corner on
spine_valid into the table's address registers. This record covers the runs
that closed them, all built with the flow's stock thread counts, and the
layouts called E1 to E8 below are those of the slice unless a top is named.

2. Causes and fixes
===================

2.1 Deck markers
----------------

Each V1.S.3 marker stood between a V1 cut of a supply via stack (M1 rail to
M5) and a V1 cut inside a scan flip-flop, 27 nm apart corner to corner. The
stock grid's M2 followpins cover such cuts with an M2 end cap, which turns the
pair into the V1.S.4 case that stock blocks show. The second grid of
``ir/second_ir.rst`` has those followpins, and no V1.S.3 marker came back.

The 80 M4.S.2 markers all lay at x = 55.536 um inside a slice, every 2.304 um
up the west edge of ``u_group[0].u_payload1``. An M5 strap crossed the macro's
M4 supply pins 24 nm inside its pin edge, and its VIA45 landing stood 37 nm
from the wires on the signal pins, where M4 needs 40 nm. The grid script now
chooses the M5 offset by query (``flow/scripts/strap_offset.tcl``), so that no
strap's centre lies from 12 nm outside to 87 nm inside any macro's pin edge.

The nine M9.W.5 markers were the 16 um M9 straps under the bump columns, where
the deck allows 2 um. Each column now lands on three 2 um straps at a 7 um
pitch across its pad. At a 3.5 um pitch the grid generator left out every
second strap.

2.2 Slice drop
--------------

The second grid brought the slice under 1%, and three local faults set what
was left, each at the worst instance of one run (table of section 3):

- Over the end cell of a row the grid generator leaves out the via stack
  from M2 to M5. With the first offset (E1) the edge straps of the pin
  channel at x = 91 um reached only one rail in five, and the channel's
  interface flip-flops dropped 4.9 mV. The offset now also keeps clear of
  every row end (E2).
- Where the pitch left a channel's end row more than 1 um from a strap, a
  clock buffer there drew its current along 2 um of rail, about 60 ohm of M1
  and M2 together, and dropped 5.05 mV (E2). An extra M5 pair now stands just
  inside each such row end (E3).
- Three BUFx24 leaf buffers of the clock tree, about 57 uA each, stood in
  adjacent rows east of the table and dropped 3.82 mV against 3.78 mV (E5).
  The tree is now built from BUFx16f and smaller (E7).

2.3 Table path
--------------

The table's address, enable and write registers took spine_valid through two
gates, beside the stream bits that set their setup. Hold at the fast corner
and setup at the slow one then left no window on those registers: in E3 the
address bits had 3.6 to 18 ps of setup and missed hold by 2 to 4 ps, and no
buffer fits that. The RTL now registers the stream at edge 3 and selects the
table's command after the registers (951512e). The macro sees the same
command in the same cycle, the BIST command keeps its two stages, and the
bench, coverage and mutant checks pass at both levels.

2.4 Routed ECO
--------------

On the spine inputs the routed repair adds hold buffers of about 40 ps at the
slow corner, and the window between hold at the fast corner and setup at the
slow one is narrower than a few of them. In E4 it left 223 spine inputs
missing setup by up to 10.9 ps at sign-off. The ECO stage
(``flow/scripts/eco_hold.tcl``, settings in ``flow/LEVEL/eco.tcl``) runs on
the routed layout. It moves hold buffers on paths under 6 ps of setup to a
faster threshold voltage, moves buffers on paths under the hold margin to a
slower one or a larger size, and buffers a missing branch alone. Each move
stands only while the other check keeps its margin, and the changed nets are
routed again. The slice's hold margin before routing went from 10 to 5 ps.

3. Runs
=======

The slice runs are listed below. Setup and hold are the flow's own worst
slack after the last stage that ran, at the slow and the fast corner, in ps.
IR is sign-off's drop (``--only grid,power,ir``) on VDD and VSS, and slack
sign-off's slack check.

====  =====================================  ==============  ==================  =================================
Run   Change                                 Setup / hold    IR (%)              Sign-off slack
====  =====================================  ==============  ==================  =================================
E1    second grid, offset clear of pins      +2.9 / -2.5     0.779 / 0.673       not run
E2    offset clear of row ends               -1.8 / -17.5    0.801 / 0.733       not run
E3    extra pairs at row ends                -0.5 / -10.9    0.479 / 0.522       not run
E4    table command after registers          -6.4 / -2.3                         setup -10.9, hold -4.2
E5    ECO, hold margin 5 before routing      +1.1 / +4.4     0.607 / 0.553       setup -4.1 (15 ends)
E7    no BUFx24 in the tree, ECO at 6 / 3    +1.4 / +1.3     0.450 / 0.559       hold -1.9 (2 ends)
E8    ECO mends every end under 4 ps         +1.4 / +4.7                         36 of 36 items pass
====  =====================================  ==============  ==================  =================================

E1 to E3 carry the RTL of 896ef87, E4 on that of 951512e. The deck's sample
of E1 (91 of 455 windows) found no V1.S.3 or M4.S.2 marker. E8 has E7's
placement and tree, with the ECO's last moves, so its drop was not measured
again before the whole run of section 4.

Every top built on these slices ended with 0 router markers. Their flow
figures after the last stage are listed below.

=====  =============  =================  ===========================================
Slice  Top setup      Top hold (fast)    Remark
=====  =============  =================  ===========================================
E3     +4.9           -9.2               inbound ports, before the top's ECO stage
E5     +5.3           +2.0
E6     +1.4           +8.3
E7     -7.1           +6.9               outbound ports, timed from the early clock
E8     -40.8          -2.6               repair on the global routes padded hold
                                         for a clock pin estimated 147 ps late
E8     -75.1          -1.3               no repair on the global routes (c81a107,
                                         taken back in 8f08f3e)
E8     -15.6          -1.7               setup-only repair on the global routes
E8     -7.4           -2.0               as above, ECO sizes up 406 repeaters
                                         (39d8d37); the layout of section 4
=====  =============  =================  ===========================================

The flow's report times an output port from the reference register's early
clock and sign-off from its late clock, so the outbound figure of E7 is not a
miss at sign-off (the row ``mcp_top_final_setup_wns_slow_ps`` in
``signoff/pending``). A first top ECO on E8 also sped up hold buffers for
those ports and took hold from the inbound ports, and then stopped on a
dont_touch hold buffer, so the top runs no setup pass and leaves dont_touch
cells alone.

4. Whole sign-off runs
======================

Both levels were then run whole with ``--record``, the slice first, since
the top's ``levels`` check and its power rest on the slice's own run. The
slice is the routed E8 and the top the one built on its views with the ECO
of 39d8d37. The verdicts are listed below, and the excerpts stand in
``signoff/mcp_slice_whole_second.txt`` and ``signoff/mcp_top_whole_second.txt``.

=====  ========  ==============================  ==========================================
Level  Commit    Verdict                         Figures
=====  ========  ==============================  ==========================================
slice  a64d02b   SIGNOFF PASS, 27 checks passed  setup +7.1 ps (SS), hold +1.5 ps (FF),
                                                 drop 0.450% VDD and 0.559% VSS, 99.4 mW,
                                                 29,021 cells synthesized
top    98bcfd8   SIGNOFF FAIL, 27 checks passed  setup +0.7 ps (SS), hold +2.0 ps (FF),
                 ir and drc failed               638.8 mW, 92 M4.S.2 markers, levels
                                                 passed on the slice's run
=====  ========  ==============================  ==========================================

The top's ir check failed with 9.999% on VDD and 4.38% on VSS, both at the
node near the centre of ``u_slice1`` where sign-off loads that slice's whole
current (158 mA at 0.63 V). The rest of its grid averaged 1.15 mV, and 63 mV is
about that current through a single M6-M7 landing of 21 cuts (0.39 ohm),
where the slice draws it through 693 landings on each net. The item is listed
as a fault of the tool (``mcp_top:ir`` in ``signoff/pending``), and two own
checks stand in, listed below with the slice's figures for the whole port.

======================================================  ==========  ==========  =====
Check                                                   VDD         VSS         Limit
======================================================  ==========  ==========  =====
slice, sign-off ir (whole run)                          0.450%      0.559%      0.6%
slice, map at activity 0.5 (``make slice-ir``)          0.62%       0.66%       0.6%
top, M6 to M9, slices spread (``make top-ir-upper``)    1.118%      1.562%      1.8%
top, map at activity 0.5 (``make top-ir``)              1.61%       1.56%       1.8%
port at 1.25 x peak, sign-off slice and own top check   1.96%       2.65%       3%
port at 1.25 x peak, both maps                          2.79%       2.78%       3%
======================================================  ==========  ==========  =====

The maps, drawn in ``ir/third/``, take activity 0.5 on every net, which
overstates the control logic, and feed the slice at its landings as squares
of the M7 width. They read the slice over its share at clock leaf buffers in
the egress corner (319.7, 26.2 um), where sign-off's drop from the workload's
activity is under it. The top check on M6 to M9 leaves out the drop below M6
under the top's own cells, and no solver of the project's was held to
sign-off's on a common case.

The top's deck found 92 M4.S.2 markers on its sample of 696 windows, all
inside slices, at the pin edges of ``u_group[0].u_payload0`` (slice x =
45.44 to 45.48 um) and ``u_group[2].u_payload2`` (277.69 to 277.73 um). There
an M5 strap whose centre lies 87 to 91 nm inside the macro from its pin edge
lands a VIA45 on the macro's M4 supply pins. The via's M4 pad is 104 nm wide, not the 46 nm
that the offset script's band assumed from the marker of section 2.1, so it
stands 35 to 39 nm from the signal pin wires. The band must reach 92 nm into
the macro from its pin edge, where it reaches 63 nm. The slice's own whole
run passed its deck on a sample of 91 of its 455 windows, which held none of
these places, so the markers stand in the slice as well. The fix moves the
slice's M5 straps, and so its placement and tree, and needs whole runs of
both levels again, which did not fit into this pass.

The slice's sign-off read its worst setup 5.7 ps better than the flow's last
report (+1.4 ps) and its worst hold 3.2 ps worse (+4.7 ps), which the ECO's
margins of 6 and 4 ps had been set for.

The flat timing of the top with the six routed slices (``make top-flat``),
which sign-off does not judge, gives the figures below at the slow corner for
setup and the fast corner for hold.

==============================  ==========  ==============================================
Paths                           Worst (ps)  Remark
==============================  ==========  ==============================================
inbound ports to the ingress    -35.1       in_valid; the flat session takes the mean
                                            clock over the slices' registers too, about
                                            30 ps later than the top's own (about 760
                                            against 730 ps)
spine into slice 5              -7.9        three paths from the north bank
outbound hold                   -3.0        slices 1 and 2 to their ports
other setup and hold            met
==============================  ==========  ==============================================

Against the slices' own budgets, the latest spine arrival lies up to 48.3 ps
over the 400 ps input budget (slice 5) and the latest configuration input up
to 26.1 ps over 370 ps (slice 2), and the earliest spine arrival at the fast
corner up to 13.0 ps before the 0 ps minimum (slice 3). The top's own
sign-off times the slices by their Liberty views and does not see this.

5. Third pass: pin-edge vias and a mode for each corner
=======================================================

5.1 Pin-edge vias
-----------------

No single M5 offset at the 2.7 um pitch keeps every strap centre of the
slice out of a band reaching 92 nm into each macro from its pin edge: with
the band at 95 nm the best offset over the 36 pin and row-end bands overlaps
one of them by 7 nm. The grid generator's M4-M5 vias are therefore taken out
where they would stand too near the pins. A hook after the grid
(``flow/scripts/pin_edge_vias.tcl``, POST_PDN_TCL) removes every M4-M5
supply via inside a macro whose centre lies from 100 nm over its signal pins
to 120 nm into it. On the slice it removed 219 vias, the two columns of
``u_group[0].u_payload0`` and ``u_group[2].u_payload2`` where the top's deck
had found the markers; the straps stay, and each macro's supply pins are
still fed by the other straps that cross it. A query of the routed slice
found no M4-M5 supply via within 0.3 um of any macro's pin edge.

5.2 A mode for each corner
--------------------------

With the vias removed, the first rebuilt slice (E9) read -5.5 ps of setup in
the flow's report and -14.1 ps in sign-off, on 109 spine inputs
(``spine_payload[186]`` worst). The port budgets count from the register
nearest the clock's mean arrival (``at_mean_arrival``). In a session with
both corners that is the register nearest the mean at both together, here
``edge_rst_n`` at 376.2 ps at the slow corner; sign-off times one corner at
a time and took ``u_buffer.u_group[1].macro_data[184]`` at 386.9 ps. The
flow then read the spine inputs 12 ps better than sign-off at the slow
corner, and at the fast corner took a reference about 10 ps earlier than
sign-off's, which read hold there as worse: the ECO found 388 ends under its
4 ps hold margin and slowed 793 buffers, which cost the setup that sign-off
then missed. On one path the two single-corner sessions read setup -16.3 ps
and hold +23.1 ps, where the session with both corners read -4.2 ps and
+13.1 ps.

The ECO and the stage reports of both levels now read the constraints once
for each corner, in a mode of its own with one scene
(``flow/scripts/corner_modes.tcl``), and each mode takes the reference that
sign-off takes at that corner: on the same layout, a session so built read
-16.3 ps and +23.9 ps on that path. The rebuilt slice (E10) then needed 12
slowed buffers in the ECO, and its flow figures and sign-off agree. The
flow's repair stages before the ECO still time both corners in one mode.

=====  ==========================================  ==============  ==============================
Run    Change                                      Setup / hold    Sign-off
=====  ==========================================  ==============  ==============================
E9     pin-edge vias removed                       -5.5 / +3.1     setup -14.1 ps (109 ends)
E10    and a mode for each corner (025ad63)        +6.8 / +4.0     SIGNOFF PASS (section 5.3)
=====  ==========================================  ==============  ==============================

5.3 Whole runs
--------------

Both levels were built from the files of 025ad63, the top on E10's views,
and run whole with ``--record``; the excerpts stand in
``signoff/mcp_slice_whole_third.txt`` and ``signoff/mcp_top_whole_third.txt``.

=====  ========  ==============================  ==========================================
Level  Commit    Verdict                         Figures
=====  ========  ==============================  ==========================================
slice  025ad63   SIGNOFF PASS, 27 checks passed  setup +8.1 ps (SS), hold +1.6 ps (FF),
                                                 drop 0.472% VDD and 0.514% VSS, 100.1 mW,
                                                 29,030 cells synthesized, 37,610 routed
top    a6a017e   SIGNOFF OPEN, 28 checks passed  setup +1.0 ps (SS), hold +7.0 ps (FF),
                 ir open (``tool:``)             644.8 mW, drc and lvs passed, levels
                                                 passed on the slice's run
=====  ========  ==============================  ==========================================

The top's first whole run on these layouts (at 025ad63, excerpt
``signoff/mcp_top_whole_third_first.txt``) ended in SIGNOFF FAIL only because
its pending list still held the row of the M4.S.2 markers, which its deck no
longer found; the row was taken out (a6a017e) and the run repeated.

The top's mutant check passed its bars (29 of 30, 18 of 20 in control) with
three survivors. Survivor 100 is now a stuck condition in the end of the
BIST's issuing (``rtl/mcp_bist.sv``, line 196), since the RTL change of
951512e moved the numbering of the draw; it is listed as
``mutant-bist-issue-end`` in ``signoff/pending``, and the row of the table
BIST reset mutant that the draw no longer holds was taken out.

The flow's own last figures are +6.8 ps and +4.0 ps for the slice and
+1.7 ps and +5.2 ps for the top, at the slow and the fast corner. The top's
ECO made 14 repeaters larger and needed no hold move.

The flat timing (``make top-flat``, same layouts) meets every path between
the levels, by 8.4 ps at least (slice 0 to its outbound ports at the slow
corner). Its worst setup at the slow corner is -7.1 ps from ``in_valid``
into the ingress, against a mean clock that counts the slices' registers
(its reference register lies in slice 2 at 809.9 ps), and its worst hold at
the fast corner +5.2 ps. Against the slices' own budgets, the latest spine
arrival lies up to 10.7 ps over the 400 ps input budget (slice 0), the
latest configuration input 9.3 ps over 370 ps (slice 0), and the earliest
spine arrival at the fast corner up to 15.7 ps before the 0 ps minimum
(slice 4). The flat session still times both corners in one mode, so its
reference registers are not sign-off's.

The top's ir check failed again as in section 4, with 10.07% on VDD and
4.41% on VSS at the node of ``u_slice1`` where sign-off loads the slice's
whole current (100.1 mW from the slice's own run), with signoff 1.6d as with
its earlier version. The own checks read as below; the maps are drawn in
``ir/fourth/``.

======================================================  ==========  ==========  =====
Check (layouts of 025ad63)                              VDD         VSS         Limit
======================================================  ==========  ==========  =====
slice, sign-off ir (whole run)                          0.472%      0.514%      0.6%
slice, map at activity 0.5 (``make slice-ir``)          0.59%       0.58%       0.6%
top, M6 to M9, slices spread (``make top-ir-upper``)    1.126%      1.573%      1.8%
top, map at activity 0.5 (``make top-ir``)              1.60%       1.57%       1.8%
port at 1.25 x peak, sign-off slice and own top check   2.00%       2.61%       3%
port at 1.25 x peak, both maps                          2.73%       2.67%       3%
======================================================  ==========  ==========  =====

6. Fourth pass: budgets between the levels and the port clock
=============================================================

6.1 Budgets between the levels
------------------------------

The flat check of section 5.3 took the late arrival at a slice pin less the
mean clock latency of the slice's registers. The launching bank register and
the slice's registers share the top's tree up to about 420 ps at the slow
corner, and sign-off credits the OCV of that shared part (42.5 ps on
``u_slice0/spine_crc[17]``); the arrival less the mean does not. The check
now takes, for every slice pin at each corner, the slack of the whole path
through the pin less the slice's own slack at that port, which the slice's
views list beside each Liberty file (``flow/scripts/abstract.tcl``). On the
layouts of 025ad63 that put ``u_slice0/spine_crc[17]`` 26.6 ps inside its
budget (68.8 ps of flat slack, 42.2 ps of the slice's own) where the old
form read it 10.7 ps over, and it found the budgets that the top did overrun:
the configuration and event outputs, by up to 14.5 ps of setup
(``u_slice0/ev_bank_collision``) and 16.8 ps of hold at the slow corner
(``u_slice4/cfg_tbl_rdata[19]``).

Two changes were tried at the slice and dropped. Output budgets of -20 to
340 ps on the configuration and event outputs and -20 ps minimum on the
outbound ports made synthesis and placement take another course, and the
rebuilt slice missed setup by 24.2 ps at the slow corner on the outbound
ports (2,482 more cells); without the outbound change it still missed by
13.4 ps after its ECO. The slice was kept as built, and the cause was taken
to the top instead: the top's flow and sign-off read timing views of the
slice in which each input's setup and hold checks and each configuration and
event output's early and late delays are moved by that port's own slack,
clipped at zero (``scripts/budget_view.py``). The top then closes on the
budgets rather than on the slack behind them.

6.2 Slice clock pins
--------------------

Closed on those views, the top's flow read -0.1 ps of setup on the outbound
ports of slice 1. Routing had left the six slices' clock pins 384 to 417 ps
apart at the slow corner, with slices 1 and 5 latest. The ECO now gives the
buffer at each slice's clock pin the cell that gives the best worst setup
over the slice's outbound, input and response paths while hold keeps its
margin; it changed all six from BUFx2 to larger cells, BUFx3 to BUFx8
(``eco.log``, FLW-0980). The flat check then read one configuration output of slice 5
0.5 ps early at the slow corner, 5 ps closer than the top's own views did, so
the top's ECO keeps 6 ps of hold instead of 3 ps.

6.3 Port clock
--------------

The flat session now reads the top's constraints with the top's own
registers, as the top's sign-off does, so that its reference no longer lies
in a slice, and it measures the clock at the port registers
(``flow/scripts/port_clock.tcl``). The skew among all link port registers may
be at most 75 ps, the clock allowance that the port budgets hold
(Specification, section 12.5). On the layouts of 025ad63 it was 62.7 ps at
the slow corner and 81.4 ps at the fast one; with the slices' clock buffers
of section 6.2 it is 63.3 ps and 69.1 ps.

The figures below come from the layouts of c02a1ff, on which ``make
signoff`` ran (section 6.5).

=============================================  ==============  ==============
Figure (``make top-flat``)                     Slow            Fast
=============================================  ==============  ==============
worst slack, all paths                         +6.1 ps setup   +5.2 ps hold
spine input, least margin to its budget        6.4 ps          26.7 ps
configuration input, least margin              16.0 ps         40.6 ps
configuration output, least margin             2.2 ps (min)    7.6 ps (min)
event output, least margin                     45.1 ps (max)   26.4 ps (min)
skew among the link port registers             63.3 ps         69.1 ps
inbound margin from its port registers         +90.6 ps setup  +25.1 ps hold
outbound margin from its port registers        +56.2 ps setup  +11.3 ps hold
=============================================  ==============  ==============

The budget check was seen to fail once on a bad input: with the slice's own
setup slack of ``spine_payload[423]`` raised by 10 ps in a copy of the slack
file, it failed ``u_slice5/spine_*`` at -3.6 ps. ``scripts/budget_view.py``
fails on a slack file with a line it cannot read.

6.4 Flow and sign-off at the fast corner
----------------------------------------

Each corner's mode now reads its constraints while the timer lists that
corner's scene alone (``flow/scripts/corner_modes.tcl``), so the later modes
take sign-off's reference register too. The slice's flow reads +6.8 ps and
+4.1 ps, and sign-off's slack check on the same layout read +8.1 ps and
+2.6 ps; the top's flow reads +5.0 ps and +6.6 ps, and sign-off's +14.4 ps and
+3.8 ps.

6.5 Release build
-----------------

``make signoff`` ran once from a clean clone of c02a1ff (``release.rst``).
The slice ended in SIGNOFF PASS (setup +8.1 ps, hold +2.6 ps, drop 0.472% and
0.514%). The top ended in SIGNOFF OPEN with 27 checks passed (setup +14.4 ps,
hold +3.8 ps) and ir open under its ``tool:`` row, and its own stand-in read
1.560% on VDD and 1.805% on VSS at peak, so ``make signoff`` ended with exit
status 1 on that check alone. Every other project check passed.

7. Not checked
==============

- Each layout was built once. The flow repeats exactly at a fixed thread
  count, but a change anywhere upstream moves the placement and the tree, and
  the slice's drop moved from 0.479% to 0.607% between E3 and E5 with the
  same grid.
- The deck ran on its sample of windows only, as sign-off does. The slice's
  sample of section 4 missed the M4.S.2 places that the top's sample found;
  the slice of 025ad63 passed on four draws of 91 of its 455 windows (the
  whole run's and ``--seed`` 2, 3 and 4), which need not cover every window.
- Flat timing is the project's own check and sign-off does not judge it.
  The slice's own slacks that it subtracts are taken with an ideal edge at
  the slice's inputs, as in its views, so an input's hold margin reads a
  little optimistic by what the top's driver adds inside the slice.
