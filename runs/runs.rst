.. ----------------------------------------------------------------------------
.. runs.rst  Table of the slice and top runs
.. ----------------------------------------------------------------------------

=========
Run Table
=========

1. Runs
=======

Wirksworth-MCP is built as one slice partition (``mcp_slice``), placed six
times, and a top level (``mcp_top``). The runs of both levels made on
2026-12-25 and 2026-12-26 are listed in the table of section 2, in the order
in which they ended; times from 00:00 on are of 2026-12-26. A run is listed if its folder under ``build/`` keeps a sign-off report,
a console log or a stage summary, or if a commit message gives its figures.
Trial runs on copies of the tree are listed only where a commit took its
figures from them.

Each run is named by one commit. A sign-off run is named by the first commit
whose files equal every input that its report lists. Where its layout was
built at an earlier commit, the layout's commit stands before a slash. A flow
run is named by the commit whose message quotes its figures, or else by the
last commit before the run ended, because some runs read edits that landed a
few minutes later. The routed slice runs of 0de830a, cd6b7b8 and 1f8bc4f, the
routed top of 6f4f0c4 and the two macro gap trials are known from their
commit messages alone. They carry the figures that the messages give, and the
slice of 1f8bc4f also the cell count that sign-off second read from the same
layout.

The columns are used as follows:

- Time is the end of the run (UTC), taken from the time of its report or log.
- E9 and E10 are the slice layouts of ``closure.rst``, section 5; E9 was
  built from files that no commit holds.
- Run is the make target or the sign-off groups. An early run is
  ``signoff run --early`` on the netlist or DEF named. "Layout" stands for
  the groups placement, macros, grid, routing, antenna, power and ir, and
  "timing" for corners, parasitics, slack, clocks, electrical, sdc,
  constrained and exceptions.
- Views a, b and c are the slice hand-off views that a top run used. Views a
  come from the routed slice of 1f8bc4f, views b from a slice rebuilt against
  the port budgets of 6f1da86, and views c from the routed slice of 36e2d92.
- Setup is the worst and the total negative slack at the slow corner in
  functional mode, and Hold the worst slack at the fast corner in either
  mode, both in ps. Flow rows take them from the summary of the last stage
  reached, and sign-off rows from the slack check. The trial syntheses give
  the synthesis estimate, with ideal clocks and wires by fan-out.
- Overflow is the global router's total overflow, DRC the detailed router's
  violation count, and Cells the cell count of the last stage reached.
- An empty field was not measured or not given.

2. Table
========

The runs are listed below.

