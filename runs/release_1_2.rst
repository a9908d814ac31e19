.. ----------------------------------------------------------------------------
.. release_1_2.rst  Release 1.2 build of both levels
.. ----------------------------------------------------------------------------

=================
Release 1.2 Build
=================

1. Change
=========

Release 1.2 is commit f9f3815. It adds spare cells to both levels, so that a
logic fix after the base layers have been released can be made in metal
alone (Specification, section 15): 375 spares in 15 clusters in the slice
and 302 in 12 clusters at the top, each beside the registers that it
serves, with inputs tied by the cluster's own ties, outputs open and the
spare flip-flops on the clock tree. Five further changes came with them:

- The slice's clock tree takes leaf clusters of 20 sinks. Left to the tree
  builder, the clusters grew from about 21 to about 45 sinks once the spares
  had moved the placement a little, which raised the slice's insertion delay
  by 42 ps and ate into the top's outbound budget.
- The top's routed ECO runs its setup pass on every path that does not end
  at a port, mends hold at the typical corner as well, and sizes repeaters up
  while a path has less than 25 ps. Without them, sign-off found the rebuilt
  top 6.3 ps short on the register block's read path from the south bank and
  6.6 ps short of hold at the typical corner.
- The top's M7 straps are 0.288 um wide with the kit's V6 bar vias, which
  clears the 48,853 V6.M7.AUX.2 markers of the project's own grid vias
  (section 6).
- The testbench catches the five survivors of another mutant draw
  (section 7).
- The top's routed ECO clocks the inbound capture registers through one
  buffer more, judges each slice's clock cell over every path group, and
  may lengthen the kept hold chains of inbound ends under its margin
  (d152577, f9f3815). The first candidate for the release, e792500, had
  failed its bar on the port registers' clock skew (section 5).

The slice's layout is the same as at e792500 (DEF 8c088d16078b16a0): the
changes after it touch the top's ECO alone.

2. Run
======

``make signoff`` ran from a clean clone of f9f3815, on 15 cores, from
23:17 on 2026-12-26 to 01:18 on 2026-12-27 UTC, and wrote the summary kept in
``release_1_2/make_signoff_summary.txt``, which reads as below. A first run
of f9f3815 from another clean clone, 22:09 to 23:08, beside the top's
release-bar and other-draw runs, passed every step that ran but lost the
top's sign-off run to the machine's memory (the kernel stopped it after its
corners check, 599 s in) and so wrote no verdict for the top
(``release_1_2/make_signoff_summary_oom.txt``). It was run again from a new
clean clone, beside the top's release-bar run only; the top's other-draw run
was stopped to leave it the memory (section 7).

============  =======  ===============================================================
Step          Time     Verdict
============  =======  ===============================================================
build         618 s    pass; DEFs 8c088d16078b16a0 (slice) and b222c298d4ae19fc (top)
slice         1420 s   SIGNOFF PASS, 27 checks passed
top           5063 s   SIGNOFF OPEN, 27 checks passed, ir open under its ``tool:`` row
netchecks     53 s     pass: 58 chains shifted, reset on RTL and netlist, SLVT share
                       12.6%, BIST on the whole netlist
spares        36 s     pass at both levels; the planted fault failed the check
floorplan     25 s     pass at both levels, 45 and 38 spare flip-flops on no chain
flat timing   185 s    pass: every slice pin and link port within its budget at both
                       corners in both modes
port clock    136 s    pass: skew 64.1 ps (slow) and 69.8 ps (fast) against 75 ps
                       (``release_1_2/port_clock.txt``)
BIST          8 s      pass: 96 of 96 macros tested and passing
views         396 s    pass: both levels' views built and checked
top drop      152 s    pass: 1.419% VDD and 1.409% VSS at peak against the top's 1.8%
============  =======  ===============================================================

``make signoff`` ended with exit status 0.

The slice and top DEFs equal, bit for bit, those built in the working tree
from the same files, on which the release-bar and other-draw runs were made.

3. Sign-off
===========

The excerpts stand in ``signoff/mcp_slice_1_2.txt`` and
``signoff/mcp_top_1_2.txt``, and the figures in ``signoff.csv``.

