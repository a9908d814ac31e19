.. ----------------------------------------------------------------------------
.. integration.rst  Notes for placing the port in the chip
.. ----------------------------------------------------------------------------

==========================
Wirksworth-MCP Integration
==========================

1. Design
=========

Wirksworth-MCP is one multicast fan-out port, handed over as the top level
``mcp_top`` with six placed instances of the partition ``mcp_slice``. The chip
places it twelve times. It runs ``core_clk`` at 1,562.5 MHz (640 ps) and
``apb_clk`` at 100 MHz, on one supply of 0.7 V nominal, VDD and VSS. Its ports, registers
and access rules are in Wirksworth-MCP Interface, and the figures below come
from the release build named in the README, unless a row names another run.

2. Hand-off views
=================

``make views`` builds the views of both levels from the final layouts into
``build/views/mcp_top`` and ``build/views/mcp_slice``, checks each against its
layout, and writes ``manifest.txt`` with the SHA-256 and size of each file and
the commit that they were built from. None of them is committed. The views of
the top describe the whole port and are listed below.

===================================  ==================================================================
File                                 Content
===================================  ==================================================================
``mcp_top.gds``                      layout of the port, with the six slices in the cell ``mcp_slice``
``mcp_top.lef``                      abstract, 436.05 x 786.51 um, 4,241 signal pins on the west and
                                     east edges (M4, M6), VDD and VSS on the M9 straps under the bumps
``mcp_top_slow.lib``,                timing model in func mode at each corner, from both levels' routed
``mcp_top_typ.lib``,                 netlists timed flat, so that every arc runs through the slices
``mcp_top_fast.lib``
``mcp_top_shift_slow.lib``,          timing model in shift mode at each corner, scan_en held at 1 and
``mcp_top_shift_typ.lib``,           the scan ports timed at the shift clock; scan_in[54], the first of
``mcp_top_shift_fast.lib``           the top's own chains, is captured on apb_clk
``mcp_top.v``                        routed netlist of the port, the slice's module followed by the top's
``mcp_top.spef``                     parasitics of the top's own nets
``mcp_top_func.sdc``,                constraints of each mode
``mcp_top_shift.sdc``
===================================  ==================================================================

The slice's views are listed below. ``mcp_slice.spef`` is read under each of
``u_slice0`` to ``u_slice5``.

===================================  ==================================================================
File                                 Content
===================================  ==================================================================
``mcp_slice.gds``                    layout of the slice
``mcp_slice.lef``                    abstract, 341.172 x 121.23 um, 1,270 signal pins on the west and
                                     east edges, VDD and VSS on the M6 straps
``mcp_slice_slow.lib``,              timing model in func mode at each corner
``mcp_slice_typ.lib``,
``mcp_slice_fast.lib``
``mcp_slice.v``                      routed netlist of the slice
``mcp_slice.spef``                   parasitics of the slice
``mcp_slice_func.sdc``,              constraints of each mode
``mcp_slice_shift.sdc``
===================================  ==================================================================

The kit has one set of extraction rules, so each level's single SPEF serves
the slow, typical and fast corners. The kit has no layout of the SRAMs, so
they are empty cells in the GDS. Each timing model is written with its
corner's libraries alone, from constraints without a driving cell, because the
model would count the clock port's driver into every arc. Its setup and hold
checks include the port's 5% derates and its delay arcs do not, so the chip's
constraints must derate cell delays by 5% and set no cell-check derate on the
port. Timed so, the top's func model at each corner is within 1.0 ps of
flat timing of the routed layout at that corner on every ``in_*`` and
``out*`` path (0.7 ps at the typical and 0.6 ps at the fast corner), and its
shift model within 1.2 ps on every ``scan_in*`` and ``scan_out*`` path
(``build/views/mcp_top/model_check.txt``, ``make views`` on the layouts of
0a4bc6f).
The SRAMs have typical timing views only, so the timing of every path through
them is an estimate with a 10% derate (Wirksworth-MCP Specification,
section 12.1).

3. Outline and pins
===================

The port is 436.05 x 786.51 um with its six slices in one column along the
east edge. The inbound flit ports, the clocks, the resets, APB and scan sit on
the west edge, APB and ``apb_clk`` at its north end, scan at its south end and
the inbound link and ``core_clk`` at mid-height. The six outbound links leave
on the east edge, each beside its slice. Signal pins are on M4 and M6. Signal
routing uses M1 to M7, and M8 and M9 carry power only, so they are not free
for chip signals over the port.

4. Power feed
=============

