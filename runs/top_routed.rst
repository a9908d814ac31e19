.. ----------------------------------------------------------------------------
.. top_routed.rst  Routed top runs, top sign-off and timing closure
.. ----------------------------------------------------------------------------

===========================
Routed Top and Top Sign-off
===========================

1. Runs
=======

The top was routed with ``make top-final``, which builds the clock tree
against the slices' insertion delay, routes, writes the final views and
runs the flat timing of both levels (``make top-flat``). Its work logs are in
``build/mcp_top_work`` and ``build/top_closure``. Two whole sign-off runs
judged its layout and timing (``build/signoff_top/first`` and ``second``),
and two timing runs judged the closure layouts (``closure_1`` and
``closure_2``). The routed runs are listed below with the flow's figures of
the final stage and the flat timing's worst setup in functional mode at the
slow corner, all in ps.

=====  ===========  ==================  ===================  =======  ========  ======  ==================
Ended  Commit       Slice views         Setup WNS / TNS      Hold     Overflow  Cells   Flat setup WNS
=====  ===========  ==================  ===================  =======  ========  ======  ==================
10:44  11a0ae7      placed slice        -83.9 / -28,276.9    -29.9    18        37,492
10:53  6f4f0c4      provisional         +13.1                +3.4
10:57  b2273ca      routed, 0de830a     -113.0 / -17,428.7   -20.5    24        34,619
11:11  e738d8c      routed, 0de830a     -3.5 / -46.8         +9.3     18        30,865
11:43  b08c99b      routed, 0de830a     -3.5 / -6.5          +2.0     18        31,028  no summary
11:51  90b178b      routed, 0de830a                                                     -39.4 / -7,064.1
11:58  2dbf015      routed, 11:52       -19.9 / -4,739.3     -14.8    28        32,411  -0.3 / -0.3
12:14  0a4782b      routed, 11:52       -15.6 / -519.7       +0.7     29        31,775  -40.8 / -15,018.8
12:18  f1aafd5      routed, 11:52       -14.4 / -2,517.3     +5.4     29        31,844  -12.2 / -1,970.6
12:23  76fc3cd      a (1f8bc4f)         -17.8 / -351.2       +10.5    13        30,389  -21.7 / -4,128.2
13:13  36e2d92      a (1f8bc4f)         -65.3 / -43,129.4    +8.7     25        32,586  -39.4 / -10,441.0
13:23  82c5423      b                   -22.6 / -11,205.2    +7.3     23        29,764  -14.1 / -189.0
13:48  93421df      c (36e2d92)         -18.1 / -9,637.5     +2.7     28        30,979  -19.5 / -792.4
=====  ===========  ==================  ===================  =======  ========  ======  ==================

The run of 10:53 is known from the message of commit 6f4f0c4 alone. The run of
12:09 (commit f07741f) stopped after the clock tree without a stage summary,
and the rerun of 11:16 repeated the figures of 11:11. The flat timing wrote no
summary at 11:39 and in the run of 11:43, and ran through at 11:51 on the
layout of 11:43. The first run used the
placed slice's abstract, the runs of 10:57 to 11:51 the routed slice of
0de830a, those of 11:58 to 12:18 a routed slice written at 11:52, and views a
the routed slice of 1f8bc4f.

2. First routed runs
====================

The first back end (10:44) missed setup by 83.9 ps and hold by 29.9 ps. In an
earlier run the layout tool's crosstalk cures had added 11,192 buffers on the
spine and blocked routing in the east strip, so commit a139e5d turns them
off. Commit 6f4f0c4 keeps the top's clock nets on M5 to M7 and the outbound
nets free of repair buffers, after which the slice branches no longer lost up
to 125 ps at the crowded slice edge. The run of 10:57 built the tree with a
double-spacing rule on its own layers, which split the north and south bank
registers by 65 ps and left -113 ps at the inbound port. Commit 9e9ee10
builds the tree without that rule, and the registers of both halves land
within 10 ps. Commit e738d8c repairs the routed top once more on extracted
wires, which took setup from -5.9 to -3.5 ps and hold from 4.5 to 9.3 ps.

Sign-off first judged that layout (``signoff/mcp_top_first.txt``). Setup was
+16.9 ps at the slow corner and hold +2.3 ps at the fast corner, with no
routing violation and 30,865 cells. It failed only because power and IR drop
could not run, the testbench's activity run failing to compile as in the
slice's first sign-off.

The flow's stage report then found 2,368 ``HB1xp67`` and ``HB2xp67`` cells in
the routed top, from the repair on the routed wires. Commit b08c99b bars them
in the top's routing step, which gave -3.5 ps of setup and +2.0 ps of hold
with none. On the slice views written at 11:52 the outbound hold fell to
-14.8 ps at the fast corner (11:58). Commit f1aafd5 clocks each slice
one buffer later than the tree builds it, since the outbound nets take no
repair cells, and hold came to +5.4 ps with the outbound setup at -14.4 ps.
The flat timing of 12:23 gave spine arrivals of up to 398 ps at the slice
pins, so commit 6f1da86 moved the slice's budgets to 400 ps on the spine,
370 ps on the configuration inputs and 420 ps on the outbound link.