=====  ===============  =====  =================================  =====================  ==================  =====  ========  =========  ======  ==========
Time   Commit           Level  Run                                Stage or verdict       Setup WNS / TNS     Hold   Overflow  DRC        Cells   Record
=====  ===============  =====  =================================  =====================  ==================  =====  ========  =========  ======  ==========
09:57  1e6ed63          slice  early, trial netlist               FAIL (sdc)                                                                     early_
09:58  1e6ed63          slice  early, trial netlist               PARTIAL                                                                        early_
09:58  1e6ed63          top    early, trial netlist               FAIL (sdc)                                                                     early_
09:58  1e6ed63          top    trial synthesis                    synth, estimate        -16.5 / -67.0                                   14,925  synthesis_
09:59  74447bc          slice  trial synthesis                    synth, estimate        -46.5 / -3,565.8                                27,935  synthesis_
09:59  ff81bb2          top    early, trial netlist               PARTIAL                                                                        early_
10:00  3e39f61          slice  early, placed DEF                  FAIL (no design file)                                                          early_
10:00  f7170e5          top    early, placed DEF                  FAIL (DEF read)                                                                early_
10:00  f7170e5          slice  make slice-early                   FAIL (no design file)                                                          early_
10:02  f7170e5          slice  early, placed DEF                  PARTIAL                                                                33,207  early_
10:03  f7170e5          slice  make slice-place                   place                  +30.5 / 0                                       33,338  synthesis_
10:05  f7170e5          top    early, netlist                     PARTIAL                                                                        early_
10:05  16badf3          slice  make slice-place                   place                  +3.8 / 0                                        33,530  synthesis_
10:09  02d8f76          both   make netchecks                     PASS
10:10  c9a5c8e          top    make top-early                     FAIL (no design file)                                                          early_
10:14  c000ad7          top    make top-place                     place                  -46.1 / -46.1                                   27,845  synthesis_
10:28  8655e83          top    early, placed DEF                  PARTIAL                                                                27,845  early_
10:28  d50f4c2          slice  route trial, macro gap             route                                                       2, then 0          slice_
10:42  0b1ce42          both   make slice-equiv top-equiv         equivalent
10:44  11a0ae7          top    make top-final                     final                  -83.9 / -28,276.9   -29.9  18        0          37,492  top_
10:53  6f4f0c4          top    make top-final                     route                  +13.1               +3.4                                top_
10:56  b0e5a41          slice  early, DEF                         PARTIAL                                                                37,948  early_
10:56  d1da087          top    early, DEF                         PARTIAL                                                                37,492  early_
10:56  b2273ca          slice  lock, design                       PARTIAL                                                                        early_
10:57  b2273ca          slice  lock, design                       PARTIAL                                                                        early_
10:57  b2273ca          top    make top-final                     final                  -113.0 / -17,428.7  -20.5  24        0          34,619  top_
10:58  5e1934b          top    lock, design                       PARTIAL                                                                        early_
10:58  5e1934b          top    lock, design                       PARTIAL                                                                        early_
11:00  0de830a          slice  make slice-final                   final                  +5.6                +3.7             0                  slice_
11:01  0de830a          top    early, netlist                     PARTIAL                                                                        early_
11:01  0de830a          slice  early, netlist                     PARTIAL                                                                        early_
11:04  0de830a          top    early, DEF                         PARTIAL                                                                34,619  early_
11:04  0de830a          slice  early, routed DEF                  PARTIAL                                                                37,948  early_
11:05  0de830a          slice  lock, design                       PARTIAL                                                                        early_
11:06  0de830a          top    lock, design                       PARTIAL                                                                        early_
11:11  e738d8c          top    make top-final                     final                  -3.5 / -46.8        +9.3   18        0          30,865  top_
11:11  e738d8c          top    early, netlist                     PARTIAL                                                                        early_
11:13  e738d8c          top    early, routed DEF                  PARTIAL                                                                30,865  early_
11:14  6f9ff3b          top    lock, design                       PARTIAL                                                                        early_
11:16  6f9ff3b          top    make top-final                     final                  -3.5 / -46.8        +9.3   18        0          30,865  top_
11:18  0de830a          slice  sign-off, layout, timing           FAIL                   +10.6 / 0           +1.2             0          37,948  slice_
11:30  e738d8c          top    sign-off, layout, timing           FAIL                   +16.9 / 0           +2.3             0          30,865  top_
11:35  cd6b7b8          slice  make slice-final                   final                  +5.0                +3.7                                slice_
11:37  cd6b7b8          top    sign-off, bench                    PARTIAL, 15 of 15                                                              bench_
11:39  cd6b7b8          top    make top-flat                      FAIL (flat)                                                                    top_
11:42  cd6b7b8          slice  make slice-grt, no fix             grt                    -23.8 / -95.4       +1.4   859                  37,068  rtl_
11:43  b08c99b          top    make top-final                     final                  -3.5 / -6.5         +2.0   18        0          31,028  top_
11:51  90b178b          top    make top-flat                      flat                   -39.4 / -7,064.1    +6.2                                top_
11:57  81795b8          slice  make slice-grt, reset fix          grt                    +9.5 / 0            -41.5  1,315                37,502  rtl_
11:58  2dbf015          top    make top-final                     final                  -19.9 / -4,739.3    -14.8  28        0          32,411  top_
12:09  b47985d          top    sign-off, mutants                  PARTIAL, 28/30, 17/20                                                          bench_
12:09  f07741f          top    make top-final                     FAIL (cts)                                                                     top_
12:10  5fdd000          slice  route trial, macro gap             route                                                       4, then 0          slice_
12:10  1f8bc4f          slice  make slice-final                   final                  +2.5                +12.1            0          38,929  slice_
12:14  0a4782b          top    make top-final                     final                  -15.6 / -519.7      +0.7   29        0          31,775  top_
12:14  8961b21          slice  make slice-grt, enable fix         grt                    +7.8 / 0            -0.4   1,062                36,798  rtl_
12:17  b8fe781          slice  make slice-grt, BIST fix           grt                    +14.8 / 0           -20.6  846                  37,662  rtl_
12:18  f1aafd5          top    make top-final                     final                  -14.4 / -2,517.3    +5.4   29        0          31,844  top_
12:20  abbd4b2          slice  make slice-grt, CRC fix            grt                    +14.1 / 0           -14.1  965                  37,096  rtl_
12:21  76fc3cd          top    sign-off, lock, design, bench      PARTIAL, 15 of 15                                                              bench_
12:22  76fc3cd          slice  sign-off, lock, design, bench      PARTIAL, 14 of 14                                                              bench_
12:23  76fc3cd          top    make top-final                     final                  -17.8 / -351.2      +10.5  13        0          30,389  top_
12:23  76fc3cd          top    make top-check                     PASS
12:26  01a5d23          both   IR maps, sign-off grid, power, ir  FAIL (ir)                                                                      ir_
12:29  dd5fdda          top    sign-off, bench                    FAIL (2 runs)                                                                  bench_
12:37  76fc3cd/cc8cc09  top    sign-off, layout, timing           FAIL                   -15.1 / -743.8      -31.0            0          30,389  top_
12:38  1f8bc4f/cc8cc09  slice  sign-off, layout, timing           FAIL                   +3.5 / 0            +10.8            0          38,929  slice_
12:45  cc8cc09          top    sign-off, mutants                  PARTIAL, 28/30, 17/20                                                          bench_
12:56  60531da          slice  sign-off, mutants                  FAIL, 24/30, 18/20                                                             bench_
13:13  36e2d92          top    make top-final, views a            final                  -65.3 / -43,129.4   +8.7   25        0          32,586  top_
13:14  36e2d92          slice  make slice-final                   final                  +1.1 / 0            +1.8   727       0          37,743  slice_
13:23  82c5423          top    make top-final, views b            final                  -22.6 / -11,205.2   +7.3   23        0          29,764  top_
13:29  f76912d          top    sign-off, timing, views a          FAIL                   -7.9 / -29.1        +9.3                                top_
13:31  0459f4a          top    sign-off, bench                    PARTIAL, 15 of 15                                                              bench_
13:36  36e2d92/93421df  slice  sign-off, layout, timing           FAIL                   +6.3 / 0            -2.2             0          37,743  slice_
13:39  93421df          top    sign-off, mutants                  PARTIAL, 29/30, 18/20                                                          bench_
13:42  82c5423          top    sign-off, timing, views b          PARTIAL                +30.0 / 0           +6.7                                top_
13:43  93421df          slice  sign-off, mutants                  PARTIAL, 30/30, 20/20                                                          bench_
13:46  93421df          top    sign-off, coverage                 PARTIAL, 100%                                                                  bench_
13:48  93421df          top    make top-final, views c            final                  -18.1 / -9,637.5    +2.7   28        0          30,979  top_
=====  ===============  =====  =================================  =====================  ==================  =====  ========  =========  ======  ==========

