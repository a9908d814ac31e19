.. ----------------------------------------------------------------------------
.. top_grid.rst  Static drop of the top's whole grid
.. ----------------------------------------------------------------------------

===============================
Static Drop of the Top's Grid
===============================

1. Check
========

Sign-off's ir check of the top loads each slice's whole current at one node
near the slice's centre and stays open as a ``tool:`` row. The own check that
stands in for it (``make top-ir-upper``, ``scripts/top_ir_grid.py``) solved
only M6 to M9 and put each top cell at the nearest M6 node, so it left out
the drop below M6 in the strips. It now solves the whole grid of each rail,
M1 to M9, as the routed DEF's special nets draw it: the M1 and M2 followpins
with the M1-M2 via rows along them, the M2 to M5 via stacks, the M5, M6, M7,
M8 and M9 straps and every via between them. The inputs are listed below.

=================  ===========================================================
Input              Source
=================  ===========================================================
grid               special nets of ``build/mcp_top/final.def``
sheet resistance   the kit's RC figures per micron at each layer's minimum
                   width (M1 1.268 to M7 0.401 ohm a square); M8 and M9 take
                   M7's figure, as sign-off's solver does
cut resistance     the kit's figure per cut (V1 to V3 17.2, V4 and V5 11.8,
                   V6 and V7 8.2, V8 6.3 ohm), with each bar cut counted as
                   the cuts of its class in the technology LEF
top cells          sign-off's workload power (``power/instances.tsv``), each
                   cell at the centre of its own followpin
