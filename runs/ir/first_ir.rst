.. ----------------------------------------------------------------------------
.. first_ir.rst  First static IR maps and sign-off drop
.. ----------------------------------------------------------------------------

===================
First Static IR Run
===================

1. Runs and loads
=================

The maps come from ``flow/scripts/ir_map.tcl`` at commit f07741f, run with the
settings of ``flow/ir.mk`` on the routed slice (DEF hash c25243115afbc0d3) and
the routed top (DEF hash 0dcdb6b05df0303f). The pictures beside this record
are those maps. The commands of the rules in ``flow/ir.mk`` were run directly,
because make would have rerun back-end stages whose inputs were changing. The
sign-off figures come from ``signoff run signoff/LEVEL.toml --only
grid,power,ir`` with the power settings of commit 0a4782b. Every figure is at
the slow corner's 0.63 V.

The slice is fed at the 352 VDD and 341 VSS points where the top's M7 straps
land on its M6 pins. The top is fed at its 144 bumps, each a 16 um square on
the M9 strap under it. In the maps the SRAMs draw the specification's figures
averaged over the access pattern at peak, which gives 2.03 mW for a payload
macro, 0.70 mW for a header macro, 1.0 mW for the table and 27.5 mW a slice.
The cells draw the slow-corner Liberty power on the extracted wires at an
activity of 0.5 on every net but the clocks (estimate). Each slice draws its
own map's peak power at the top. For 1.25 times peak every clock runs 1.25
times faster and the SRAM and slice power is scaled, so all but leakage
scales.

2. Drop in the maps
===================

The worst drop over all cell pins is listed below for each net and load.

=====  ====  ===========  ========  ========  =========  =====================
Level  Net   Load         Power     Worst     Worst      Limit at peak
=====  ====  ===========  ========  ========  =========  =====================
slice  VDD   peak         92.3 mW   29.0 mV   4.60%      0.6% (3.8 mV)
slice  VSS   peak         92.3 mW   28.8 mV   4.58%      0.6% (3.8 mV)
slice  VDD   1.25 x peak  115.3 mW  36.2 mV   5.75%
slice  VSS   1.25 x peak  115.3 mW  36.0 mV   5.72%
top    VDD   peak         611.4 mW  23.8 mV   3.78%      1.8% (11.3 mV)
top    VSS   peak         611.4 mW  23.4 mV   3.71%      1.8% (11.3 mV)
top    VDD   1.25 x peak  764.0 mW  29.8 mV   4.72%
top    VSS   1.25 x peak  764.0 mW  29.2 mV   4.63%
=====  ====  ===========  ========  ========  =========  =====================

The slice's worst lies in its north-west corner (27.7, 116.4 um), beside the
table macro where the clock root buffers sit. The pin channels between the
payload macros follow, worst at their north ends, where the rows lie above the
last M6 strap (y = 110 um) and are fed through M5 alone. Most of the drop is
below M6. Fed over the whole of every M6 strap, the slice still drops 25.1 mV
on VDD (trial of section 4).

At the top the slices' supply pins see 6.7 mV on VDD and 10.6 mV on VSS (1.06%
and 1.68%). The worst lies in the top's own logic in the west strip, at a clock
buffer beside the slice column (86.9, 247.6 um) and among the spine's launch
and bank registers, again below M6.

3. Sign-off
===========

Grid passed at both levels (7 of 7 items). The slice's power and drop came
out as follows. The whole-run figures are from the slice layout with DEF hash
7fd0ed23d085b244, and the peak window's from edcc079af46ec3e4.

===========================  ========  ==========================================
Slice run                    Power     Drop
===========================  ========  ==========================================
whole workload run           38.3 mW   VDD 3.933% (24.8 mV), VSS 4.0844% (25.7 mV)
peak window (978.5 ns)       99.1 mW   VDD 4.4505% (28 mV), VSS 4.2132% (26.5 mV)
===========================  ========  ==========================================

The peak run's report gives::

    fail drop/VDD: 4.4505 % (at most 0.6), 28 mV at clkbuf_0__11005_ (21.06, 117.99)
    fail drop/VSS: 4.2132 % (at most 0.6), 26.5 mV at _41919_ (27.567, 116.1)