.. _synthesis: first_synthesis.rst
.. _early: early_runs.rst
.. _rtl: slice_rtl_timing.rst
.. _slice: slice_routed.rst
.. _top: top_routed.rst
.. _bench: bench_mutants.rst
.. _ir: ir/first_ir.rst

Not listed are the grid trials of the IR work, which ``ir/first_ir.rst``
records, the testbench's own simulations outside sign-off, and the
placement trials on copies of the tree that no commit quotes.

3. Records
==========

Each run that decided something has a short record beside this table. The
records are listed below.

========================  =======================================================
Record                    Runs
========================  =======================================================
``first_synthesis.rst``   trial syntheses, the first placements, G, S and T
``early_runs.rst``        early constraint runs and the design description checks
``slice_rtl_timing.rst``  slice RTL timing fixes at global routing
``slice_routed.rst``      routed slice runs and the three slice sign-off runs
``top_routed.rst``        routed top runs, top sign-off runs and the closure runs
``bench_mutants.rst``     testbench, mutant and coverage runs
``ir/first_ir.rst``       first static IR maps and sign-off drop
``ir/top_grid.rst``       the own check of the top's whole grid, and the bump map
``release.rst``           release 1.0: make signoff from a clean clone of c02a1ff
``release_1_1.rst``       release 1.1: make signoff from a clean clone of 0a4bc6f
``release_1_2.rst``       release 1.2: spare cells and the port clock fix, make
                          signoff from a clean clone of f9f3815 (and of the first
                          candidate e792500), the other draw and the release bars
``rebuild_800330b.rst``   both levels rebuilt after a flow setting was removed:
                          make signoff from a clean clone of 800330b, DEFs equal
                          to release 1.2's; the listed-miss gate's cases
========================  =======================================================

4. Sign-off excerpts
====================

The verdict lines and the failing items of the main sign-off runs are kept in
``signoff/``, one file a run. The first line of each names the run folder and
the commit. The files are listed below.

