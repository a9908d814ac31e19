.. ----------------------------------------------------------------------------
.. first_synthesis.rst  First synthesis, chain counts and first placements
.. ----------------------------------------------------------------------------

=====================================
First Synthesis and First Placements
=====================================

1. Runs
=======

The first syntheses of both levels were trial runs on the RTL, before the
flow existed. The slice's ended at 09:59 (``build/rtl_slice/syn/run7``) and
read the RTL of commit 74447bc, whose new register names its netlist holds.
The top's ended at 09:58 (``build/rtl_top/final_balanced``), with commit
1e6ed63 as the last one before it. The flow then synthesized and placed both
levels with ``make slice-place`` (commit 16badf3, ended 10:05) and
``make top-place`` (commit c000ad7, ended 10:14). The synthesis tool's own
timing figures in this record are estimates, with ideal clocks and wires by
fan-out.

The counts that the runs gave are listed below.

===========================  ==============  ==============  ==========================================
Figure                       Slice           Top's own       Run
===========================  ==============  ==============  ==========================================
cells, trial synthesis       27,935          14,925          trial runs at 09:59 and 09:58
flip-flops                   9,241           4,103           trial runs
scan flip-flops              9,241           4,092           floorplan checks of ``make slice-place``
                                                             (16badf3) and ``make top-check`` (76fc3cd)
worst slack, estimate        -46.5 ps        -16.5 ps        trial runs
cells, flow synthesis        27,785          14,669          ``make slice-place`` (16badf3), commit
                                                             message of c37a25d
placed cells                 33,530          27,845          ``make slice-place``, ``make top-place``
placed WNS, slow corner      +3.8 ps         -46.1 ps        as above
placed utilization           62.1%           74.2%           as above
===========================  ==============  ==============  ==========================================

The top's 11 flip-flops outside the chains are the reset and crossing
synchronizer stages.

2. Scan chain counts
====================

S and T were set from these counts in commit 7c7f154, at S = 9 chains a slice
and T = 4 at the top, in place of the preliminary S = 10. The spread below is
the longest chain over the shortest, less one, against the 5% limit. The
chain lengths follow from 9,241 and 4,092 scan flip-flops.

=====  =====  ================  ==============  ========
S      T      Slice chains      Top chains      Spread
=====  =====  ================  ==============  ========
8      4      1,155 to 1,156    1,023           13.0%
9      4      1,026 to 1,027    1,023           0.4%
10     4      924 to 925        1,023           10.7%
9      5      1,026 to 1,027    818 to 819      25.6%
=====  =====  ================  ==============  ========

The stitched chains came out as planned. The floorplan check of
``make slice-place`` found 1,026 to 1,027 flip-flops in the slice's 9 chains,
and ``make netchecks`` (commit 02d8f76) shifted distinct patterns through all
58 chains of the top, the top's own 4 with 1,022 to 1,023 flip-flops.
``make top-check`` at 76fc3cd gave 1,022 to 1,027 flip-flops, 0.5% apart.

3. Bank groups
==============

Each slice holds one table macro and five macros per bank group, so the port
has 6 x (1 + 5G) macros. The three legal values give the counts below.

=====  ===============  ==============
G      Macros a slice   Macros, port
=====  ===============  ==============
2      11               66
3      16               96
4      21               126
=====  ===============  ==============

Only G = 3 gives the 96 macros of the requirements, so G stays at 3. At G = 3
the flow's first synthesis gives 6 x 27,785 + 14,669 = 181,379 cells, and
after the slice's timing fixes 189,694 (specification, section 1), against the
260,000 that the plan estimated. The plan's figure is corrected to these
counts. The RTL was elaborated at G = 2 and G = 4 as well
(``build/rtl_slice/elab_g2.log`` and ``elab_g4.log``), but neither value was
synthesized or placed.

4. First placements
===================

The slice placed with +3.8 ps of setup slack at the slow corner and no
negative slack, at 62.1% utilization, and its floorplan check passed 9 of 9
items. The folder also keeps the output of an earlier placement that ended
at 10:03 on the same synthesis, with +30.5 ps and 33,338 cells. Its settings
were not kept, so the 10:05 run, whose figure commit 16badf3 quotes, is taken
as the first placement.

The top's first placement missed setup at one endpoint, the scan input of
``u_regs.g_slice[3].g_event[3].u_counter.count[13]``, on the scan path
through the lockup latch between the apb_clk and core_clk parts of chain 0.
The place summary gave::

    wns_ps                 -46.1
    wns_endpoint           u_regs.g_slice[3].g_event[3].u_counter.count[13]$_SDFFE_PP0P_/SI
    tns_ps                 -46.1

The path is a scan path, which functional mode never exercises. Commit
7209ea8 bounds the lockup latch in functional mode like the static scan
ports, which takes the -45.7 ps core_clk path out of functional timing. The
top's next placement, inside ``make top-final`` at 10:57, had its worst
endpoint in the ingress CRC check instead. The two placements are compared
below.

=======================  ==========================  ==========================
Figure                   10:14, c000ad7              10:57, b2273ca
=======================  ==========================  ==========================
placed WNS, slow         -46.1 ps                    -27.8 ps
worst endpoint           lockup latch to u_regs      ``u_ingress.check_sum[178]``
                         counter, scan input
placed TNS               -46.1 ps                    -253.3 ps
placed cells             27,845                      26,609
=======================  ==========================  ==========================

5. Not checked
==============

- G = 2 and G = 4 were not synthesized, so their cell counts are not known.
- The slice's chains grew to 1,057 flip-flops with the RTL timing fixes
  (``slice_rtl_timing.rst``). The scan shift and the chain balance have not
  been run on a top stitched with those chains.
- What separated the 10:03 and 10:05 slice placements is not recorded.
