.. ----------------------------------------------------------------------------
.. rebuild_800330b.rst  Both levels rebuilt after a flow setting was removed
.. ----------------------------------------------------------------------------

==================
Rebuild at 800330b
==================

1. Change
=========

Commit 6d2dd7f removes the ``SDC_SCAN_FREE`` setting from the slice's flow
settings. No constraint file or script reads it: both func constraint files
hold ``scan_en`` at 0 by case analysis, and the shift paths get hold repair
because the kit's scan flip-flops keep their hold check on SI under that case
analysis. The setting is an input of every slice stage, so both levels were
built again, and they must come out as the release 1.2 layouts.

Commit 800330b mends the listed-miss gate of CI's flat timing step
(``scripts/listed_misses.py``, section 4). It does not touch the layouts.

The layouts did not change, so every ECO stage of the flow still runs in the
build, and no ECO or metal-change script was left outside it.

2. Run
======

``make signoff`` ran from a clean clone of 800330b, on 15 cores, from 11:54 to
13:17 UTC on 2026-12-27, and wrote the summary kept in
``rebuild_800330b/make_signoff_summary.txt``, which reads as below.

============  =======  ===============================================================
Step          Time     Verdict
============  =======  ===============================================================
build         547 s    pass; DEFs 8c088d16078b16a0 (slice) and b222c298d4ae19fc (top)
slice         1090 s   SIGNOFF PASS, 27 checks passed
top           3262 s   SIGNOFF OPEN, 27 checks passed, ir open under its ``tool:`` row
netchecks     41 s     pass: scan shift, reset, SLVT share and BIST on the whole netlist
spares        19 s     pass at both levels; the planted fault failed the check
floorplan     12 s     pass at both levels
flat timing   105 s    pass: every slice pin and link port within its budget
port clock    79 s     pass: skew 64.1 ps (slow) and 69.8 ps (fast) against 75 ps
BIST          2 s      pass: 96 of 96 macros tested and passing, from the netchecks step
views         363 s    pass: both levels' views built and checked
top drop      94 s     pass: 1.419% VDD and 1.409% VSS at peak against the top's 1.8%
============  =======  ===============================================================

``make signoff`` ended with exit status 0.

The DEFs' SHA-256 sums are given below. Their first 16 digits are those that
the release 1.2 record gives for the layouts of f9f3815
(``release_1_2.rst``, section 2), and the full sums are compared with a
build of f9f3815 in section 5.

=====  ================================================================
Level  SHA-256 of ``final.def``
=====  ================================================================
slice  8c088d16078b16a084a4f87cffd74818dec374ac9c9e19ce0d47b46e57db2118
top    b222c298d4ae19fcc9980d747dff5543a03dd8f14dcc69dc3fa77ac87fb18338
=====  ================================================================

3. Sign-off
===========

The excerpts stand in ``signoff/mcp_slice_800330b.txt`` and
``signoff/mcp_top_800330b.txt``. The ``--record`` runs wrote the same figures
as the release's to ``signoff.csv``, which is unchanged.

=====  ==============================  ==============================================
Level  Verdict                         Figures
=====  ==============================  ==============================================
slice  SIGNOFF PASS, 27 passed         setup +3.3 ps (SS), hold +3.7 ps (FF), 101.5
                                       mW, 29,030 cells synthesized, mutants 30/30
                                       and 20/20, drc on 91 windows with 61,878
                                       markers in 13 unjudged rules
top    SIGNOFF OPEN, 27 passed,        setup +13.5 ps (SS), hold +4.5 ps (FF), 655.0
       ir open (``tool:``)             mW, mutants 29/30 and 19/20 (survivors 12 and
                                       100), drc on 696 windows with 989,118 markers
                                       in 15 unjudged rules, lvs and levels passed
=====  ==============================  ==============================================

Every figure and note of both runs equals that of the release's ``make
signoff`` run (``signoff/mcp_slice_1_2.txt`` and ``signoff/mcp_top_1_2.txt``),
but for the order in which the checks ended and the run times. The top's ir
check read 6.27% on VDD and 6.14% on VSS, the figures of its ``tool:`` row;
the own check of the top's whole grid reads 1.419% and 1.409% at peak, as in
release 1.2.

4. Listed-miss gate
===================

CI passes the top's flat timing step on misses listed in
``tests/misses/top_flat.txt`` whose figure is no worse. The gate took a larger
figure as worse for every FAIL line, but the port margins that the summaries
carry are negative and grow worse downwards. It now parses each kind of FAIL
line that the flat summaries carry and judges its figure in the direction of
its kind, and it fails on a FAIL line of no known kind.

``make misses-gate`` (``tests/misses/gate_test.py``, a CI step) runs the gate
on a list of one line of each kind against 18 reports. The gate of 800330b
meets all 18. The gate before it (the script of 40e2fc1) got 7 wrong:

=================================  ===========  ========
Case                               Gate before  Required
=================================  ===========  ========
setup margin -3.0 to -30.0 ps      pass         fail
setup margin -3.0 to -1.0 ps       fail         pass
hold margin -2.0 to -2.5 ps        pass         fail
hold margin -2.0 to -0.4 ps        fail         pass
pins outside a budget, 3 to 1      fail         pass
one margin worse among five lines  pass         fail
listed line of no known kind       pass         fail
=================================  ===========  ========

The list is empty at release 1.2, so no miss was passed by the fault.

5. Comparison with a build of the release
=========================================

``make slice-final slice-views top-final`` in a clean clone of f9f3815 on 15
cores (13:49 to 13:59 UTC on 2026-12-27) built the release 1.2 layouts again.
Against the rebuild at 800330b:

- both levels' ``final.def`` and ``final.v`` are equal byte for byte, with the
  SHA-256 sums of section 2;
- both levels' ``final.gds`` are of equal length and differ only in the date
  fields of the library and structure headers (225 records of the slice's
  8,289,560 and 261 of the top's 19,273,046), which the stream writer stamps
  with the time of writing;
- the top's layout picture equals ``mcp_top_final.png`` byte for byte.

6. Continuous integration
=========================

``.ci/run`` in a clean clone of f0778ae, with an empty home folder and a
fresh build folder, passed 18 of 18 steps from 13:30 to 13:47 UTC on
2026-12-27, the listed-miss gate's cases among them, and built the DEFs of
section 2. A clean run of 66fc58d, which adds this record, passed 18 of 18
from 14:00 to 14:16 with the same DEFs, and one of bcdac74, which states the
gate's direction rule once, from 14:17 to 14:33.