================================  =============================================
File                              Run folder
================================  =============================================
``mcp_slice_early_first.txt``     ``build/signoff_sdc/mcp_slice.early.scratch``
``mcp_top_early_first.txt``       ``build/signoff_sdc/mcp_top.early.scratch``
``mcp_top_early_def.txt``         ``build/signoff_sdc/mcp_top.early.scratch``
``mcp_slice_first.txt``           ``build/signoff_slice/first``
``mcp_slice_second.txt``          ``build/signoff_slice/second``
``mcp_slice_third.txt``           ``build/signoff_slice/third``
``mcp_top_first.txt``             ``build/signoff_top/first``
``mcp_top_second.txt``            ``build/signoff_top/second``
``mcp_top_closure_1.txt``         ``build/signoff_top/closure_1``
``mcp_top_closure_2.txt``         ``build/signoff_top/closure_2``
``mcp_top_bench_first.txt``       ``build/signoff_tb/top``
``mcp_slice_bench_first.txt``     ``build/signoff_tb/slice``
``mcp_top_bench_second.txt``      ``build/bench2/top_bench``
``mcp_top_mutants_first.txt``     ``build/bench2/top_mut1``
``mcp_top_mutants_second.txt``    ``build/bench2/top_mut2``
``mcp_slice_mutants_first.txt``   ``build/bench2/slice_mut1``
``mcp_slice_mutants_second.txt``  ``build/bench2/slice_mut2``
``mcp_top_coverage.txt``          ``build/bench2/top_cov``
``mcp_slice_1_2_e792500.txt``     ``build/signoff/mcp_slice`` (clone of e792500)
``mcp_top_1_2_e792500.txt``       ``build/signoff/mcp_top`` (clone of e792500)
``mcp_slice_1_2_release.txt``     ``build/signoff/mcp_slice``, ``--release``
``mcp_slice_1_2_seed.txt``        scratch folder, ``--seed 2027``
``mcp_slice_1_2.txt``             ``build/signoff/mcp_slice`` (clone of f9f3815)
``mcp_top_1_2.txt``               ``build/signoff/mcp_top`` (clone of f9f3815)
``mcp_top_1_2_release.txt``       ``build/signoff/mcp_top``, ``--release``
``mcp_top_1_2_seed.txt``          scratch folder, ``--seed 2027``
``mcp_slice_800330b.txt``         ``build/signoff/mcp_slice`` (clone of 800330b)
``mcp_top_800330b.txt``           ``build/signoff/mcp_top`` (clone of 800330b)
================================  =============================================

5. Layout pictures
==================

The pictures beside this table are the flow's final pictures of the release
1.2 build at f9f3815, and the same pictures with a red ring round each spare
cluster (``make spare-pictures``). The slice's layout is the one of e792500.

``mcp_slice_final.png`` shows the routed slice (DEF hash 8c088d16078b16a0,
2400 x 905 pixels), and ``mcp_slice_final_spares.png`` its 15 spare clusters.

.. image:: mcp_slice_final_spares.png

``mcp_top_final.png`` shows the routed top with its six slices (DEF hash
b222c298d4ae19fc, 1200 x 2071 pixels), and ``mcp_top_final_spares.png`` its
12 spare clusters in the west strip.

.. image:: mcp_top_final_spares.png

6. Clean runs and whole sign-off runs
=====================================

The runs below were made last, each from committed files. The CI runs ran
``.ci/run`` in a fresh clone with an empty home folder and a fresh build
folder.

========  ========  =====  =================================================  ==========================================
Time      Commit    Level  Run                                                Result
========  ========  =====  =================================================  ==========================================
13:51     0b31559   both   ``.ci/run``                                        10 passed, 5 failed: the SRAM models named
                                                                              the testbench (fixed in 0459f4a), the
                                                                              floorplan check's north-row allowance
                                                                              (fixed in 1be650b), the top's flow setup
                                                                              figure (listed as pending in 8c09d1e)
14:02     0b31559   slice  ``signoff run`` (whole) in that clone              17 passed; slack, drc, record and the
                                                                              model-dependent checks failed
                                                                              (``signoff/mcp_slice_whole_first.txt``)
14:45     896ef87   both   ``.ci/run``                                        15 passed, 0 failed, about 20 minutes
15:23     896ef87   top    ``signoff run`` (whole) on ``build/mcp_top``       26 passed; ir (3.27% and 3.28%) and drc
                                                                              (V1.S.3, M4.S.2, M9.W.5) failed
                                                                              (``signoff/mcp_top_whole_first.txt``)
15:50     896ef87   both   grid trial h1 (``BUILD=build/grid_work``)          IR down to 0.774% and 1.415% (slice), setup
                                                                              -10.4 ps slice, -41.6 ps top; not kept
                                                                              (``ir/second_ir.rst``)
16:18     5c2a497   both   ``.ci/run``                                        15 passed, 0 failed, about 20 minutes
19:24     a64d02b   slice  ``signoff run --record`` (whole) on                SIGNOFF PASS, 27 passed
                           ``build/mcp_slice``                                (``signoff/mcp_slice_whole_second.txt``)
20:58     98bcfd8   top    ``signoff run --record`` (whole) on                27 passed; ir (the solver loads each slice
                           ``build/mcp_top``                                  at one node) and drc (92 M4.S.2) failed
                                                                              (``signoff/mcp_top_whole_second.txt``)
21:21     3fe05bb   both   ``.ci/run``                                        15 passed, 0 failed, about 20 minutes;
                                                                              slice and top DEFs equal those signed off
22:06     5c48f26   top    ``signoff run --only ir``, signoff 1.6d            OPEN: 9.999% and 4.38% at ``u_slice1`` as
                                                                              before (``tool:`` row)
