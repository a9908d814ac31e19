.. ----------------------------------------------------------------------------
.. second_ir.rst  Second power grid and its static IR drop
.. ----------------------------------------------------------------------------

====================
Second Static IR Run
====================

1. Grid
=======

The first run (``first_ir.rst``) put most of the drop below M6 in both levels:
in the M1 rails and the via stacks that join them to M5, in M5 between the M6
straps, and in the slice's north rows, which lay 10 um beyond the last M6 pair.
The second grid keeps the plan's layers and changes those parts. The grids
before and after are listed below.

=====  =====  ===============================  ===============================================
Level  Layer  Before                           After
=====  =====  ===============================  ===============================================
slice  M2     none                             followpins over the M1 rails
slice  M5     0.12 um every 5.4 um             0.12 um every 2.7 um
slice  M6     0.288 um every 10.8 um from the  0.288 um every 10.8 um, centred on the core
              south edge
top    M2     none                             followpins over the M1 rails
top    M5     0.12 um every 5.4 um             0.12 um every 2.7 um
top    M6     0.288 um every 10.8 um           0.288 um every 5.4 um, in line with the slices'
top    M7     0.544 um every 10.8 um           0.544 um every 10.8 um in the strips, every
                                               5.4 um over the slices
top    M8     1.6 um every 8.0 um              1.6 um every 5.4 um, with its gaps over the M6
                                               pairs
=====  =====  ===============================  ===============================================

M2 followpins double the conductance of the rails. M5 at 2.7 um halves the
length of rail that each via stack serves and doubles the M5 to M6 junctions,
each of which is a two-cut V5 array of about 6 ohm. Centring the M6 pairs
brings the north rows and the top of the table macro to within about 5 um of a
pair. At the top the same lower grid serves its own logic, which sign-off
judges. Over the slices M7 carries almost no signals, so its straps there are
twice as dense and land on each slice M6 strap every 5.4 um. M8 goes from
8.0 to 5.4 um, the M6 pitch, near the 5.2 um that its 1 um spacing rule
allows at 1.6 um.

The slice keeps M6 at 10.8 um. Pairs every 5.4 um cut the slice's drop by a
further 30% in the trials of section 5, and routed clean in run g1 at commit
0c72b30, but the global router's M6 overflow rose from 812 to 2,945 edges.
The clock nets then took detours that spread the tree from 41 to 72 ps after
global routing, hold repair added 2,000 buffers, and three of them on one
outbound path took the top's outbound setup to -105.8 ps. The arithmetic of
the M6 tracks stands in ``flow/scripts/grid.tcl``.

The first top of g1 had 448 router markers, all V6 cut spacing on VDD in the
channel between slices 0 and 1. Where an M8 strap of VSS lay over the end of
a VDD M7 strap, the grid generator added two one-row V6 arrays beside the full
one. With M8 on the M6 pitch and its gaps over the M6 pairs, no M8 strap lies
over those ends, and the top routed with none.

The maps now give M8 and M9 the 0.4 ohm a square that sign-off gives them.
The extraction rules' values that they took before were 16% and 11% lower.

2. Runs
=======

Both levels were built twice at commit 896ef87, in build folders of their
own, with four layout threads. Run h0 has the grid of that commit, run h1 the
grid of this record. Their final summaries are listed below. The layouts are
the slice DEFs with hash b6a430b1a1fe185b (h0) and 606ca25f75f965d8 (h1), and
the top DEFs d1910a6d5cde8308 (h0) and e10f3f6fd81c6f31 (h1).