The port draws its supply from the package bump array, 9 columns and 16 rows
at a 50 um pitch from (18.025, 18.255) um, in a checkerboard: the bump in
column c and row r, counted from the south-west from 0, is VDD where c + r is
even and VSS where it is odd (72 bumps each). The package's bump map must
follow it. Each bump lands on three 2 um M9 straps of its own net, 48 um long,
that span its 16 um landing pad, because the kit allows M9 no wider than
2 um. The package must provide a feed at every bump, because the IR analysis
takes each bump as a feed point. Both rails have bumps 18 um inside the west
and the east edge, beside the top's logic and the 3,462 outbound port
buffers (Specification, section 13.1).

The static drop limit is 3% per rail at 1.25 times peak power, shared between
the levels as in Specification, section 13.2. The figures are listed below.
The slice's come from its sign-off run. The top's come from the project's own
check of its whole grid (``make top-ir-upper``), because sign-off's solver
loads each slice's whole current at one node and reads a drop there that the
grid does not have. Both levels are within their shares, and the port within
3% on both rails (release 1.1 build at 0a4bc6f). Every figure rests on the
SRAMs' typical power views and is an estimate in that part.

==============================  ============  ============  ============
Figure                          VDD           VSS           Limit
==============================  ============  ============  ============
slice, peak (sign-off)          0.472%        0.514%        0.6%
top, peak (own check)           1.356%        1.655%        1.8%
port, 1.25 times peak           2.28%         2.71%         3%
==============================  ============  ============  ============

5. Clocks
=========

The port needs two asynchronous clocks, ``core_clk`` and ``apb_clk``, with the
periods of Wirksworth-MCP Interface, section 3. The only paths between them are
the reset synchronizers and the register block's qualified crossing. The
port's constraints bound each of those paths by one core_clk period of delay
and take them out of the hold check (Interface, section 3.4), and the chip's
constraints must keep these exceptions. In shift mode both clocks run at 10 ns
and ``scan_en`` is 1.

The port's clock model is the insertion delay from its clock pins to the port
registers: the inbound capture registers, the slices' outbound registers and
the APB registers. The figures below are from flat timing of the routed port
(``make top-port-clock``), midway between the early and late arrival.

========  ==========================  =====  ===============  ========
Corner    Port registers              Count  Insertion (ps)   Skew
========  ==========================  =====  ===============  ========
slow      ``in_*`` capture            577    704.6 to 715.3   10.7 ps
slow      ``out*`` launch             3,462  711.3 to 768.7   57.4 ps
fast      ``in_*`` capture            577    397.2 to 406.5   9.3 ps
fast      ``out*`` launch             3,462  429.9 to 467.0   37.1 ps
slow      APB, ``apb_clk``            81     89.7 to 92.4     2.7 ps
fast      APB, ``apb_clk``            81     47.1 to 50.4     3.3 ps
========  ==========================  =====  ===============  ========

The skew among all link port registers is 64.1 ps at the slow corner and
69.8 ps at the fast one in release 1.2, within the 75 ps that the port
budgets allow (Specification, section 12.5); release 1.1 had 63.3 and
69.1 ps. The ingress capture registers are clocked through one buffer more
than the rest of the top's tree, which the routed ECO places so that they
stand among the slices' outbound registers.

The port budgets below are external delays. Sign-off counts them from the
register nearest the mean clock arrival of the top's own registers, and flat
timing of the whole port also counts the link budgets from the mean insertion
delay of each link's own port registers, where they keep a setup margin of
79.8 ps inbound and 71.5 ps outbound at the slow corner and a hold margin of
29.3 ps inbound and 10.4 ps outbound at the fast corner (release 1.2 build).

==============  ======  ==============  ==============
Ports           Mode    Input delay     Output delay
==============  ======  ==============  ==============
``in_*``        func    0 to 256 ps     none
``out*``        func    none            0 to 320 ps
``apb_p*``      both    0 to 5 ns       0 to 5 ns
``scan_*``      shift   0 to 4 ns       0 to 4 ns
==============  ======  ==============  ==============

The copy of a flit appears on every link 14 cycles plus its offset after it
arrived, so the links of one port leave in step. Nothing at the ports depends
on the phase of the slot counter.

6. Reset and start-up
=====================

Both resets are active low and asynchronous at the port, and each must be held
low for at least 40 ns with its clock running (Specification, section 10.2).
The start-up sequence is given below. Each step waits for the previous one to
end.