22:35     (E9)      slice  ``--only slack,clocks,electrical``                 slack failed: setup -14.1 ps at SS on 109
                                                                              spine inputs; the layout with the via hook
                                                                              of 025ad63 and the ECO of 5c48f26
                                                                              (``signoff/mcp_slice_e9_slack.txt``)
22:35     (E9)      slice  ``--only drc``                                     pass on 91 of 455 windows
22:56     025ad63   slice  ``--only slack,clocks,electrical`` (E10)           36 of 36 slack items pass
23:00     025ad63   top    ``--only slack,clocks,electrical``                 42 of 42 slack items pass
23:08     025ad63   slice  ``signoff run --record`` (whole)                   SIGNOFF PASS, 27 passed, setup +8.1 ps,
                                                                              hold +1.6 ps, drop 0.472% and 0.514%
                                                                              (``signoff/mcp_slice_whole_third.txt``)
23:28     025ad63   slice  ``--only drc --seed 2``                            pass on another 91 windows
23:48     025ad63   slice  ``--only drc --seed 3``                            pass
00:05     025ad63   slice  ``--only drc --seed 4``                            pass
00:34     025ad63   top    ``signoff run --record`` (whole)                   SIGNOFF FAIL, 27 passed: drc found nothing
                                                                              but failed on its stale pending row, ir
                                                                              open (``tool:``)
                                                                              (``signoff/mcp_top_whole_third_first.txt``)
00:44     trial     both   ``make slice-final top-final`` from the files      slice +6.8 / +4.1 ps, top +5.1 / +0.4 ps in
                           of 025ad63 with each mode's own scene listed       the flow (``closure.rst``, section 6.4); not
                           while its constraints are read                     kept
00:51     trial     slice  ``--only slack``                                   36 of 36 pass, setup +8.1 ps, hold +2.6 ps
00:56     trial     top    ``--only slack``                                   42 of 42 pass, setup +12.7 ps, hold +0.3 ps
01:22     a6a017e   both   ``.ci/run``                                        15 passed, 0 failed, about 21 minutes;
                                                                              slice and top DEFs equal those signed off
02:18     a6a017e   top    ``signoff run --record`` (whole)                   SIGNOFF OPEN, 28 passed, setup +1.0 ps,
                                                                              hold +7.0 ps, ir open (``tool:``)
                                                                              (``signoff/mcp_top_whole_third.txt``)
03:00     4c5b235   both   ``.ci/run``                                        15 passed, 0 failed, about 17 minutes;
                                                                              slice and top DEFs equal those signed off
03:46     trial     both   ``make slice-final top-final`` with each mode's    slice +6.8 / +4.0 ps, top -0.1 / +6.3 ps in
                           own scene and the top on budget views of the       the flow; flat budget check of the new form
                           inputs                                             passes every input, misses on outputs
03:59     trial     slice  output budgets -20 to 340 ps and outbound          setup -24.2 ps, 40,092 cells; not kept
                           minimum -20 ps                                     (``closure.rst``, section 6.1)
04:10     trial     slice  output budgets -20 to 340 ps alone                 setup -13.4 ps after the ECO; not kept
04:21     trial     top    budget views of the outputs too, slice clock       +5.0 / +4.2 ps in the flow; flat misses one
                           buffers chosen in the ECO                          output by 0.5 ps
04:26     03acecf   top    ``make top-final top-flat``, hold margin 6 ps      +5.0 / +6.6 ps in the flow; flat passes,
                                                                              port register skew 63.3 / 69.1 ps
04:30     03acecf   slice  ``--only slack``                                   36 of 36 pass, setup +8.1 ps, hold +2.6 ps
04:30     03acecf   top    ``--only slack``                                   42 of 42 pass, setup +14.4 ps, hold +3.8 ps
04:39     c02a1ff   both   ``make netchecks``                                 58 chains, reset, SLVT 13.3%, BIST 96 of 96
04:53     c02a1ff   both   ``make signoff``, build from a clean clone         768 s; DEFs 10fefcb7 (slice), da2200e1 (top)
05:13     c02a1ff   slice  ``make signoff``, sign-off of the slice            SIGNOFF PASS, 27 passed, setup +8.1 ps,
                                                                              hold +2.6 ps, drop 0.472% and 0.514%
                                                                              (``signoff/mcp_slice_release.txt``)
06:18     c02a1ff   top    ``make signoff``, sign-off of the top              SIGNOFF OPEN, 27 passed, setup +14.4 ps,
                                                                              hold +3.8 ps, ir open (``tool:``)
                                                                              (``signoff/mcp_top_release.txt``)
06:18     c02a1ff   both   ``make signoff``, project checks                   all pass but the top's own drop check, VSS
                                                                              1.805% against 1.8% (``release.rst``)
06:43     c02a1ff   slice  ``signoff run --release``                          SIGNOFF PASS, 28 passed, figures equal to
                                                                              those recorded
                                                                              (``signoff/mcp_slice_release_bars.txt``)