slices             100.1 mW each (the slice's sign-off report), spread evenly
                   over its 693 landings on each net
feed points        ``power.sources`` of ``signoff/mcp_top.toml`` (720 on VDD,
                   576 on VSS), ideal
limits             1.8% at peak (``ir_drop_pct``), and 3% for the port at
                   1.25 times peak with the slice's own sign-off drop added
layout             the DEF and slice abstract must be those that the top's
                   sign-off run read (SHA-256 in its ``report.json``)
=================  ===========================================================

The two M5-M6 cuts of each ``via5_6_120_288_1_2_58_322`` are 24 x 288 nm bars,
which the technology LEF counts as eight cuts each, so the via is 0.74 ohm
and not 5.9 ohm. The first runs of the check counted them as single cuts and
read 1.732% on VDD and 1.994% on VSS.

2. Results
==========

The check was run on the top of DEF hash 3fc27984bf4badb7 (the layouts of
025ad63) with the sign-off runs of both levels on it::

    pass VDD: 1.624% (10.23 mV) at peak, limit 1.8%; 2.030% at 1.25 x peak; at M1 (78.192, 249.210),
      rebuffer6513; with the slice's 0.472% the port reads 2.62% at 1.25 x peak, limit 3.0%
    FAIL VSS: 1.928% (12.15 mV) at peak, limit 1.8%; 2.410% at 1.25 x peak; at M1 (433.512, 546.480),
      output3476; with the slice's 0.514% the port reads 3.05% at 1.25 x peak, limit 3.0%
    FAIL top grid drop over its limit on VSS

The figures are listed below with those of the other top checks on the same
layout.

==============================================  ==========  ==========  =====
Check                                           VDD         VSS         Limit
==============================================  ==========  ==========  =====
sign-off ir, whole slice at one node            10.07%      4.41%       1.8%
own check, M6 to M9 only (before)               1.126%      1.573%      1.8%
map at activity 0.5 (``make top-ir``)           1.60%       1.57%       1.8%
own check, M1 to M9                             1.624%      1.928%      1.8%
own check, M1 to M9, at 1.25 x peak             2.030%      2.410%      2.25%
port at 1.25 x peak, slice's drop added         2.62%       3.05%       3%
==============================================  ==========  ==========  =====

VDD peaks at a repeater in the west strip, 5 um from the worst cell of the
map at activity 0.5 (77.4, 244.9 um). VSS peaks in the east strip at an
output buffer, the same cell as in that map. The worst drop on each layer at
peak is listed below, which shows where the drop is taken.

=====  ====  ====  ====  ====  ====  ====  ====  ====  ====
Net    M1    M2    M3    M4    M5    M6    M7    M8    M9
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====
VDD    10.2  10.2  9.7   9.3   9.1   8.4   7.1   6.9   3.8
VSS    12.2  12.1  11.9  11.8  11.7  11.4  11.2  11.1  4.6
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====

On VSS the worst M8 node reads 11.1 mV against 4.6 mV on M9, because M8
carries the current of the east strip and of the slices' east ends about
65 um from the nearest VSS column. The maps are ``top_grid/mcp_top_grid_{VDD,VSS}_x{1.00,1.25}.png``, drawn by
the check itself (``--maps``) on one colour scale up to 14.2 mV, the top's
share at 1.25 times peak.

3. VSS bump columns
===================

VDD has a bump column 18 um inside each edge, and the outer VSS columns lie
68 um inside both edges. The worst drop in each region at peak is listed
below. The cost on VSS lies in the east strip and over the slices' east ends.

=================================  ===============  ===============
Region                             VDD (mV)         VSS (mV)
=================================  ===============  ===============
west strip (top logic)             10.23            10.61
slice landings                     7.10             11.11 (x 429.9)
east strip (outbound buffers)      3.17             12.15
=================================  ===============  ===============

Four what-if runs in scratch configurations moved the VSS feed points. None
of them changes the design. They feed every VSS M8 strap under each column,
as an M9 strap without resistance would, so they read lower than the check,
and only their differences count.

==========================================  ===========  ===========  ===========
VSS columns (x of their centres, um)        West strip   Slices       East strip
==========================================  ===========  ===========  ===========
68, 168, 268, 368 (as built)                7.56         8.31         9.42
68, 168, 268, 418                           7.56         11.08        1.54
18, 168, 268, 418                           15.17        11.08        1.54
68, 168, 268, 368, 418                      7.56         4.80         1.54
==========================================  ===========  ===========  ===========

Moving a column to an edge only moves the drop: without the column at 368 um
the slices between 268 and 418 um reach 11.08 mV, and without the one at
68 um the west strip's hot spots near x = 80 um reach 15.17 mV. A column near
the east edge in addition to those built takes the east strip from 9.42 to
1.54 mV and leaves the west strip as the worst region. With the real M9 that
puts VSS near its west strip figure of 10.61 mV (1.68%, port 2.75% at 1.25
times peak), so the missing east column costs about 1.5 mV at peak, 0.25
points of the 1.8%, and that is what takes VSS over both limits. The margin
at 1.25 times peak is therefore not held on VSS by this check: 2.410% against
the top's 2.25%, and 3.05% against 3% for the port.

4. Cross-check with OpenROAD's solver
=====================================

OpenROAD's ``analyze_power_grid`` was run on sign-off's database of the same
top with the same sheet and cut resistances, the same cell powers and feed
points of 2 um, and the slices at no power, since it puts a block's whole
current on one node. The check was run with the slices at no power too. The
worst cell is the same in both.

=====  ==========================  ===============  ===============
Net    Worst cell                  OpenROAD (mV)    This check (mV)
=====  ==========================  ===============  ===============
VDD    rebuffer6513 (78.2, 249.2)  8.25             8.94
VSS    rebuffer7230 (85.8, 542.2)  8.22             8.93
=====  ==========================  ===============  ===============

Over the 30,700 cells found in both, this check reads 9% to 12% more at every
level of drop, and 11% more with M8, M9 and V8 set to almost no resistance in
both (4.17 against 3.76 mV), so the difference lies below M8. Its cause was
not found. Taken at face value it would put VSS at about 1.75% at peak and
the port at about 2.83% at 1.25 times peak, which is inside the limits by
less than the difference itself.

5. Failures on bad inputs
=========================

Each bad input below was run once and ended with a ``FAIL`` line and exit
status 1.

=================================================  ============================================================
Input                                              Result
=================================================  ============================================================
sources without the VDD column at 118 um           FAIL VDD: 3.234% (20.37 mV) at peak at M1 (86.076, 541.350),
                                                   rebuffer8302; port 4.63% at 1.25 x peak
``--top-power`` naming a missing file              FAIL top power unreadable: [Errno 2] No such file or directory
one row of the power report with ``n/a``           FAIL unparsed row of instances_garbled.tsv
``--iterations 200``                               FAIL VDD: the solver did not converge in 200 iterations
                                                   (residual 1.10e-01 of the load, 1e-10 asked)
what-if feed point on no strap of VSS              FAIL VSS: 1 feed points on no strap of the net, M8 (425.025,
                                                   2.962) first
a newer top DEF than the sign-off run's            FAIL /work/main/build/mcp_top/final.def (1aaf0c20467f508c) is
                                                   not what the top's sign-off run read (3fc27984bf4badb7)
=================================================  ============================================================

6. Run
======

The check ran with NumPy alone (Jacobi-preconditioned conjugate gradients on
the free nodes, stopped at a residual of 1e-10 of the load, with the true
residual checked afterwards) on one thread. It was run as the make rule
writes it, with ``--def`` on the snapshot of that layout because the build
folder already held a newer top, and twice: both runs gave the same figures
and the same four maps, byte for byte.

=====  ==========  ==========  ==========  ============
Net    Nodes       Resistors   Iterations  Solve (s)
=====  ==========  ==========  ==========  ============
VDD    448,049     625,126     2,131       46 to 61
VSS    447,257     623,944     2,216       47 to 65
=====  ==========  ==========  ==========  ============

A whole run, both rails with the four maps, took 121 to 136 s and at most
531 MB.

7. Not checked
==============

The slices are not modelled inside, and their current is spread evenly over
the landings, while the slice's own map draws more at its north row. The
slice's own worst drop is added to the top's worst, although the two lie in
different places. The bumps and the package are ideal. Each cell draws its
mean power over the workload window at one point of its rail. The M3 fill
pieces of the via stacks (126,206 shapes) are left out, since they join no
two nodes. The 9% to 12% difference to OpenROAD's solver is open.

8. Checkerboard bump map
========================

Section 3 showed the cost of the VSS columns 68 um inside both edges. The
bumps now form a checkerboard of VDD and VSS, with each column's M9 straps cut
into one segment a bump on its bump's net (Specification, section 13.1). On
the layouts of release 1.1 (0a4bc6f), which differ from those above only in
M9, the M8-M9 vias and the supply pins, the check reads the figures below
(``../release_1_1.rst``, maps in ``release_1_1/``).

=====  ==================  ==================  ======================
Net    Alternating         Checkerboard        Port at 1.25 x peak
       columns (c02a1ff)   (0a4bc6f)           (checkerboard)
=====  ==================  ==================  ======================
VDD    1.560%              1.356%              2.28%
VSS    1.805%              1.655%              2.71%
=====  ==================  ==================  ======================

Both worst nodes now lie at repeaters of the west strip, and the east strip
has bumps of both nets 18 um from the edge.