3. Sign-off second
==================

Sign-off second judged the layout of 76fc3cd and failed setup at the inbound
ports and hold in shift mode at ``scan_in`` (``signoff/mcp_top_second.txt``)::

    fail setup/func/SS: -0.015104 ns (at least 0), in_payload[351] to
    u_ingress.port_payload[351]$_DFF_P_/D; 206 of 12045 endpoints miss, by 0.7438 ns in all
    fail hold/shift/FF: -0.031038 ns (at least 0), scan_in[56] to
    u_spine.u_south.ev_crc_mismatch[1]$_SDFF_PP0_/SI; 8 of 12043 endpoints miss, by 0.07754 ns in all

The inbound path carries five hold buffers between the port buffer and the
port register, about 40 ps each::

    1.1059 v in_payload[351] (in)
    1.1445 v input403/Y (BUFx2_ASAP7_75t_R)
    1.1895 v hold16773/Y (BUFx4_ASAP7_75t_R)
    ...
    1.3524 v hold16777/Y (BUFx4_ASAP7_75t_R)

The hold repairs after the tree had padded each inbound port 15 to 20 ps past
its margin, one buffer more than the 256 ps input budget leaves at the slow
corner. Commit 82c5423 trims the inbound hold chains back to 9 ps of hold at
the fast corner after the tree and keeps them from the later repairs.

The shift hold misses at ``scan_in[56]`` were -25.9, -28.4 and -31.0 ps at SS,
TT and FF. The functional constraints gave ``scan_in`` a hold false path, and
the flow repairs hold in functional mode, so the first flip-flop of each top
chain was never repaired. Commit f76912d gives ``scan_in`` the -min 0 input
delay of shift mode in functional mode as well, in place of the false path.

Sign-off second also failed the IR drop, 3.46% on VDD and 3.30% on VSS against
1.8%, with the slices' power taken only from their Liberty views, so the
figure is an estimate (``ir/first_ir.rst``).

4. Closure runs
===============

Two timing runs (``--only`` the timing groups) judged the top built with both
fixes. ``closure_1`` judged a build on slice views a (``build/top_closure/a``,
13:13), whose clock tree reported::

    [INFO FLW-0982] top clock tree: inbound hold buffers 1 trimmed, 321 made smaller,
    2613 kept; inbound setup 32.6 ps slow, hold 9.4 ps fast

The inbound ports and the shift hold passed, with the worst shift hold at
+9.3 ps at the fast corner on an APB input. Setup failed by 7.9 ps at nine
slice pins (``signoff/mcp_top_closure_1.txt``)::

    fail setup/func/SS: -0.007923 ns (at least 0), u_spine.u_south.spine_payload[299]$_DFF_P_/QN
    to u_slice0/spine_payload[299]; 9 of 12045 endpoints miss, by 0.0291 ns in all

Views a still hold the slice built against the 380 ps spine budget. On slice
views b, from a slice built against 400 ps, ``closure_2`` passed all eight
timing groups with +30.0 ps of setup at an inbound port and +6.7 ps of hold
at the fast corner (``signoff/mcp_top_closure_2.txt``)::

    PASS  slack        42 of 42 items passed, 294 s
    SIGNOFF PARTIAL mcp_top (not signed off): 8 passed; not run: lock, design, ...

5. Before and after
===================

The sign-off figures before and after the two fixes are listed below, in ps.

==============================  =================  ===================  ==============
Figure                          Second (76fc3cd)   closure_1 (views a)  closure_2 (b)
==============================  =================  ===================  ==============
worst setup, SS                 -15.1, inbound     -7.9, slice pin      +30.0, inbound
setup TNS, SS                   -743.8             -29.1                0
inbound setup, SS               -15.1 (206 ends)   passing              +30.0
shift hold at scan_in[56]       -25.9 / -28.4      passing              passing
                                / -31.0
worst hold, FF                  -31.0 (shift)      +9.3                 +6.7
verdict                         FAIL               FAIL (slack)         PARTIAL, all
                                                                        timing pass
==============================  =================  ===================  ==============

6. Not checked
==============

- The closure runs judged timing only. Placement, routing, the grid, power
  and IR drop were last judged at the top in sign-off second, and no top run
  has included lock, design, bench, equivalence, gate-level simulation,
  structure, crossings, DRC or LVS.
- The layout of closure_2 was judged on slice views b, whose slice kept no
  stage summary. The slice of 36e2d92 (views c) and the top of 13:48 built on
  it have not been signed off. That top's picture is ``mcp_top_final.png``.
- The flow's own stage report and flat timing of the closure_2 layout read
  -22.6 ps and -14.1 ps at the slow corner, worst on the outbound ports, where
  sign-off reads +61.5 ps of output setup. The difference has not been
  explained.
- Power and IR drop at the top did not run in sign-off first, and the top's
  figure of sign-off second leaves the slices' own power out.