=====  ==============================  ==============================================
Level  Verdict                         Figures
=====  ==============================  ==============================================
slice  SIGNOFF PASS, 27 passed         setup +3.3 ps (SS), hold +3.7 ps (FF), drop
                                       0.484% VDD and 0.530% VSS, 101.5 mW, 29,030
                                       cells synthesized, mutants 30/30 and 20/20,
                                       coverage 100% and 100%
top    SIGNOFF OPEN, 27 passed,        setup +13.5 ps (SS), hold +4.5 ps (FF), 655.0
       ir open (``tool:``)             mW, drc on its sample of 696 windows and lvs
                                       passed, levels passed on the slice's run,
                                       mutants 29/30 and 19/20 (survivors 12 and
                                       100), coverage 100% and 100%
=====  ==============================  ==============================================

The slice's figures equal those of the first candidate's run, bit for bit
where the report gives them: its layout did not change. Of the top's
mutants, survivor 12 (the south spine bank's reset held released) is listed
in ``signoff/pending`` as before. Survivor 100 (the end of the BIST's
issuing, a change that moves no output) was set aside by the draw's rule in
the first candidate's run and left a survivor in this one; it is listed in
``signoff/pending`` again, and the control bar (70%) is met with 95%.

The top's ir check read 6.27% on VDD at the node of ``u_slice3`` and 6.14% on
VSS at that of ``u_slice2``, where the solver loads each slice's whole
current (7.56% and 6.03% in release 1.1). The fault of the solver stays, and
the row stays open as a ``tool:`` row. The own check of the top's whole grid
(``release_1_2/top_ir_grid.txt``) reads 1.419% on VDD and 1.409% on VSS at
peak, and with the slice's drop the port reads 2.38% and 2.42% at 1.25 times
peak, against 3%.

Sign-off needed no entry for the spares. The structure, equivalence and
gate-level simulation checks pass with them, the equivalence checks count
the same registers as in release 1.1 (9,494 in the slice), and the deck's
judged rules find nothing at them. The spares bring kit cells that release
1.1 did not use in the slice (TIEHIx1 and DFFHQNx1), whose unjudged markers
appear there: LIG.LISD.S.7, V0.S.1 and V1.S.4, inside those cells, as in
stock blocks.

4. Comparison with release 1.1
==============================

The figures of both builds are listed below. Timing is sign-off's, at the
slow corner for setup and the fast one for hold, in func mode.

==============================  ==========================  ==========================
Figure                          Release 1.1 (0a4bc6f)       Release 1.2 (f9f3815)
==============================  ==========================  ==========================
slice setup / hold              +8.1 / +2.6 ps              +3.3 / +3.7 ps
top setup / hold                +14.4 / +3.8 ps             +13.5 / +4.5 ps
slice drop, sign-off            0.472% VDD, 0.514% VSS      0.484% VDD, 0.530% VSS
top drop, sign-off (tool:)      7.56% VDD, 6.03% VSS        6.27% VDD, 6.14% VSS
top drop, own check at peak     1.356% VDD, 1.655% VSS      1.419% VDD, 1.409% VSS
port at 1.25 times peak         2.28% VDD, 2.71% VSS        2.38% VDD, 2.42% VSS
slice power                     100.1 mW                    101.5 mW
top power (port)                644.0 mW                    655.0 mW
slice cells (routed)            37,610                      38,069, 375 of them spares
top's own cells (routed)        29,245                      31,843, 302 of them spares
cells of the port               254,905                     260,257
slice utilization               63.3%                       63.6%
slice mean clock insertion      362.6 ps                    365.5 ps (slow, flow)
SLVT share of the port          13.3%                       12.6%
scan chain lengths (58)         1,022 to 1,055 (3.1%)       1,022 to 1,055 (3.1%)
port registers' clock skew      63.3 / 69.1 ps              64.1 / 69.8 ps
slice DEF                       10fefcb75642496f            8c088d16078b16a0
top DEF                         cbd9d30144a159f0            b222c298d4ae19fc
==============================  ==========================  ==========================

The first candidate, e792500, read the same figures but for the top: setup
+13.0 ps and hold +4.3 ps, 31,842 top cells, the port registers' skew
83.9 ps and 79.2 ps, and top DEF bf0e40211f9449e9.

The slice's setup slack fell by 4.8 ps, on a spine input to its capture
register, and stays positive. The top grew by 2,598 cells, 302 of them
spares and most of the rest the ECO's larger repeaters and the hold buffers
of the rebuilt top. Power rose with the slice's larger clock tree and the
top's extra buffers.

5. The port registers' clock skew
=================================

``make signoff`` at the first candidate, e792500, failed two project steps:
the flat timing and port clock checks read 83.9 ps of skew among the link
port registers at the slow corner and 79.2 ps at the fast one, against the
75 ps that the link budgets hold (Specification, section 12.5). The ingress
capture registers were the earliest link port registers at both corners
(684.8 to 695.6 ps slow, 387.3 to 396.7 ps fast), and the latest were slice
0's outbound registers at the slow corner (768.7 ps) and slice 4's at the
fast one (466.5 ps). The first candidate's record put the cause on the hold
of slices 0 and 4's spine inputs; a timing session on its ECO database
showed otherwise:

- The ECO's choice of each slice's clock cell took the worst slack of the
  first path group that the search returned, which for the paths through
  the slices' inputs was an APB group. The spine inputs were never judged
  in it. Slice 0 had reached its earliest listed cell; slice 4 was held by
  hold at the typical corner on 16 read-data paths into the north bank
  (7.3 ps against the 6 ps margin); slice 5 had its fastest cell.
- The tree reaches the slices' pins along the column west of the slices,
  through buffers that drive wires of 40 to 174 um. Slices 4 and 5 were
  clocked 28 ps after slices 2 and 3 at the fast corner. A larger buffer on
  a slice's own branch loads the long wire before it: in a scratch session
  it brought slices 0 and 1 48 ps earlier at the slow corner and 10 ps at
  the fast one, and slices 4 and 5 not earlier at the fast corner.
- Smaller leaf buffers over the capture registers delayed them by 1 to 3 ps
  only, since each smaller leaf sped up its parent.

The capture side was therefore moved. The ECO puts one buffer ahead of the
children of the deepest clock buffer above all 577 capture registers that
clock any of them: two buffers, over 1,457 registers of the ingress and the
spine's launch stage. Of its list it keeps the BUFx12f, which gave the
least estimated spread (77.8 ps against 87.9 ps, estimates from each slice
pin's arrival and the slice view's ``max_clock_tree_path``, 3 to 7 ps wider
than flat timing) while setup out of the delayed registers rose from
10.7 ps to 13.2 ps and hold into them from registers stayed 16.2 ps. The
capture registers are clocked 19.9 ps later at the slow corner and 9.9 ps
later at the fast one. Two more changes came with it:

- The slice clock choice takes the worst slack over every path group. It
  judges setup on the outbound and response paths and hold on those and on
  the spine inputs; setup on the spine inputs is left to the ECO's larger
  repeaters, as it was in effect before. A trial that judged the spine
  inputs' setup too kept slices 3 and 5 on their BUFx2, and the fast skew
  read 76.3 ps. In flat timing the spine inputs keep at least 37.1 ps of
  setup margin against their budget (slice 5).
- The later capture clock took the hold of some inbound ports under the
  margin, and their hold chains are kept as dont_touch from the routed
  repair on, so the ECO's hold pass could not mend them: sign-off read
  +1.5 ps of hold at the fast corner on ``in_payload[143]`` at d152577. The
  ECO now releases the chains of the inbound ends under the margin (59
  cells) before its hold pass, which made 25 hold buffers slower; sign-off
  then read +4.5 ps (f9f3815).

On the release layouts the skew reads 64.1 ps at the slow corner and 69.8 ps
at the fast one (release 1.1: 63.3 and 69.1 ps), and the link ports keep
79.8 ps of setup inbound and 71.5 ps outbound at the slow corner, 29.3 ps
and 10.4 ps of hold at the fast one (``release_1_2/port_clock.txt``).

6. The deck's unjudged markers
==============================

The deck's markers in rules that stock blocks break too are not judged by
sign-off, which only counts them. Each rule was traced to the drawn objects
that make it, on samples of the release 1.1 markers (1,500 a rule, or all of
them) matched against the hierarchical GDS of each level, and on kit cells
placed alone and abutted in a scratch deck run. Every AUX.2 rule asks that a
cut share an edge with the metal above it. For V4.M5, V5.M6, V6.M7 and V7.M8
the deck keeps only vertical edges, so on the horizontal layers (M6, M8) no
cut in the middle of a wire can pass, the kit's own VIA56 and VIA78
included. The table below gives each rule's count on the sampled windows of
release 1.1, its cause and what was done.

=============  =====  ========  ==========================================  ===========================
Rule           Level  Count     Cause                                       Action
=============  =====  ========  ==========================================  ===========================
V7.M8.AUX.2    top    533,610   project grid: M7-M8 via arrays (21 x 7      stays: no V7 on a horizontal
                                cuts under each 1.6 um M8 strap)            M8 can pass, the kit's
                                                                            VIA78 included
V6.M7.AUX.2    top    48,853    project grid: M6-M7 via arrays of 32 nm     fixed: 0.288 um M7 straps
                                cuts in 0.544 um M7 straps                  with the kit's V6 bar
V4.M5.AUX.2    both   177,481   grid M2-M5 via stacks (two V4 cuts in a     stays: the kit's stock grid
                      / 22,069  0.12 um M5 strap), as in the stock grid     draws the same stack
V5.M6.AUX.2    both   97,214    kit: router VIA56 (84% and 93% of the       stays: no V5 on a
                      / 18,377  samples) and the grid's stock M5-M6 bar     horizontal M6 can pass
V2.M3.AUX.2    both   74,217    grid M2-M5 via stacks (the V2 cuts in the   stays: stock grid
                      / 9,568   M3 pad), as in the stock grid
M1.S.2         both   14,830    kit cells SDFHx1, SDFHx2, SDFHx3            stays: inside kit cells
                      / 4,567
LIG.S.4-5      both   13,743    kit cells SDFHx1 to x3, DFFHQNx1 and x2     stays: inside kit cells
                      / 4,282
M4.S.5         both   9,514     router M4 wires and via pads                stays: router
                      / 1,982
M5.S.5         both   4,883     router M5 wires and via pads                stays: router
                      / 1,044
M4.S.3, .S.4   both   372 / 78  the grid stack's M4 pad beside a router     stays: stock grid beside
                                VIA34 pad                                   the router
GATE.S.1       both   153 / 33  kit cells abutted (AO332x1 of two           stays: kit cells
                                thresholds, DECAPx10, FILLERxp5)
V1.S.4,        top    35        kit cells DFFHQNx1 and x2, DFFASRHQNx1,     stays: inside kit cells
LIG.LISD.S.7,                   TIEHIx1, ICGx1
V0.S.1,
LIG.SDT.S.8
=============  =====  ========  ==========================================  ===========================

No marker was traced to the bump segments, the pin channels, the pin-edge
vias or the macro row. The V6.M7.AUX.2 fix was tried first on a rebuild of
the whole release 1.1 grid in a scratch run: 238,656 markers on the whole
die fell to none, and no marker of another rule appeared. V7.M8.AUX.2 rose
by 11.7% there, because twice the M7 straps each take a V7 array. Cutting the
V7 arrays to four rows cut that rule's markers by 81% but left 28 cuts of 147
at each crossing, so it was not taken. The kit's 0.216 um M5 bar, which
could clear V4.M5.AUX.2, was not tried, because it would close more of the
slice's M5 tracks.

On release 1.2 the deck's unjudged markers fall as below (counts on the
sampled windows of each run, by rule).

