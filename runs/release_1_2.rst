.. ----------------------------------------------------------------------------
.. release_1_2.rst  Release 1.2 build of both levels
.. ----------------------------------------------------------------------------

=================
Release 1.2 Build
=================

1. Change
=========

Release 1.2 is commit e792500. It adds spare cells to both levels, so that a
logic fix after the base layers have been released can be made in metal
alone (Specification, section 15): 375 spares in 15 clusters in the slice
and 302 in 12 clusters at the top, each beside the registers that it
serves, with inputs tied by the cluster's own ties, outputs open and the
spare flip-flops on the clock tree. Four further changes came with them:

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

2. Run
======

``make signoff`` ran once on a clean clone of e792500, on 15 cores, from
17:13 to 19:02 UTC on 2026-12-26, beside the other-draw and release-bar runs
of sections 7 and 8. The summary that it wrote is kept in
``release_1_2/make_signoff_summary.txt`` and reads as below.

============  =======  ===============================================================
Step          Time     Verdict
============  =======  ===============================================================
build         739 s    pass; DEFs 8c088d16078b16a0 (slice) and bf0e40211f9449e9 (top)
slice         1012 s   SIGNOFF PASS, 27 checks passed
top           4628 s   SIGNOFF OPEN, 27 checks passed, ir open under its ``tool:`` row
netchecks     60 s     pass: 58 chains shifted, reset on RTL and netlist, SLVT share
                       12.6%, BIST on the whole netlist
spares        31 s     pass at both levels; the planted fault failed the check
floorplan     20 s     pass at both levels, 45 and 38 spare flip-flops on no chain
flat timing   137 s    FAIL: every slice pin within its budget, port registers' skew
                       83.9 ps (slow) and 79.2 ps (fast) over 75 ps
port clock    99 s     FAIL: the same skew (``release_1_2/port_clock.txt``)
BIST          7 s      pass: 96 of 96 macros tested and passing
views         514 s    pass: both levels' views built and checked
top drop      156 s    pass: 1.419% VDD and 1.409% VSS at peak against the top's 1.8%
============  =======  ===============================================================

``make signoff`` ended with exit status 1, on the two steps that hold the
port registers' clock skew (section 5). The slice and top DEFs equal, bit for
bit, those built in the working tree from the same files, on which the
other-draw and release-bar runs were made.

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
top    SIGNOFF OPEN, 27 passed,        setup +13.0 ps (SS), hold +4.3 ps (FF), 655.0
       ir open (``tool:``)             mW, drc on its sample of 696 windows and lvs
                                       passed, levels passed on the slice's run,
                                       mutants 29/30 and 20/20 (survivor 12; mutant
                                       100 was set aside by the draw's rule and
                                       redrawn), coverage 100% and 100%
=====  ==============================  ==============================================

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
Figure                          Release 1.1 (0a4bc6f)       Release 1.2 (e792500)
==============================  ==========================  ==========================
slice setup / hold              +8.1 / +2.6 ps              +3.3 / +3.7 ps
top setup / hold                +14.4 / +3.8 ps             +13.0 / +4.3 ps
slice drop, sign-off            0.472% VDD, 0.514% VSS      0.484% VDD, 0.530% VSS
top drop, sign-off (tool:)      7.56% VDD, 6.03% VSS        6.27% VDD, 6.14% VSS
top drop, own check at peak     1.356% VDD, 1.655% VSS      1.419% VDD, 1.409% VSS
port at 1.25 times peak         2.28% VDD, 2.71% VSS        2.38% VDD, 2.42% VSS
slice power                     100.1 mW                    101.5 mW
top power (port)                644.0 mW                    655.0 mW
slice cells (routed)            37,610                      38,069, 375 of them spares
top's own cells (routed)        29,245                      31,842, 302 of them spares
cells of the port               254,905                     260,256
slice utilization               63.3%                       63.6%
slice mean clock insertion      362.6 ps                    365.5 ps (slow, flow)
SLVT share of the port          13.3%                       12.6%
scan chain lengths (58)         1,022 to 1,055 (3.1%)       1,022 to 1,055 (3.1%)
port registers' clock skew      63.3 / 69.1 ps              83.9 / 79.2 ps (FAIL)
slice DEF                       10fefcb75642496f            8c088d16078b16a0
top DEF                         cbd9d30144a159f0            bf0e40211f9449e9
==============================  ==========================  ==========================

The slice's setup slack fell by 4.8 ps, on a spine input to its capture
register, and stays positive. The top grew by 2,597 cells, 302 of them
spares and most of the rest the ECO's larger repeaters and the hold buffers
of the rebuilt top. Power rose by 1.7%, with the slice's larger clock tree
and the top's extra buffers.

5. Open: the port registers' clock skew
=======================================