=====  ===============================  ================  ================
Level  Figure                           h0                h1
=====  ===============================  ================  ================
slice  router violations                0                 0
slice  global route overflow (tracks)   727               1,568
slice  wire length (um)                 691,032           701,620
slice  setup WNS / TNS, slow (ps)       +1.1 / 0          -10.4 / -2,298
slice  hold WNS slow / fast (ps)        +4.2 / +1.8       +7.0 / +0.1
slice  clock latency, slow (ps)         358.2             418.8
slice  cells / buffers                  37,743 / 6,074    37,928 / 6,148
top    router violations                0                 0
top    global route overflow (tracks)   28                27
top    setup WNS / TNS, slow (ps)       -18.1 / -9,638    -41.6 / -23,207
top    hold WNS slow / fast (ps)        +31.6 / +2.7      +21.1 / +4.7
top    cells / buffers                  30,979 / 12,649   32,148 / 15,445
top    flat setup WNS, slow (ps)        -19.5             -64.4
top    flat hold WNS, fast (ps)         +4.2              -18.1
=====  ===============================  ================  ================

Routing stays clean at both levels, and timing does not hold. The slice's
worst paths in h1 are spine inputs, for example::

    Startpoint: spine_payload[80] (input port clocked by core_clk)
    Endpoint: u_buffer.capture_payload[80]$_DFF_P_
                             -10.4   slack (VIOLATED)

The loss comes from the slice's clock tree, which came out 63 ps deeper right
after it was built (443 ps against 380 ps of latency), before any routing.
The spine inputs pay 5% of the latency on both sides of their window, and the
tree's extra depth also lengthens the slice's clock-to-output arcs, from 532.2
to 593.3 ps on the worst outbound path. The top's tree took up 38 ps of that,
and its outbound ports lost the rest in the flow's own report. The flat
timing, which times the slices' own paths, gives the outbound ports +53.6 ps
of setup (+27.7 ps before) and hold misses of up to 18.1 ps at slices 2 to 5.
Its worst setup is at the inbound ports of the ingress in both runs, -64.4 ps
against -19.5 ps.

The trees differ before routing, so the grid acted through the placement and
not through its wires. It changes the routability map that placement works
from, and the tree follows the placement. At commit 0c72b30 the same slice
grid gave a tree 18 ps shallower instead, with setup +0.3 ps against +14.9 ps
and hold at the fast corner +1.6 ps against -17.2 ps. A top built there on
the old slice's views gave -18.4 ps at the outbound ports with its M6 and M8
in one position and -59.9 ps with both moved by 2.7 um, against -17.7 ps with
the old grid, so these ports move by tens of ps with any change of placement.
The development runs of 0c72b30 are listed below.

=====  ===========================================  =========  =========  ========
Run    Grid                                         Slice WNS  Top WNS    Top DRC
=====  ===========================================  =========  =========  ========
b0     0c72b30                                      +14.9      -17.7      0
g1     slice M6 every 5.4 um, first top grid        +1.0       -102.8     448
g1     as above, M8 on the M6 pitch                 +1.0       -105.8     0
m1     old slice views, top M6 and M8 2.7 um lower             -18.4      0
m2     old slice views, top grid of this record                -59.9      0
g2     grid of this record                          +0.3       -77.5      0
=====  ===========================================  =========  =========  ========

3. Drop in the maps
===================

The maps are drawn by ``make slice-ir top-ir`` from ``flow/ir.mk`` on the
layouts of h0 and h1, with the SRAM power of the specification and an activity
of 0.5 (estimate), at 0.63 V. The worst drop over all cell pins is listed
below.

=====  ====  ===========  ==================  ===============  ===============  =====
Level  Net   Load         Power h0 / h1 (mW)  h0               h1               Limit
=====  ====  ===========  ==================  ===============  ===============  =====
slice  VDD   peak         89.6 / 91.6         29.2 mV (4.64%)  6.1 mV (0.96%)   0.6%
slice  VSS   peak         89.6 / 91.6         26.8 mV (4.25%)  8.1 mV (1.28%)   0.6%
slice  VDD   1.25 x peak  112.0 / 114.5       36.5 mV (5.80%)  7.6 mV (1.20%)
slice  VSS   1.25 x peak  112.0 / 114.5       33.5 mV (5.31%)  10.1 mV (1.60%)
top    VDD   peak         594.4 / 608.4       22.8 mV (3.62%)  10.0 mV (1.59%)  1.8%
top    VSS   peak         594.4 / 608.4       22.3 mV (3.54%)  11.0 mV (1.75%)  1.8%
top    VDD   1.25 x peak  742.8 / 760.4       28.4 mV (4.51%)  12.5 mV (1.98%)
top    VSS   1.25 x peak  742.8 / 760.4       27.8 mV (4.42%)  13.7 mV (2.17%)
=====  ====  ===========  ==================  ===============  ===============  =====

