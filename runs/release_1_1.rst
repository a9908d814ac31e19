.. ----------------------------------------------------------------------------
.. release_1_1.rst  Release 1.1 build of both levels
.. ----------------------------------------------------------------------------

=================
Release 1.1 Build
=================

1. Change
=========

Release 1.1 is commit 0a4bc6f. It differs from release 1.0 (c02a1ff,
``release.rst``) in the bump map alone. The bumps, 9 columns and 16 rows at a
50 um pitch, form a checkerboard of VDD and VSS (column plus row even: VDD)
in place of columns that alternate between the nets, so that each rail has
72 bumps and bumps 18 um inside both the west and the east edge
(Specification, section 13.1). The grid generator still draws each column as
three M9 straps of one net; ``flow/scripts/bump_segments.tcl`` then cuts them
into one 48 um segment a bump on its bump's net, joins each segment to the M8
straps of its net under it, and makes the supply pins follow the segments.
The sign-off feed points are written again from the routed top
(``make ir-sources``).

The rebuilt top's components and signal nets equal those of release 1.0, and
its special nets differ only in M9 and the M8-M9 vias, so timing, routing and
the slice are unchanged. The slice's DEF is the same file as in release 1.0.

2. Run
======

``make signoff`` ran once on a clean clone of 0a4bc6f, on 15 cores, from
09:38 to 11:33 UTC on 2026-12-26 (115 minutes; three runs of ``make views``
in the working tree ran beside its first half). Before it, the kit's M8, V8
and M9 rules alone, run on the rebuilt top's GDS in a scratch deck, found no
marker. The summary that
it wrote is kept in ``release_1_1/make_signoff_summary.txt`` and reads as
below.

============  =======  ===============================================================
Step          Time     Verdict
============  =======  ===============================================================
build         942 s    pass; DEFs 10fefcb75642496f (slice) and cbd9d30144a159f0 (top)
slice         1420 s   SIGNOFF PASS, 27 checks passed
top           4405 s   SIGNOFF OPEN, 27 checks passed, ir open under its ``tool:`` row
netchecks     45 s     pass: 58 chains shifted, reset on RTL and netlist, SLVT share,
                       BIST on the whole netlist
floorplan     15 s     pass at both levels
flat timing   112 s    pass: every slice pin within its budget at both corners, least
                       margin 2.2 ps (a configuration output) and 6.4 ps (spine)
port clock    119 s    pass: skew 63.3 ps (slow) and 69.1 ps (fast), limit 75 ps
BIST          13 s     pass: 96 of 96 macros tested and passing
views         221 s    pass: both levels' views built and checked
top drop      145 s    pass: 1.356% VDD and 1.655% VSS at peak against the top's 1.8%
============  =======  ===============================================================

``make signoff`` ended with exit status 0. The top's DEF equals, bit for bit,
the one built in the working tree from the same files, on which the what-if
run and the views of section 5 were made.

3. Sign-off
===========

The excerpts stand in ``signoff/mcp_slice_1_1.txt`` and
``signoff/mcp_top_1_1.txt``, and the figures in ``signoff.csv``.

=====  ==============================  ==============================================
Level  Verdict                         Figures
=====  ==============================  ==============================================
slice  SIGNOFF PASS, 27 passed         setup +8.1 ps (SS), hold +2.6 ps (FF), drop
                                       0.472% VDD and 0.514% VSS, 100.1 mW, 29,030
                                       cells synthesized, mutants 30/30 and 20/20,
                                       coverage 100% and 100%; every figure equal to
                                       release 1.0's
top    SIGNOFF OPEN, 27 passed,        setup +14.4 ps (SS), hold +3.8 ps (FF), 644.0
       ir open (``tool:``)             mW, drc on its sample of 696 windows and lvs
                                       passed, levels passed on the slice's run,
                                       mutants 29/30 and 19/20 (survivors 12 and
                                       100, as in release 1.0), coverage 100% and
                                       100%
=====  ==============================  ==============================================

The top's setup slack moved from 14.408 to 14.411 ps, the only figure of
``signoff.csv`` that changed. Its ir check read 7.56% on VDD at the node of
``u_slice3`` and 6.03% on VSS at that of ``u_slice2``, where the solver loads
each slice's whole current (10.07% and 4.41% in release 1.0); the fault of the
solver stays, and the row stays open as a ``tool:`` row.

4. The top's drop
=================

The own check of the top's whole grid (``make top-ir-upper``, excerpt in
``release_1_1/top_ir_grid.txt``, maps in ``ir/release_1_1/``) read the
figures below, with the same workload power as in release 1.0 (43.4 mW in the
top's cells, 100.1 mW in each slice).

========  ========================  ========================  ====================
Rail      Peak (limit 1.8%)         Release 1.0 at peak       Port at 1.25 times
                                                              peak (limit 3%)
========  ========================  ========================  ====================
VDD       1.356% (8.54 mV), pass    1.560%                    2.28%
VSS       1.655% (10.43 mV), pass   1.805%, FAIL              2.71%
========  ========================  ========================  ====================

Both worst nodes lie in the west strip, at repeaters near (85.8, 245 to 250)
um. The east strip, where the worst VSS node of release 1.0 lay, now has
bumps of both nets 18 um from the edge. A run of the same check on the
release 1.0 layouts with only the M9 cut applied (working tree, before the
commit) gave the same figures to the last digit.

Two other maps were tried first in the same way, with the hook applied to
the release 1.0 layouts in scratch runs. Only the east column staggered by
row moved the miss to VDD: 2.190% at the slices' east ends, which then lie
100 um from the next full VDD column, with VSS at 1.511%. Both east columns
staggered passed narrowly, with VDD at 1.560% and VSS at 1.777%. The full
checkerboard gave the most margin on both rails and was built.

5. Views and other runs
=======================

The views of ``make signoff`` at 0a4bc6f compared the top's slow model with
flat timing. Two later commits extend ``make views`` (772b31d and 75a8d2a):
the top's model at every corner, and a model in shift mode at every corner,
each compared with flat timing. Run in the working tree on the same layouts,
the func models are within 1.0 ps (slow), 0.7 ps (typical) and 0.6 ps (fast)
of flat timing on every ``in_*`` and ``out*`` path, and the shift models
within 1.2 ps on every ``scan_in*`` and ``scan_out*`` path
(``release_1_1/views.txt``). A later commit (415503b) proves the event
counter's rules, saturation included, from any count (``make
counter-proof``, in CI).

Clean runs of CI (``.ci/run``) at 75a8d2a and at 441b596 passed all 16
steps in about 19 and 20 minutes, and their slice and top DEFs equal those
of the release 1.1 build.

6. Not run
==========

- ``signoff run --release`` was not run on release 1.1. On release 1.0 it
  gave SIGNOFF PASS on the slice and SIGNOFF FAIL on the top on its open
  ``tool:`` row alone; the slice is the same, and the top's open row is the
  same.
- The lock check was not applicable in the clone, which has no locked limits
  beside it. The limits files equal the locked ones (CI's lock check).
- The deck ran on its sample of windows at both levels, as sign-off does.