=============  ========================  ========================
Rule           Slice (1.1, 1.2)          Top (1.1, 1.2)
=============  ========================  ========================
V7.M8.AUX.2    none                      533,610, 588,738
V6.M7.AUX.2    none                      48,853, none
V4.M5.AUX.2    22,069, 21,803            177,481, 177,821
V5.M6.AUX.2    18,377, 19,045            97,214, 105,301
V2.M3.AUX.2    9,568, 9,256              74,217, 74,513
M1.S.2         4,567, 4,477              14,830, 14,614
LIG.S.4-5      4,282, 4,085              13,743, 13,183
M4.S.5         1,982, 1,939              9,514, 8,984
M5.S.5         1,044, 980                4,883, 4,855
M4.S.3, S.4    78, 90                    372, 402
GATE.S.1       33, 11                    153, 118
LIG.LISD.S.7   none, 144                 12, 428
V0.S.1         none, 37                  9, 118
V1.S.4         none, 11                  12, 39
LIG.SDT.S.8    none                      2, 4
all            62,000, 61,878            974,905, 989,118
=============  ========================  ========================

Each run sampled 91 windows of the slice and 696 of the top; the top's
counts are those of f9f3815, and the first candidate's differed by under 3%
in every rule. The rise of
LIG.LISD.S.7, V0.S.1 and V1.S.4 comes from the spares' TIEHIx1, DFFHQNx1 and
DFFASRHQNx1 cells, inside them, as in stock blocks. V7.M8.AUX.2 rose by 10%,
as the scratch rebuild of the grid foretold.