06:44     efc2bd4   both   ``.ci/run``                                        14 passed, 1 failed: top_early found no
                                                                              typical budget view; DEFs equal the
                                                                              release build's
07:15     86fbf76   both   ``.ci/run``                                        14 passed, 1 failed: top_early found no
                                                                              fast budget view
08:01     6dee4ee   both   ``.ci/run``                                        15 passed, 0 failed, about 33 minutes;
                                                                              DEFs equal the release build's
08:17     c02a1ff   top    ``signoff run --release``                          SIGNOFF FAIL, 28 passed, ir failed under its
                                                                              ``tool:`` row; figures equal to those
                                                                              recorded
                                                                              (``signoff/mcp_top_release_bars.txt``)
08:45     d8f7465   both   ``.ci/run``                                        15 passed, 0 failed, about 20 minutes;
                                                                              DEFs equal the release build's
09:16     tree      top    own grid check on the release layouts, east        FAIL: VDD 2.190% (slice landings at the
                           column staggered by row (scratch)                  east end, 100 um from the next full VDD
                                                                              column), VSS 1.511%
09:19     tree      top    own grid check, both east columns staggered        VDD 1.560%, VSS 1.777% (pass by 0.15 mV)
                           (scratch)
09:22     tree      top    own grid check on the release layouts              1.356% VDD and 1.655% VSS at peak, 2.28%
                           with the checkerboard hook of 0a4bc6f              and 2.71% for the port at 1.25 x peak
09:36     tree      top    the deck's M8, V8 and M9 rules alone, on the        no marker
                           rebuilt top's GDS (scratch)
09:40     415503b   rtl    ``make counter-proof``                             saturation and the counter's other rules
                                                                              proved from any count; the proof fails on
                                                                              a copy that wraps
09:54     0a4bc6f   both   ``make signoff``, build from a clean clone         942 s; DEFs 10fefcb7 (slice), cbd9d301
                                                                              (top, M9 only unlike da2200e1)
09:58     772b31d   top    ``make views`` with the first shift models         FAIL: scan_in* 57 of 58 with arcs in each
                                                                              shift model, since scan_in[54] feeds the
                                                                              top's apb_clk chain; the check now takes
                                                                              the chains' clocks
10:03     772b31d   top    ``make views`` in the working tree                 func models at every corner within 1.0
                                                                              ps of flat, shift models within 1.2 ps
                                                                              (``release_1_1/views.txt``)
10:17     0a4bc6f   slice  ``make signoff``, sign-off of the slice            SIGNOFF PASS, 27 passed, figures equal to
                                                                              release 1.0's (``signoff/mcp_slice_1_1.txt``)
11:31     0a4bc6f   top    ``make signoff``, sign-off of the top              SIGNOFF OPEN, 27 passed, setup +14.4 ps,
                                                                              hold +3.8 ps, ir open (``tool:``), 7.56%
                                                                              and 6.03% at the slice nodes
                                                                              (``signoff/mcp_top_1_1.txt``)
11:33     0a4bc6f   both   ``make signoff``, project checks                   all pass; own grid check 1.356% VDD and
                                                                              1.655% VSS; exit 0 (``release_1_1.rst``)
12:08     7397ff7   top    ``make views`` after the views rules' refactor     views byte for byte the same, check
                                                                              figures the same
11:57     75a8d2a   both   ``.ci/run``                                        16 passed, 0 failed, about 19 minutes;
                                                                              DEFs equal the release 1.1 build's
12:31     441b596   both   ``.ci/run``                                        16 passed, 0 failed, about 20 minutes;
                                                                              DEFs equal the release 1.1 build's
14:39     a2f5445   both   mutants, ``--seed 2027`` (another draw)            slice 29/30 and 19/20 (survivors 23, 93),
                                                                              top 27/30 and 20/20 (11, 30, 31); tests
                                                                              added in 9ada640
14:47     432abb4   slice  build with the first spares (sites from the        setup +6.9 ps, hold +4.1 ps, 37,893 cells;
                           release 1.1 placement)                             mean insertion 394.9 ps (1.1: 362.6 ps)
14:55     432abb4   top    build on that slice                                flow setup +3.5 ps, hold +5.9 ps, 33,532
                                                                              cells
15:05     432abb4   slice  scratch: spare flip-flops' clocks tied             insertion after the tree 433.2 ps, against
                                                                              422.5 ps on the tree
15:13     e792500   top    scratch: the V6 bar grid on that slice             flow outbound -17.7 ps (not real, see
                                                                              ``release_1_2.rst``), spine +7.8 ps
15:27     432abb4   top    rebuild with the release 1.1 grid                  as at 14:55
15:36     432abb4   top    sites from the top's own global placement          flow outbound -16.1 ps, spine +5.1 ps
15:40     432abb4   slice  scratch: tree builder runs, clusters 20, 22,       insertion 403.2, 401.2 ps; spares PLACED:
                           spares PLACED, spares removed                      305 buffers; spares removed: 358