====  ==========================================================  ==============================================
Step  Action                                                      Check
====  ==========================================================  ==============================================
1     run both clocks, hold ``core_rst_n`` and ``apb_rst_n`` low  both held for at least 40 ns
2     release both resets, in either order                        STATUS reads 0
3     optionally start BIST in all slices (BIST_CTRL = 0x3F)      BIST_STATUS busy bits fall, no fail bit set
4     load the tables, TBL_SELECT = 7 and one TBL_ENTRY write     TBL_STATUS reads 0 after the last write
      for each stream
5     write CTRL.TRAFFIC_EN = 1                                   CTRL reads 1
====  ==========================================================  ==============================================

BIST leaves every table entry disabled, so step 4 must follow it. A core reset
alone later in operation loses the copies that are waiting and clears
TRAFFIC_EN, and the tables keep their contents, so only step 5 is needed
afterwards. The slices follow the top's reset synchronizer by three core
cycles, so copies can still leave on the links for three cycles after
``core_rst_n`` falls (Interface, section 8). An APB reset alone keeps the
copies in flight but clears TRAFFIC_EN, which must then be written again.

7. Memory BIST
==============

BIST covers all 96 macros, 16 in each slice, with March C- (Specification,
section 8). A BIST_CTRL write with bit k set starts slice k, and clears
TRAFFIC_EN. BIST_STATUS then reads BUSY of each slice, and DONE and FAIL once
its run ends. A run takes 15,367 core cycles, 9.83 us, and DONE reads 1 from
15,372 core cycles after the access edge of the start write (Interface,
section 6). FAIL set for a slice means that one of its macros read a wrong
word. BIST was simulated on the whole final netlist of the port, with a fault
planted in the models in some runs, and found every planted fault in the
right slice (``make bist-netlist``).

8. Test access
==============

The scan ports carry 58 chains, nine from each slice and four from the top's
own logic, of 1,022 to 1,055 flip-flops each, with chain j of slice k on bit
9k + j and the top's chains on bits 54 to 57. The chains are shifted at
100 MHz in shift mode with ``scan_en`` at 1. The top's chain 0 runs from
``apb_clk`` flip-flops of the register block to ``core_clk`` flip-flops
through a lockup latch, and both clocks run in shift mode. The
ASAP7 scan flip-flop has an inverting output, so a chain returns the
complement of what was shifted in where it holds an odd number of inversions.
The shift of every chain is simulated on the final netlists (``make
netchecks``), which gives each chain's polarity.

9. Spare cells
==============

Both levels carry spare cells for changes made in metal alone after the base
layers are released (Specification, section 15). The slice has 375 spares in
15 clusters, beside its egress, copy-buffer control, collision events, table
lookup and BIST. The top has 302 in 12 clusters, beside the ingress CRC
check, the arrival stamp, the spine's launch register and each spine bank,
the register block and its APB crossing. Each cluster holds the same kit of
25 cells: inverters and buffers of two strengths, NAND2, NOR2, AO21, OA21,
AO22 (the kit's mux), XOR2, XNOR2, two scan flip-flops, a flip-flop without
scan and the tie cells, and the crossing's cluster has two more flip-flops
with asynchronous set and reset. Every spare lies within 10 um of its
cluster's centre and every register that a cluster serves within 80 um of it.
``make spares`` lists every spare of the final layouts with its cluster and
place, and ``runs/release_1_2`` holds that list for the release.

The spare flip-flops are clocked by the tree but are not on the scan chains,
so a change that adds a register leaves it unscanned unless the change also
stitches it. A chip team asks for a change with the RTL change and the
behaviour it fixes. The change is then synthesized, the changed logic is
mapped onto spares of the nearest clusters of the affected unit, and only
metal and vias are routed again. The release's databases rebuild bit for bit
from the release commit, and sign-off's frozen check with base_layers
confirms that no cell was added, removed or moved. A change that needs more
than a cluster's kit, or logic far from every cluster of its unit, needs new
base layers.

10. Open items
==============

The items below were open at release 1.2. Each is listed with its cause and
figure in the README, and the sign-off command's in ``signoff/pending``.

- The top's static drop in sign-off, whose solver loads each slice at one
  node. The project's own check of the top's whole grid stands in for it
  (section 4).
- Two top-level mutant survivors: the south spine bank's reset held
  released, which no check at the port's pins can see, and the end of the
  BIST's issuing, a change that moves no output.

Another draw of the sign-off command's mutants and deck windows
(``--seed 2027``) on the release 1.2 layouts left no survivor and no marker
in a judged rule at either level (``runs/release_1_2.rst``, section 7).