7. Another draw
===============

``signoff run --seed 2027`` draws other mutants and other deck windows. It
was run first with ``--only mutants`` on the release 1.1 RTL and bench, which
found five survivors: 23 and 93 in the slice, 11, 30 and 31 at the top. Each
got a check from the specification in the testbench (commit 9ada640): traffic
during the table's March pass (23), requests posted to several slices while
others wait (93), a range drop in every slice (11), and planted faults that
leave one chunk and one group's access order alone to be seen (30, 31). The
design and the draw were not changed. The RTL and the bench have not changed
since, so the mutant draws below hold for release 1.2.

=====  =========================================  ========================================
Level  Run                                        Result
=====  =========================================  ========================================
slice  whole run, working tree, 22:09 to 23:26    SIGNOFF PASS, 29 passed: mutants 30/30
       (layout of f9f3815)                        and 20/20, drc passed on 91 other
                                                  windows (62,059 markers in 13 unjudged
                                                  rules, no judged marker)
                                                  (``signoff/mcp_slice_1_2_seed.txt``)
top    mutants alone, clean clone of e792500,     30/30 and 20/20 (1 proved equivalent, 1
       2026-12-26 19:14 to 19:20                  set aside by the draw's rule)
top    whole run, working tree, 22:09 and 23:27   stopped twice: the first time by the
       (layout of f9f3815)                        kernel for memory at 22:21, the second
                                                  time at 23:44 to leave the memory to
                                                  ``make signoff``
top    drc alone, working tree, 00:33 to 00:48    stopped after 53 of its 696 windows had
       (layout of f9f3815)                        been cut, with none judged, to leave the
                                                  cores to the release runs
top    whole run, working tree, alone on the      SIGNOFF OPEN, 29 passed, open: ir alone
       machine, 2026-12-27 02:30 to 04:27         (its ``tool:`` row, 6.27% and 6.14%, as
       (layout of f9f3815, DEF b222c298)          in the release run); mutants 30/30 and
                                                  20/20 (1 proved equivalent, 1 set
                                                  aside by the draw's rule); drc passed
                                                  on 696 other windows (983,241 markers
                                                  in 15 unjudged rules, no judged marker)
                                                  (``signoff/mcp_top_1_2_seed.txt``)
=====  =========================================  ========================================

Neither level's drc draw of seed 2027 found a marker in a judged rule, so
no fix was needed before the release, and neither mutant draw left a
survivor. The top's whole run of seed 2027 was made alone on the machine
on 2026-12-27, after the tries on 2026-12-26 had been stopped for the
machine's memory and cores; it ran on the working tree, whose top and
slice DEFs (b222c298d4ae19fc, 8c088d16078b16a0) equal the release build's.
Its verdict is the release run's: SIGNOFF OPEN on the ``tool:`` row of ir
alone. Its unjudged markers lie in the same 15 rules as the release run's
draw, at like counts:

=============  ==============  =============
Rule           Release draw    Seed 2027
=============  ==============  =============
V7.M8.AUX.2    588,738         594,128
V4.M5.AUX.2    177,821         174,920
V5.M6.AUX.2    105,301         101,912
V2.M3.AUX.2    74,513          71,431
M1.S.2         14,614          14,016
LIG.S.4-5      13,183          12,549
M4.S.5         8,984           8,490
M5.S.5         4,855           4,636
LIG.LISD.S.7   428             428
M4.S.3         270             265
M4.S.4         132             135
GATE.S.1       118             181
V0.S.1         118             113
V1.S.4         39              35
LIG.SDT.S.8    4               2
Total          989,118         983,241
=============  ==============  =============

The counts were taken from the two runs' marker lists, a line per marker.
The causes of section 6 hold for both draws.

8. Release bars
===============

``signoff run --release`` was run on each level of the release 1.2 layouts,
in the working tree, whose DEFs equal the release build's.

=====  =========================================  ========================================
Level  Run                                        Result
=====  =========================================  ========================================
slice  20:47 to 21:16 (layout of e792500, which   SIGNOFF PASS, 29 passed, the record
       release 1.2 keeps)                         check among them
                                                  (``signoff/mcp_slice_1_2_release.txt``)
top    22:09 to 02:06 (layout of f9f3815)         SIGNOFF FAIL, 29 passed, failed: ir
                                                  alone, its ``tool:`` row being an open
                                                  item under the bars; drc on 696 windows,
                                                  levels and record passed
                                                  (``signoff/mcp_top_1_2_release.txt``)
=====  =========================================  ========================================

The slice meets the release bars, its record check included. The top cannot
meet them while its drop stays open under a ``tool:`` row, as in release
1.0: the bars fail every open item.

9. What the equivalence checks prove
====================================

Three checks compare the final netlists. The table below gives what each
proves at each level on release 1.2.

==============================  ===============================================  ===============================================
Check                           Slice                                            Top
==============================  ===============================================  ===============================================
sign-off ``equiv``              final against synthesized: all 617 outputs,      final against synthesized: all 3,496 outputs,
                                9,494 registers, clocks, resets and 1,936        4,103 registers, clocks, resets and 3,864 macro
                                macro inputs proved                              inputs proved
sign-off ``rtl``                final against RTL: outputs, clocks, resets,      final against RTL: outputs, clocks, resets,
                                macro inputs and 9,238 registers proved; 256     macro inputs and 3,847 registers proved; 256
                                compare points (``u_egress.sum_chunk``) rest on  compare points (``u_ingress.check_sum``) rest on
                                64 random runs of 20,000 cycles                  64 random runs of 20,000 cycles
``make slice-equiv``,           final against RTL, complete: the checker's       final against RTL, complete, with the six
``make top-equiv``              certificate accepted, registers matched freely,  slices compared at their pins
                                the RTL in whatever start state serves, the 16
                                macros compared at their pins
==============================  ===============================================  ===============================================

All three hold ``scan_en`` at 0 and leave the scan outputs out. Shift mode
rests on the scan shift simulation of every chain on the routed netlists
(``make netchecks``). Sign-off's ``rtl`` check is not a full proof at either
level; the project's own proofs against the RTL are.

10. Not run, and weaknesses
===========================

- A clean run of CI at f9f3815 passed all 17 steps in about 22 minutes,
  beside the top's release-bar run, with DEFs equal to the release build's;
  its flat timing step needed no listed miss.
- The top's whole run with ``--seed 2027`` was made alone on the machine,
  a day after the release run, on the working tree whose DEFs equal the
  release build's (section 7); two earlier tries beside the release runs
  were stopped for the machine's memory, a third for its cores.
- Two inbound ports keep the top's least hold, +4.5 ps at the fast corner in
  sign-off; the flow reads them 2 to 3 ps better than sign-off does, so the
  ECO's 6 ps margin leaves about 3 ps.
- The ECO estimates the link port registers' spread from the slice view's
  latest internal clock arrival, which is not the latest outbound register;
  the estimate is 3 to 7 ps wider than flat timing, and only ``make
  top-port-clock`` judges the spread.
- The flat budget check subtracts the slice's own slack taken with an ideal
  input edge, as in release 1.1.
- The top's flow reports outbound setup from the reference register's early
  clock, so its outbound figures are not real; the ECO leaves them out of
  its setup pass, and only sign-off's and flat timing's figures count.
