.. ----------------------------------------------------------------------------
.. release.rst  Release build of both levels
.. ----------------------------------------------------------------------------

=============
Release Build
=============

1. Run
======

Release 1.0 is commit c02a1ff. ``make signoff`` ran once on a clean clone of
it, on 15 cores, from 04:39 to 06:18 UTC on 2026-12-26 (98.5 minutes). It
rebuilt both levels from RTL to GDS in 768 s, ECO stages included, ran the
sign-off command on the slice and then on the top, each whole and with
``--record``, and ran the project's own checks beside the top's run. The
summary that it wrote is kept in ``release/make_signoff_summary.txt`` and
reads as below.

============  =======  ===============================================================
Step          Time     Verdict
============  =======  ===============================================================
build         768 s    pass; DEFs 10fefcb75642496f (slice) and da2200e1dcfc6955 (top)
slice         1157 s   SIGNOFF PASS, 27 checks passed
top           3880 s   SIGNOFF OPEN, 27 checks passed, ir open under its ``tool:`` row
netchecks     41 s     pass: 58 chains shifted, reset on RTL and netlist, SLVT share,
                       BIST on the whole netlist
floorplan     14 s     pass at both levels
flat timing   129 s    pass: every slice pin within its budget at both corners
port clock    94 s     pass: skew 63.3 ps (slow) and 69.1 ps (fast), limit 75 ps
BIST          8 s      pass: 96 of 96 macros tested and passing (run with netchecks)
views         200 s    pass: both levels' views built and checked
top drop      108 s    FAIL: VSS 1.805% at peak against the top's 1.8%
============  =======  ===============================================================

``make signoff`` therefore ended with exit status 1, on the top's own drop
check. The DEFs equal, bit for bit, those from which the figures of
Specification, section 12, were read, which were built in the working tree
from the same files.

2. Sign-off
===========

The excerpts stand in ``signoff/mcp_slice_release.txt`` and
``signoff/mcp_top_release.txt``, and the figures in ``signoff.csv``.

=====  ==============================  ==============================================
Level  Verdict                         Figures
=====  ==============================  ==============================================
slice  SIGNOFF PASS, 27 passed         setup +8.1 ps (SS), hold +2.6 ps (FF), drop
                                       0.472% VDD and 0.514% VSS, 100.1 mW, 29,030
                                       cells synthesized, 37,610 routed, mutants
                                       30/30 and 20/20, coverage 100% and 100%
top    SIGNOFF OPEN, 27 passed,        setup +14.4 ps (SS), hold +3.8 ps (FF), 644.0
       ir open (``tool:``)             mW, drc on its sample and lvs passed, levels
                                       passed on the slice's run, mutants 29/30 and
                                       19/20, coverage 100% and 100%
=====  ==============================  ==============================================

The top was timed on the slice's views held to the port budgets
(``build/mcp_top/slice_budget``). Its ir check read 10.07% on VDD and 4.41% on
VSS at the node of ``u_slice1`` where the solver loads the slice's whole
current, as on every layout before. Its mutant check left survivor 12 (the
south bank's reset held released) and survivor 100 (the end of the BIST's
issuing), both listed in ``signoff/pending``; survivor 100 changes no output,
and a run of the same check on its own had proved it equivalent.

3. The top's drop
=================

The own check of the top's whole grid (``make top-ir-upper``, excerpt in
``release/top_ir_grid.txt``, maps in ``ir/release/mcp_top_grid_*.png``) read
the figures below. Sign-off's workload power gives the top's cells 43.4 mW
and each slice 100.1 mW.

========  ==========================  ==================  ====================
Rail      Peak (limit 1.8%)           1.25 times peak     Port at 1.25 times
                                                          peak (limit 3%)
========  ==========================  ==================  ====================
VDD       1.560% (9.83 mV), pass      1.950%              2.54%
VSS       1.805% (11.37 mV), FAIL     2.256%              2.90%
========  ==========================  ==================  ====================

The worst VDD node lies in the west strip at (78.165, 246.510) um and the
worst VSS node at an outbound port buffer of the east strip at
(433.593, 545.940) um, 65 um from the nearest VSS bump column. VSS misses
the top's 1.8% share by 0.03 mV; with the slice's own drop the port stays
within 3% at 1.25 times peak on both rails. The maps at an activity of 0.5
(``make slice-ir``, ``make top-ir``, ``ir/release/``) read 0.59% and 0.58%
for the slice and 1.57% and 1.54% for the top.

4. Release bars and CI
======================

``signoff run --release`` then ran on each level in the same clone, on the
release layouts, each with an ``--out`` of its own. An open item fails under
the release bars, and the record check compares every figure with
``signoff.csv``.

=====  ===================================  ===============================================
Level  Verdict                              Remark
=====  ===================================  ===============================================
slice  SIGNOFF PASS, 28 passed              18 of 18 figures equal to those recorded
                                            (``signoff/mcp_slice_release_bars.txt``)
top    SIGNOFF FAIL, 28 passed, ir failed   the ``tool:`` row of the drop fails under the
                                            release bars; 19 of 19 figures equal to those
                                            recorded (``signoff/mcp_top_release_bars.txt``)
=====  ===================================  ===============================================

A clean run of CI (``.ci/run``) at 6dee4ee, whose changes since c02a1ff are
documents, records, bench checks of four more access rules and the order of
the top's early checks, passed all 15 steps, and its slice and top DEFs equal
those of the release build.

5. Notes
========

- The sign-off runs' ``--record`` wrote ``runs/signoff.csv`` in the clone
  while the run went on, so the views' manifests, written after the slice's
  run, name the commit as c02a1ff with a change; that file was the only one.
- The lock check was not applicable in the clone, which has no locked limits
  beside it. The limits files equal the locked ones (CI's lock check).
- The deck ran on its sample of windows at both levels, as sign-off does.
