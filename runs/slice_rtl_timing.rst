.. ----------------------------------------------------------------------------
.. slice_rtl_timing.rst  Slice RTL timing fixes at global routing
.. ----------------------------------------------------------------------------

============================
Slice RTL Timing Fixes
============================

1. Runs
=======

Four slice paths missed the slow corner after global routing, or needed
repair that crowded the far bank group, so the RTL was changed in four steps.
Each step was built with ``make slice-grt`` on its own copy of the tree, with
``BUILD`` set to ``build/rtl_fix/<step>``, so that ``build/mcp_slice``
kept the routed slice. The steps were then committed one by one. The copies
differ from the commits only in one comment of ``rtl/mcp_slice.sv``. The runs
are listed below.

======  ===========  =====  ==========================================================
Step    Commit       Ended  Change
======  ===========  =====  ==========================================================
base2   cd6b7b8      11:42  none, the RTL of the routed slice
s1      81795b8      11:57  slice reset registered behind its port and beside each unit
s2      8961b21      12:14  write register loaded a cycle early, occupancy set by rows
s3      b8fe781      12:17  BIST command and read check beside each bank group
s4      abbd4b2      12:20  egress CRC in eight partial sums of 68 bits
======  ===========  =====  ==========================================================

A global-route probe of the placed design (``build/rtl_fix/base2/probe_all.txt``)
showed the paths before the fixes, at the slow corner::

    to_egress_valid     -42.5  core_rst_n -> u_egress.out_valid$_SDFF_PP0_/D        (before repair)
    busy_any            -75.6  u_bist.busy$_SDFFE_PP0P_/QN -> u_bist.busy$_SDFFE_PP0P_/D
    read_word_to_bist   -41.5  u_buffer.u_group[2].read_word[241]$_SDFF_PP0_/QN -> u_bist.reduced_chunk[7]$_DFF_P_/D
    to_egress_sums      -16.7  u_egress.bus_payload[295]$_DFF_P_/QN -> u_egress.sum_chunk[73]$_DFF_P_/D

2. Diagnosis and fixes
======================

The reset port drove flip-flops across the whole slice in one cycle. The path
to the egress valid flip-flop was -42.5 ps before repair and -23.8 ps after
global routing. Commit 81795b8 registers the reset once behind the port and
again beside each unit, so the port drives one flip-flop, which has +145 ps
before repair. The slice now enters and leaves reset two core cycles after
its port.

The BIST busy flip-flop and the write decision fanned out to 1,728 load
enables of the write registers and 768 occupancy bits. The busy path to a
write register was -37.2 ps before repair. Commit 8961b21 loads each bank
group's write register from one flip-flop per macro a cycle early, and sets
and clears the occupancy bits from one flip-flop per 64 rows. No path from the
busy flip-flop reaches a write register after that. Before repair the far
group's enable trees are still -100.7 ps, and the placement repair closes
them.

The BIST compared the whole 576-bit read bus centrally, -41.5 ps at the
global-route probe. Commit b8fe781 registers the BIST command beside each bank
group and the table, and checks a group's reads beside it in 32-bit chunks,
so one verdict bit per group reaches the BIST. A BIST run now lasts one cycle
longer, 15,367 cycles at G = 3.

The egress CRC regeneration at edge 12 + offset summed four chunks of 136
message bits. Commit abbd4b2 sums eight chunks of 68 bits, which takes one
level of XOR out of the stage for 128 more flip-flops. The latency of 14
cycles plus the offset is unchanged.

3. Before and after
===================

The paths at the slow corner before and after each fix are listed below, as
the commit messages give them.

=======================================  ============  ====================  ===========
Path                                     Before        After                 Commit
=======================================  ============  ====================  ===========
reset port to egress valid, pre-repair   -42.5 ps      one flop, +145 ps     81795b8
busy to write register, pre-repair       -37.2 ps      no such path          8961b21
new enable paths, after global route                   +25.7 ps              8961b21
early load, after global route                         +31.5 ps              8961b21
read bus into the BIST, probe            -41.5 ps      removed               b8fe781
chunk checks, after global route                       +89.7 ps              b8fe781
verdicts into the fail flag                            +84.1 ps              b8fe781
worst write register input               +25.6 ps      +44.5 ps              b8fe781
CRC partial sums, after global route     +18.1 ps      +31.9 ps              abbd4b2
=======================================  ============  ====================  ===========

The whole slice after global routing is listed below for each step, from the
stage summaries in the make logs (``build/rtl_fix/<step>_make.log``).

======  ========  ======  ======================  ===========  ========  =======
Step    Cells     Flops   Setup WNS / TNS (slow)  Hold (fast)  Overflow  Cells
        (synth)                                                          (grt)
======  ========  ======  ======================  ===========  ========  =======
base2   27,769    9,241   -23.8 / -95.4 ps        +1.4 ps      859       37,068
s1      27,755    9,246   +9.5 / 0 ps             -41.5 ps     1,315     37,502
s2      28,004    9,284   +7.8 / 0 ps             -0.4 ps      1,062     36,798
s3      28,916    9,385   +14.8 / 0 ps            -20.6 ps     846       37,662
s4      29,176    9,513   +14.1 / 0 ps            -14.1 ps     965       37,096
======  ========  ======  ======================  ===========  ========  =======

Setup closed from step s1 on. Hold at the fast corner did not, and the worst
hold endpoints after s4 are the spine inputs, where the capture flip-flops'
clock arrives late.

4. What followed
================

The fixed RTL was first routed at commit 36e2d92, with setup at +1.1 ps and
hold at +1.8 ps in the flow. Sign-off third then found hold at -2.2 ps at the
fast corner on ``spine_valid`` into the table address flip-flops
(``slice_routed.rst``). The bench's reset runs failed on the fixed RTL,
because the slice leaves reset later and more copies appear after a core
reset, and commit cc8cc09 corrected the bench (``bench_mutants.rst``).

5. Not checked
==============

- The steps ran to global routing only. None of them was routed or signed
  off, and sign-off has judged the fixed RTL only in the layout of 36e2d92.
- The flip-flops per slice rose from 9,241 to 9,513, so each of the 9 chains
  holds 1,057 flip-flops against 1,022 to 1,023 in the top's chains, 3.4%
  apart. The scan shift and the chain check of a top stitched with these
  chains have not been run.
- The path figures of section 3 come from the commit messages. Only the
  before lines of section 1 and the slice totals were read again from the
  run folders for this record.