15:44     432abb4   slice  ``make signoff`` checks on the first spare slice   SIGNOFF PASS, 29 passed, no entry for the
                           (scratch folder)                                   spares
15:47     6ad09c2   slice  build with clusters of 20 and sites in the flow    setup +6.0 ps, hold +4.1 ps, 38,069 cells,
                                                                              63.6%, insertion 365.5 ps; DEF 8c088d16
16:04     e792500   top    build with the V6 bar grid                         sign-off slack FAIL: setup -6.3 ps (south
                                                                              bank read path), hold -6.6 ps at TT;
                                                                              flat: two spine pins 2.5 ps over budget
16:16     f972e99   top    ECO with the setup pass and the typical corner     sign-off slack FAIL: setup -6.4 ps
16:26     f972e99   top    ECO setup margin 12 ps                             sign-off slack FAIL: setup -6.8 ps
16:34     f972e99   top    ECO sizing in three passes                         sign-off slack FAIL: setup -4.7 ps
16:45     f972e99   top    ECO sizing to 25 ps                                sign-off slack PASS: setup +13.0 ps, hold
                                                                              +4.3 ps; flat FAIL: port skew 83.9 ps
                                                                              (slow), 79.2 ps (fast), limit 75
16:58     f972e99   top    scratch: one clock cell for all slices             sign-off setup -21.6 ps, port skew
                                                                              101.1 ps
17:14     f972e99   top    scratch: slice clock cells chosen without the      the same cells as at 16:45
                           outbound ports, or earliest within the margins
17:19     e792500   top    rebuild in the working tree                        DEF bf0e4021, as at 16:45
17:26     e792500   both   ``make signoff``, build from a clean clone         739 s; DEFs 8c088d16 (slice), bf0e4021 (top)
17:42     e792500   slice  ``make signoff``, sign-off of the slice            SIGNOFF PASS, 27 passed, setup +3.3 ps,
                                                                              hold +3.7 ps (``signoff/mcp_slice_1_2_e792500.txt``)
17:48     e792500   top    ``make signoff``, flat timing and port clock       FAIL: port registers' skew 83.9 ps (slow),
                                                                              79.2 ps (fast), limit 75