The pictures of h1 are in ``second/``, on one colour scale for peak and 1.25
times peak. In the slice the worst VSS drop lies in the pocket of rows beside
the table macro, at the clock root buffer ``clkbuf_0__11277_`` (21.2, 118.3
um), and the worst VDD drop at a leaf buffer in the pin channel at x = 184 um.
At the top the worst VSS drop is now at an outbound port buffer in the east
strip (434.6, 38.3 um), 67 um beyond the last VSS bump column, and the worst
VDD drop in the west strip beside slice 1. The slices' supply pins see 4.8 mV
on VDD and 8.7 mV on VSS, against 7.3 and 11.9 mV before.

4. Sign-off
===========

Sign-off ran with ``--only grid,power,ir`` on the layouts of h0 and h1, each
with the feed points that ``make ir-sources`` read from its own top. The grid
check passed at both levels in both runs. The figures are listed below.

=====  ====  ==========================  ==========================  =====
Level  Net   h0                          h1                          Limit
=====  ====  ==========================  ==========================  =====
slice  VDD   4.271% (26.9 mV)            0.774% (4.88 mV)            0.6%
slice  VSS   4.544% (28.6 mV)            1.415% (8.92 mV)            0.6%
top    VDD   3.269% (20.6 mV)            1.278% (8.05 mV)            1.8%
top    VSS   3.280% (20.7 mV)            1.159% (7.30 mV)            1.8%
=====  ====  ==========================  ==========================  =====

The slice drew 97.98 mW in h0 and 99.75 mW in h1 over the peak window, of
which the 16 SRAMs drew 50.9 mW by their Liberty views, and the top 44.1 mW
and 45.7 mW. In h0 both nets of the slice were worst at the clock root buffer
``clkbuf_0__11277_`` (21.2, 115.3 um), and both of the top in the west strip
beside slice 1 (85.9, 245.4 um). The reports of h1 give::

    fail drop/VDD: 0.77444 % (at most 0.6), 4.88 mV at clkbuf_5_0_0_core_clk (180.468, 86.67)
    fail drop/VSS: 1.4152 % (at most 0.6), 8.92 mV at clkbuf_0__11277_ (21.168, 118.26)
    pass drop/VDD: 1.2779 % (at most 1.8), 8.05 mV at rebuffer6160 (78.3, 249.21)
    pass drop/VSS: 1.1592 % (at most 1.8), 7.3 mV at u_ingress.port_payload[177]$_DFF_P_ (26.865, 396.9)

The top's figure covers its own 45.7 mW alone. Its power check notes that
``the power of mcp_slice is only what Liberty and power.macro_mw state``, and
the slice's Liberty states none, so the 93% of the die's current that the
slices draw does not flow in the top's grid there. The maps of section 3 carry
it, and give the top 1.59% and 1.75% at peak.

5. Trials
=========

The grid was chosen from trial sessions on the routed layouts of the first
run (slice DEF hash c25243115afbc0d3, top e89e225dd28eb4ba), in which the
supply grid was rebuilt and solved again with sign-off's own power of each
instance from its peak window. The slice was fed where the top's M7 straps
cross its M6 straps, as sign-off feeds it. Rebuilt as it was, the slice gave
28.1 and 26.3 mV, against sign-off's 28.0 and 26.5 mV. Signal wires were left
as they were. The slice trials are listed below.