The project's check of the clock at the link port registers (``make
top-port-clock``, also held by ``make top-flat``) reads 83.9 ps of skew at
the slow corner and 79.2 ps at the fast one, against 75 ps. The inbound
capture registers lie from 684.8 to 695.6 ps and the slices' outbound
registers from 711.3 to 768.7 ps at the slow corner, the latest in slice 0.
The link ports themselves keep their budgets: 90.8 ps of setup inbound and
71.3 ps outbound at the slow corner, 22.2 ps and 10.6 ps of hold at the fast
one.

The slices' clock pins are set by the top's ECO, which gives each slice's
pin the buffer that clocks it earliest within the hold margin of its spine
inputs at the fast corner. Slices 2, 3 and 5 take a BUFx6f, slices 0 and 1 a
BUFx3 (LVT) and slice 4 keeps its BUFx2, because the faster cells miss hold
on those slices' spine inputs. Two variants were built in the working tree
and not kept: one cell for all six slices (no faster cell kept every slice's
hold, so all stayed BUFx2, and the skew rose to 101.1 ps), and the choice
made without the outbound ports' setup or for the earliest cell within the
margins (the same cells as the release). Closing the skew needs hold
buffering on the spine inputs of slices 0 and 4 ahead of the clock choice,
or a top tree that clocks the slices earlier, and a whole rebuild and
sign-off run, which did not fit.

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
V5.M6.AUX.2    18,377, 19,045            97,214, 105,536
V2.M3.AUX.2    9,568, 9,256              74,217, 74,513
M1.S.2         4,567, 4,477              14,830, 14,614
LIG.S.4-5      4,282, 4,085              13,743, 13,183
M4.S.5         1,982, 1,939              9,514, 8,972
M5.S.5         1,044, 980                4,883, 4,967
M4.S.3, S.4    78, 90                    372, 394
GATE.S.1       33, 11                    153, 118
LIG.LISD.S.7   none, 144                 12, 428
V0.S.1         none, 37                  9, 118
V1.S.4         none, 11                  12, 39
LIG.SDT.S.8    none                      2, 4
all            62,000, 61,878            974,905, 989,445
=============  ========================  ========================

Each run sampled 91 windows of the slice and 696 of the top. The rise of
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
design and the draw were not changed.

Whole runs with the same seed were then made on the release 1.2 layouts, each
with its own ``--out``, beside ``make signoff``.

=====  =================================  ================================================
Level  Run                                Result
=====  =================================  ================================================
slice  whole run, working tree, 16:49     SIGNOFF FAIL on record alone, 28 passed:
       to 18:07                           mutants 30/30 and 20/20, drc passed on 91 other
                                          windows (62,059 markers in 13 unjudged rules,
                                          no judged marker); record failed because
                                          ``runs/signoff.csv`` still held release 1.1's
                                          cell area (6,044 um2, now 6,182)
top    whole run, clean clone, 18:11      stopped at 19:14 after the structure, design,
                                          equivalence, crossings, placement and grid
                                          checks (all passed): run beside ``make
                                          signoff`` at two threads, it could not end
                                          before the session's landing
top    mutants alone, clean clone         30/30 and 20/20 (1 proved equivalent, 1 set
                                          aside by the draw's rule), 19:14 to 19:20
=====  =================================  ================================================

The slice's drc draw found no marker in a judged rule, so no fix was needed
before the release. The top's drc draw was not made.

8. Release bars
===============

``signoff run --release`` was run on each level of the release 1.2 layouts.

=====  =================================  ================================================
Level  Run                                Result
=====  =================================  ================================================
slice  working tree, 16:49 to 18:07       SIGNOFF FAIL on record alone, 28 passed: the
                                          run compared its figures with release 1.1's
                                          row of ``runs/signoff.csv``, which ``make
                                          signoff`` rewrote only at 17:42
top    clean clone, 18:11                 stopped at 19:14 with the top's other-draw
                                          run, for the same reason; not run to its end
=====  =================================  ================================================

Neither level has a release-bar verdict on release 1.2. The slice's failure
is the record of release 1.1's figures, which the slice's own ``make
signoff`` run has since replaced; the top would in any case stay open on its
``tool:`` row of ir and fail the bar, as release 1.0's did.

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

- A clean run of CI at 9b0d145 passed all 17 steps in about 22 minutes, with
  DEFs equal to the release build's. The run at 2a262ff failed its top_flat
  step on the port skew, which CI now takes as a listed miss
  (``tests/misses/top_flat.txt``).
- The top's whole run with ``--seed 2027`` and its ``--release`` run were
  stopped before their end (sections 7 and 8), so the top's other drc draw
  was not made.
- The slice's other-draw and release-bar runs were made in the working tree
  while ``runs/signoff.csv`` still held release 1.1's figures, so their
  record check failed on the slice's cell area (6,182 um2 against 6,044,
  2.3% over); they were not run again after the figures were recorded.
- The port registers' clock skew (section 5) stays open, so release 1.2 does
  not meet its bar.
- The flat budget check subtracts the slice's own slack taken with an ideal
  input edge, as in release 1.1.
- The top's flow reports outbound setup from the reference register's early
  clock, so its outbound figures are not real; the ECO leaves them out of
  its setup pass, and only sign-off's and flat timing's figures count.