18:07     e792500   slice  ``signoff run --seed 2027`` and ``--release``,     both SIGNOFF FAIL on record alone (release
                           working tree                                       1.1's figures in signoff.csv), 28 passed
19:00     e792500   top    ``make signoff``, sign-off of the top              SIGNOFF OPEN, 27 passed, setup +13.0 ps,
                                                                              hold +4.3 ps, ir open (``tool:``)
                                                                              (``signoff/mcp_top_1_2_e792500.txt``)
19:02     e792500   both   ``make signoff``, own drop check and summary       top 1.419% VDD, 1.409% VSS; exit 1 on the
                                                                              two skew steps (``release_1_2.rst``)
19:14     e792500   top    ``--seed 2027`` and ``--release`` whole runs       stopped before their end (landing)
19:20     e792500   top    ``--seed 2027 --only mutants``, clean clone        30/30 and 20/20
19:58     2a262ff   both   ``.ci/run``                                        16 passed, 1 failed: top_flat on the port
                                                                              skew; the step now takes listed misses
20:04     9b0d145   both   ``.ci/run``                                        17 passed, 0 failed, about 22 minutes;
                                                                              DEFs equal the release 1.2 build's
20:40     e792500   top    scratch: timing session on the ECO database,       slice 0 at its earliest listed cell;
                           each slice's clock cells and tree branch           slice 4 held by typical hold on 16 north-
                                                                              bank read-data ends; far slices reached
                                                                              through tree wires of 40 to 174 um
20:47     e792500   slice  ``signoff run --release``, working tree            SIGNOFF PASS, 29 passed
                                                                              (``signoff/mcp_slice_1_2_release.txt``)
20:52     e792500   top    scratch: capture registers' leaf buffers made      capture spread unchanged (smaller leaves
                           smaller; slices' own branch buffers larger         speed their parent); slices 0 and 1 48 ps
                                                                              earlier at slow and 10 ps at fast, slices
                                                                              4 and 5 not earlier at fast
20:58     e792500   top    scratch: one buffer ahead of the capture           capture registers +19.6 ps (slow),
                           registers' part of the tree, timing session        +10.7 ps (fast)
21:00     d152577   top    scratch ECO: capture buffer, slice clock choice    skew 64.0 / 76.3 ps: slices 3 and 5 kept
                           judging spine setup                                their BUFx2 for spine setup
21:05     d152577   top    scratch ECO: spine setup left to the sizing        skew 64.1 / 70.0 ps, flat timing passes
21:16     d152577   top    rebuild in the working tree                        DEF 8ed5d446; top-flat and top-port-clock
                                                                              pass; sign-off slack 42/42, setup
                                                                              +13.5 ps, hold +1.5 ps (in_payload[143])
21:35     d152577   both   ``make signoff``, clean clone, with the top's      stopped at 21:55 for the hold fix below
                           ``--release`` and ``--seed 2027`` runs
21:56     f9f3815   top    scratch ECO: hold margin 8 ps                      fast hold +5.0 ps in the flow: the kept
                                                                              inbound chains take no repair
22:02     f9f3815   top    scratch ECO: kept inbound chains released for      fast hold +7.3 ps in the flow, skew 64.1 /
                           the ends under the margin                          69.8 ps
22:05     f9f3815   top    rebuild in the working tree                        DEF b222c298; top-flat and top-port-clock
                                                                              pass; sign-off slack 42/42, setup
                                                                              +13.5 ps, hold +4.5 ps
22:09     f9f3815   both   ``make signoff``, clean clone                      every project check passed, slice SIGNOFF
                                                                              PASS; the top's run stopped by the kernel
                                                                              for memory, no verdict (23:08)
22:09     f9f3815   slice  ``signoff run --seed 2027``, working tree          SIGNOFF PASS, 29 passed, mutants 30/30 and
                                                                              20/20, drc on 91 other windows
                                                                              (``signoff/mcp_slice_1_2_seed.txt``)
22:09     f9f3815   top    ``signoff run --seed 2027``, working tree          stopped by the kernel for memory (22:21)
22:09     f9f3815   top    ``signoff run --release``, working tree            SIGNOFF FAIL on ir alone (``tool:`` row),
                                                                              29 passed, 02:06
                                                                              (``signoff/mcp_top_1_2_release.txt``)
23:17     f9f3815   both   ``make signoff``, new clean clone                  exit 0: slice SIGNOFF PASS, top SIGNOFF
                                                                              OPEN (27 passed, ir ``tool:``), every
                                                                              project check passed (01:18)
                                                                              (``release_1_2.rst``)
23:27     f9f3815   top    ``signoff run --seed 2027``, working tree          stopped at 23:44 to leave the memory to
                                                                              ``make signoff``
00:33     f9f3815   top    ``--seed 2027 --only drc``, working tree           stopped at 00:48 to leave the cores to the
                                                                              release runs
01:20     f9f3815   both   ``.ci/run``                                        17 passed, 0 failed, about 22 minutes;
                                                                              DEFs equal the release 1.2 build's
02:30     f9f3815   top    ``signoff run --seed 2027``, working tree, alone   SIGNOFF OPEN, 29 passed, ir ``tool:``
                                                                              alone open; mutants 30/30 and 20/20, drc
                                                                              on 696 other windows (04:27)
                                                                              (``signoff/mcp_top_1_2_seed.txt``)
04:39     a1ee9a1   both   ``.ci/run``, clean clone                           17 passed, 0 failed, about 22 minutes;
                                                                              DEFs equal the release 1.2 build's
13:17     800330b   both   ``make signoff``, clean clone                      exit 0: slice SIGNOFF PASS, top SIGNOFF
                                                                              OPEN (27 passed, ir ``tool:``), every
                                                                              project check passed; DEFs equal the
                                                                              release 1.2 build's
                                                                              (``rebuild_800330b.rst``)
13:47     f0778ae   both   ``.ci/run``, clean clone                           18 passed, 0 failed, about 17 minutes;
                                                                              DEFs equal the release 1.2 build's
13:59     f9f3815   both   ``make slice-final slice-views top-final``, clean  DEFs and netlists equal those of
                           clone                                              800330b, the GDS but for header dates
                                                                              (``rebuild_800330b.rst``, section 5)
14:16     66fc58d   both   ``.ci/run``, clean clone                           18 passed, 0 failed, about 16 minutes;
                                                                              DEFs equal the release 1.2 build's
14:33     bcdac74   both   ``.ci/run``, clean clone                           18 passed, 0 failed, about 16 minutes;
                                                                              DEFs equal the release 1.2 build's
========  ========  =====  =================================================  ==========================================

The layouts of the runs from 16:40 on, and the changes between them, are
recorded in ``closure.rst``. The rows from 14:39 to 04:39 were made for
release 1.2 (``release_1_2.rst``): those to 23:27 on 2026-12-26 and those from
00:33 on 2026-12-27. Of them, the rows from 20:40 to 22:05 close its port
registers' clock skew, and their layouts are described in
``release_1_2.rst``, section 5. The rows from 13:17 on were made later on
2026-12-27 for the rebuild at 800330b (``rebuild_800330b.rst``). A run of the
working tree is named by the first commit that holds its files, or by the
next commit where the tree was between two. Scratch runs used copies of the
tree with the change named, which no commit holds.