Sign-off places the worst within 7 um of the map's. Its 99.1 mW holds 50.0 mW
for the 16 SRAMs from their Liberty views, where the maps take 27.5 mW from the
specification, and 49.1 mW for the cells, where the maps' default activity
gives about 64 mW.

The top's power and drop checks did not run. Both attempts stopped on the
parasitics that sign-off extracts from the top, where 2,249 nets, every one of
them joined to a slice pin, have an empty ``*CONN`` section. The first is
``_04104_``, from ``u_slice0/cfg_tbl_pending`` to ``rebuffer5277/A``::

    error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/SS.spef line 876700, syntax error

4. Grid trials
==============

The supply grid was rebuilt in trial sessions on the routed layouts (slice DEF
hash edcc079af46ec3e4, top e4fb76d7c6c336f0) and solved again with the loads
of section 1, to find what brings the drop within the shares. Signal wires
were left as they were, so shorts and the loss of tracks were not checked. The slice trials feed every M6 strap over its whole length, which
isolates the drop below M6. The slice results are listed below.

==========================================  ===========  ===========
Slice grid (peak, M6 fed everywhere)        VDD worst    VSS worst
==========================================  ===========  ===========
as built                                    25.1 mV      27.1 mV
M2 followpins added                         20.7 mV      21.2 mV
M5 at 2.7 um                                12.9 mV      15.5 mV
M6 at 5.4 um                                19.3 mV      22.1 mV
M2 followpins, M5 at 2.7 um                 8.0 mV       12.1 mV
M2 followpins, M6 at 5.4 um                 9.5 mV       10.9 mV
M2 followpins, M5 at 2.7 um, M6 at 5.4 um   5.6 mV       5.2 mV
==========================================  ===========  ===========

The top trials keep the bumps as feeds. Their results are listed below, with
the drop at the slice pins and in the east strip.

====================================  ================  ================  ================
Top grid (peak)                       Worst VDD / VSS   Slice pins        East strip VSS
====================================  ================  ================  ================
as built, rebuilt                     20.6 / 19.6 mV    6.7 / 10.6 mV     13.4 mV
M8 at 4 um                            18.2 / 18.5 mV    4.2 / 6.3 mV      8.7 mV
M2, M5 at 2.7 um, M6 at 5.4 um        10.5 / 11.6 mV    6.7 / 10.6 mV     11.6 mV
all three                             8.0 / 8.1 mV      4.2 / 6.3 mV      6.9 mV
====================================  ================  ================  ================

The densest trial grids give about 0.9% in the slice and 1.3% at the top. The
2.2% together would fit the 2.4% at peak, but the slice would still miss its
share of 0.6%, so the split would have to move as well as the grid.

5. Bump array and the east edge
===============================

The routed top has nine bump columns from x = 18.025 um, VDD on the even ones.
VDD has a column 18 um inside each edge. The outer VSS columns lie at 68.025
and 368.025 um, 68 um inside both edges, so VSS has no column near either
edge. The east strip shows it. There VSS drops 15.3 mV at worst and 10.3 mV on
average, and VDD 4.3 mV and 1.6 mV. The pads help less than the plan expected.
One point for each bump in place of a 16 um pad raises the top's worst only
from 23.8 to 24.5 mV on VDD, and the VSS drop at the slice pins from 10.6 to
11.6 mV, because most of the drop lies below M6 and in M7 and M8.

6. Not checked
==============

- The cells' activity is a default, not the workload's. Sign-off's bench-based
  figure is 24% lower for the slice's cells.
- The layout tool reports one voltage for each slice's supply pin, and it was
  not checked against a solve of the slice's own pins.
- Current density was not judged, because the kit states no limit.
- The feed points were read from the top layout with DEF hash
  a3a34789965e03fa and found unchanged on those with e4fb76d7c6c336f0 and
  e89e225dd28eb4ba, but not read again from 0dcdb6b05df0303f.
- A second solve in the open tool put each slice's whole current on one node
  (80 mV at the top), so the maps are drawn from the layout tool's solution
  alone.
