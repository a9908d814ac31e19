.. ----------------------------------------------------------------------------
.. slice_routed.rst  Routed slice runs and the slice sign-off runs
.. ----------------------------------------------------------------------------

===============================
Routed Slice and Slice Sign-off
===============================

1. Runs
=======

The slice was first routed at commit 0de830a and then rebuilt with
``make slice-final`` after each back-end change. Three sign-off runs judged
its layout and timing (``--only`` the layout and timing groups):
``build/signoff_slice/first``, ``second`` and ``third``. Their excerpts are in
``signoff/mcp_slice_first.txt``, ``mcp_slice_second.txt`` and
``mcp_slice_third.txt``. The first two judged the slice RTL before the timing
fixes of ``slice_rtl_timing.rst``, and the third the fixed RTL. The runs in
order are listed below.

=====  ================  ==========================================================
Ended  Commit            Run
=====  ================  ==========================================================
10:28  d50f4c2           route trial, stacked macros abutted and then 0.48 um apart
11:00  0de830a           first routed slice
11:18  0de830a           sign-off first
11:35  cd6b7b8           routed slice with the barred cells kept out of routing
12:10  5fdd000           route trial, macro gap of one and of two M4 pitches
12:10  1f8bc4f           routed slice with harder hold repair before routing
12:38  1f8bc4f/cc8cc09   sign-off second
13:14  36e2d92           routed slice, fixed RTL, scan enable repaired, budgets moved
13:36  36e2d92/93421df   sign-off third
=====  ================  ==========================================================

2. Findings and fixes
=====================

2.1 Macro gap
-------------

With the two macros of a stacked column abutted, the router left two M4
spacing violations at the header macros, and none with a 0.48 um gap (commit
d50f4c2). One M4 pitch then left four violations, and two pitches (0.096 um)
none, which keeps M4 0.072 um from both macros (commit 5fdd000). Every routed
slice since has had no router violation.

2.2 First sign-off
------------------

The flow gave the first routed slice +5.6 ps of setup and +3.7 ps of hold at
both corners. Sign-off first measured +10.6 ps at the slow corner and +1.2 ps
of hold at the fast corner, with no routing violation. Its FAIL came from
pending rows under which nothing failed::

    fail pending/*: nothing fails under the pending row mcp_slice:slack: remove the row

Commit 6c3e31e keeps on the pending list only what waits for a whole sign-off
run. Power and IR drop did not run, because the testbench's activity run did
not compile::

    error run: make exited with 2: Vbench___024root__0_long0.cpp:7:6: error: declaration
    of 'void Vbench___024root::__VnoInFunc_mcp_tb__DOT__describe_TOP(...)' outside of class
    is not definition [-fpermissive]

2.3 Barred cells
----------------

The flow's stage report found 1,302 ``HB1xp67`` and ``HB2xp67`` cells in the
routed slice, put there by the repair on the routed wires, which uses the
cells that the stock routing step leaves unbarred. Sign-off first raised
nothing about them. Commit cd6b7b8
bars the cells in the routing step too and stops a stage report on any barred
cell. The slice kept +5.0 ps of setup and +3.7 ps of hold with none.

2.4 Scan enable slew
--------------------

Commit 1f8bc4f repaired hold harder and setup less before routing, which
raised hold at the spine inputs from +0.9 to +12.1 ps at the fast corner with
+2.5 ps of setup. Sign-off second found the scan enable too slow on 26 pins at
the slow corner::

    fail slew/func/SS: 26 pins over; worst u_buffer.u_group[0].u_clock_gate.u_icg/SE 0.373 ns
    (at most 0.32), u_buffer.entry_payload[497]$_DFF_P_/SE 0.3676 ns (at most 0.32)

The layout tool's timer takes a net under case analysis as settled, and
``scan_en`` is held at 0 in functional mode. It gave these pins 61 to 66 ps of
slew, so no repair touched the net. Commit 36e2d92 repairs the scan enable's
tree with the enable free, after the clock tree and again on the global
routes, reports slew, load and fanout with it free, and asks 10 ps of hold
throughout. Sign-off second also failed the IR drop, 4.46% on VDD and 4.19% on
VSS against 0.6%, which ``ir/first_ir.rst`` covers.

2.5 Hold on the spine inputs
----------------------------

The slice of 36e2d92 carries the fixed RTL and the port budgets of commit
6f1da86 (spine inputs 400 ps). The flow gave +1.1 ps of setup and +1.8 ps of
hold, with 37,743 cells and no router or antenna violation. Sign-off third
passed the slew check (worst pin 0.217 ns) and setup (+6.3 ps), and failed
hold at all three corners on ``spine_valid`` into the table address
flip-flops::

    fail hold/func/FF: -0.002157 ns (at least 0), spine_valid to
    u_lookup.u_table.macro_address[2]$_DFF_P_/D; 2 of 20950 endpoints miss, by 0.002563 ns in all

The path runs through the port buffer and two gates, 40 ps in all. The input delay
of 0 rides on a clock arrival of 215.4 ps at the fast corner, while the
capture flip-flop's clock arrives at 241.6 ps::

    0.2154 ^ u_buffer.occupancy[712]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    0.2552 v u_lookup.u_table.macro_address[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    0.2416 ^ u_lookup.u_table.macro_address[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -0.0022   slack (VIOLATED)

The flow read +1.8 ps on its own extraction, so its 10 ps hold margin had not
been reached on these endpoints. No fix has been committed yet.

Sign-off third could not read the SRAM simulation models, which now refer to
the testbench (``mcp_tb``) for their planted faults, so the macros check
ended in error and power and IR drop did not run::

    error model/fakeram_256x64: the model cannot be read: %Error:
    tb/models/fakeram_256x64.sv:77:31: Can't find definition of scope/variable: 'mcp_tb'

3. Before and after
===================

The figures of each routed slice and sign-off run are listed below. Setup is
at the slow corner and hold at the fast corner, in ps. The worst slew is
sign-off's, at the slow corner, and lies on a scan enable pin in the first two
runs.

=================  =======  =======  ======  ===============  ====  ===================
Run                Setup    Hold     Cells   Worst slew       DRC   Verdict
=================  =======  =======  ======  ===============  ====  ===================
0de830a, flow      +5.6     +3.7                              0
sign-off first     +10.6    +1.2     37,948  0.275 ns         0     FAIL, pending rows
cd6b7b8, flow      +5.0     +3.7
1f8bc4f, flow      +2.5     +12.1    38,929                   0
sign-off second    +3.5     +10.8    38,929  0.373 ns         0     FAIL, slew and IR
36e2d92, flow      +1.1     +1.8     37,743                   0
sign-off third     +6.3     -2.2     37,743  0.217 ns         0     FAIL, hold; errors
=================  =======  =======  ======  ===============  ====  ===================

4. Not checked
==============

- Power and IR drop were judged only in sign-off second. In the first the
  activity run did not compile, and in the third the SRAM models could not be
  read.
- No slice sign-off run has included the groups lock, design, bench,
  equivalence, gate-level simulation, structure, crossings, DRC or LVS.
- The slice built at 13:04 for slice views b kept no stage summary, so its
  figures are not known.
- The global-route overflow of 727 for 36e2d92 comes from a rerun of the same
  back end that ended at 13:32 and reproduced the routed figures of 13:14.