==================================================  ========  ========
Slice grid (peak, sign-off power)                   VDD (mV)  VSS (mV)
==================================================  ========  ========
as built                                            28.1      26.3
M6 centred                                          23.6      25.1
M2 followpins                                       23.8      22.8
M5 at 2.7 um                                        14.9      17.5
M5 0.216 um wide                                    20.7      20.9
M6 every 5.4 um                                     19.9      21.7
M6 centred, M5 at 2.7 um                            12.3      11.4
M6 centred, M5 at 2.7 um, M2 (this grid)            8.2       7.5
M2, M5 at 2.7 um, M6 every 5.4 um                   5.7       4.9
as above, M6 0.16 um wide                           6.9       5.9
as above, M5 0.216 um wide                          4.3       4.1
as above, fed every 5.4 um along M6                 5.0       4.6
==================================================  ========  ========

The top trials kept the bumps as 16 um feeds. With sign-off's power, which
gives the slices none, the top dropped 22.5 and 21.1 mV as built, 10.7 and
9.9 mV with the lower grid, and 9.2 and 8.4 mV with this record's top grid,
its M6 and M8 then 2.7 um lower. With 99.4 mW in each slice the last gave 9.9
and 9.7 mV.

6. Remaining drop
=================

The slice still misses its 0.6% on both nets. Most of it lies within 3 mV,
and the worst drop sits at large clock buffers. The VSS drop of 8.9 mV is at
a BUFx24 and a BUFx16f side by side in one row (62 uW between them) at the
west edge of the pocket of rows east of the table macro (x = 20.4 to 26.8 um,
y = 78 to 120 um), where the clock tree's root stands. Cells 3 um away see
3 mV. Three VDD M5 straps reach the pocket's rows and only two VSS straps,
because the VSS strap at x = 20.28 um lies in the table's halo, meets no rail
and ends at the last M6 pair, so their VSS current runs 1.7 um along the rails
to one via stack. The VDD drop of 4.9 mV is at two BUFx12f clock buffers
(38 uW) in the pin channel at x = 180 um.

The trials point to what else would move it. M6 pairs every 5.4 um take 30%
more off, and a 0.216 um M5 takes a further 25%, but both take tracks that the
slice's east-bound buses or its M3 and M4 wiring need. The root buffers could
stand where the rails are fed on both sides, which is a matter of the clock
tree's placement. The shares of the limit are fixed in the locked limit files,
while the top now keeps a margin of 0.5% in sign-off and 0.05% in the maps.

At the top the worst drop in the maps is on VSS at the east strip, 67 um
beyond the last VSS bump column. Nine columns from x = 18 um give VDD a column
near both edges and VSS none, which the bump array of the top's settings
decides and the grid does not.

7. Not checked
==============

- The runs used four layout threads, where the flow's default is eight, and
  the layouts differ with the thread count. CI's figures will therefore not
  be those of h1.
- Timing was compared only by the flow's own reports and the flat timing.
  Sign-off's timing checks, drc, lvs, antenna and its routing trace were not
  run on h1. Whether the M2 followpins change the 52 V1 corner spacing
  markers that sign-off's deck finds in the slice is not known.
- The timing misses of h1 are not closed: setup -10.4 ps in the slice and
  -41.6 ps at the top in the flow's reports, -64.4 ps at the inbound ports in
  the flat timing, and flat hold misses of up to 18.1 ps at the outbound
  ports.
- The top's sign-off drop leaves out the slices' current, as section 4 says.
- The maps take the specification's SRAM power and a default activity, and
  sign-off the SRAMs' Liberty power, so the two differ by design.
- Current density was not judged, because the kit states no limit.
- The trials of section 5 left the signal wires in place, so shorts and the
  loss of tracks were not checked there.

Outcome
=======

The second grid was taken out of the flow again after this run (the grid
scripts and feed points of commit 896ef87 stand), because it moved the
slice's flow setup from +1.1 to -10.4 ps and the top's from -18.1 to -41.6
ps, and the top's flat timing from -19.5 to -64.4 ps of inbound setup, on a
layout that no sign-off timing run had judged. The scripts are kept in
commits 6856188 and bac12b9. Adopting them needs the slice's clock tree to
come out as shallow on the new placement as on the old one, and a timing
run of both levels on it.
