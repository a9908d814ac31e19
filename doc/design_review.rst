.. ----------------------------------------------------------------------------
.. design_review.rst  Findings of the plan reviews and their fixes
.. ----------------------------------------------------------------------------

============================
Wirksworth-MCP Design Review
============================

1. Review of the plan
=====================

The plan was reviewed against the requirements alone before design work began.
Each finding was worked through a concrete case, and the plan was corrected
before the specification was written. The findings are listed below. The last
column names the test or run that covers each one. Bench runs are named by
their plusarg, and the flow's placed and IR runs named here are still to come.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Registers were counted from the port register at edge 0 to the outbound
       register at edge 14, which is 15 stages. A flit on ``in_*`` in cycle T
       had its copy on ``out0_*`` in cycle T + 15 instead of T + 14.
     - serious
     - The spine launches in the cycle after the port register, and the CRC
       verdict follows one cycle behind on ``spine_crc_error`` to the write
       decision. Latency is counted from port cycle to port cycle
       (Specification, section 4).
     - Latency checked on every copy of every link in every bench run.
       ``+test=peak_workload`` reports ``latency_cycles`` against the goal of 14.
   * - 2
     - The CRC adjustment used the full CRC of the header difference, which
       carries the affine constant. A copy with an unchanged destination ID got
       0x10D76EAD instead of 0, so every copy failed the egress check and went
       out with an inverted CRC.
     - serious
     - The adjustment is the linear part alone, and the parallel form adds the
       constant (Specification, sections 3.2 and 3.3).
     - ``model/test_model.py`` (serial, parallel and zlib forms),
       ``+test=crc``, the links_latency case of ``+test=cases`` (unchanged and
       rewritten destination IDs), and the serial reference CRC on every copy.
   * - 3
     - With every write one cycle before the offset-0 read, a copy with
       (offset + 1) mod 3 = 0 always met the bank group being read. A stream at
       offset 2 with a flit in every cycle lost every write after the third,
       and the best schedule reached 400 Gb/s on a link.
     - serious
     - Such a copy is written one cycle later from its group's own write
       register. The one clash left, offset 2 mod 3 followed by offset 1 mod 3
       in one group, is dropped and counted (Specification, section 5.3).
     - ``+test=peak_workload`` with offsets in every residue class, against the
       goal of 800 Gb/s. The offset_residues and bank_collision cases of
       ``+test=cases``, and ``+test=schedule``.
   * - 4
     - A copy at offset W - 2 behind a copy one lap earlier was checked against
       a bit that cleared only at the read edge, so it was dropped as a slot
       collision on every flit. With the read decision registered early, a copy
       at offset 0 was never read and left a stale bit.
     - serious
     - Both decisions see the occupancy as it will be at their SRAM edge. A
       pending write counts as set, and a slot read at or before the write edge
       counts as free (Specification, section 5.4).
     - The lap_offsets case (offsets 0, W - 3, W - 2 and W - 1 with no drop)
       and the slot_collision case of ``+test=cases``, ``+test=schedule``, and
       the drop rules of ``model/test_model.py``.
   * - 5
     - After one table write, ``core_rst_n`` alone reset the core half of the
       crossing while the APB half kept its toggle, so the last command, a BIST
       start included, ran again after the reset. ``apb_rst_n`` alone made the
       core see a command that was never issued. An APB write could also
       complete without PSLVERR before the core reset reached the APB side.
     - serious
     - Either reset resets both halves of the crossing, each reset is held for
       4 apb_clk periods, and the APB side ends core-domain accesses with
       PSLVERR while it sees the core in reset (Specification, section 10,
       changed again by case B of section 2).
     - ``+test=reset_core``, ``+test=reset_apb`` and ``+test=reset_both``, each
       after an odd and an even number of transfers, in each cycle of a
       transfer and with an access in the first cycle after the reset.
   * - 6
     - At about 1.4 W/mm2, with one feed point for each bump and single-net bump
       columns 100 um apart, the top's drop came to 2.4 to 3% against a share
       of 1.6%. It was worst at the east edge, 75 to 85 um beyond the last
       column of one rail.
     - serious
     - Each bump lands on an M9 strap as wide as its pad (16 um, planned), the
       array is placed with columns near both edges, and the 2.4% at peak is
       split as 0.6% in the slice and 1.8% at the top (Specification,
       section 13).
     - The first IR run at both levels, with the bump array as feed points and
       maps at peak and at 1.25 times peak.
   * - 7
     - The occupancy decision, a 768-to-1 selection from flip-flops with its
       bypass terms, and the 250 um run to the far bank group came to about
       1,000 ps in RVT and 640 ps in SLVT at the slow corner.
     - serious
     - The decision is registered centrally at edge 7 and drives the macros'
       write and chip enables directly at edge 8. Write data goes through the
       bank group's own write register (Specification, section 4).
     - The first placed run's slow-corner report of the decision path and the
       write-enable path.
   * - 8
     - Copies pending when BIST started kept their bits, so zeroed entries went
       out as valid copies afterwards. A bank group that BIST accesses in every
       cycle draws 13 mW against 8.8 mW at peak.
     - minor
     - BIST clears the occupancy bits at its start and end, clears TRAFFIC_EN,
       and accesses a macro in at most two cycles of three (Specification,
       section 8).
     - ``+test=bist`` started with copies pending and no copy released after
       it, and the first IR run with the activity of ``+test=bist`` beside
       that of ``+test=peak_workload``.
   * - 9
     - The table SRAM starts with random contents and no reset clears it, so an
       enabled entry with an offset of 768 to 1,023 gave a release slot outside
       the buffer.
     - minor
     - The slice drops and counts offsets of W or more, APB refuses them with
       PSLVERR, and TRAFFIC_EN resets to 0 (Specification, section 6).
     - ``+test=random_start``, which reads the unwritten table back, enables
       traffic and checks each copy and drop against what it read.
   * - 10
     - About 7,200 slice flip-flops over 8 chains gave 900 a chain, while the
       top's estimated 5,300 flip-flops over 8 chains gave 667, 26% shorter,
       where the chains must be within 5% of each other.
     - minor
     - S and T are set from the first synthesis's flip-flop counts, and the
       scan port widths follow (Specification, section 14).
     - The project's scan balance check on the first stitched netlists of both
       levels.
   * - 11
     - 19,312 um2 of macros and 5,400 um2 of cells over a 39,200 um2 core end
       at 65 to 68% once scan, the clock tree and repair add 8 to 24%.
     - minor
     - The core is sized from the expected routed area, 41,800 um2 or
       344 x 121 um, with a die of about 433 x 780 um, and is corrected from
       the first routed slice (Specification, section 12.2).
     - The project's utilization check on the first routed slice.

2. Second review
================

A second review worked four more cases through the corrected plan. They are
listed below, lettered so as not to clash with the numbers above.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A
     - The plan did not say whether a copy at offset 2 mod 3 is written late
       when the slot being read is empty. Written late in any case, it took its
       group's write register for nothing. On an idle buffer a flit at offset 2
       followed by one at offset 1 lost the second copy as a bank collision, and
       the model and the RTL could read the rule two ways.
     - serious
     - A copy is written late only when slot s - 1 really is read at edge
       s + 8 (Specification, section 5.3).
     - The late_write_idle and bank_collision cases of ``+test=cases``,
       ``+test=schedule``, and the drop rules of ``model/test_model.py``.
   * - B
     - The APB side's core-in-reset flag was set asynchronously, which is an
       unsynchronized crossing from the core reset into PREADY and PSLVERR.
       Synchronized alone, the flag races the acknowledge toggle, which the
       core reset also flips, so an access that was never performed could end
       without PSLVERR.
     - serious
     - The flag is a plain two-flop synchronization of ``core_rst_n``. After
       the acknowledge is seen the APB side waits 3 more cycles, sets PSLVERR
       if the flag was seen at any time during the access, and drives PREADY
       and PSLVERR from flip-flops (Interface, section 4.1).
     - ``+test=reset_core`` with the reset in each cycle of a transfer, and
       the clock-domain crossing check of sign-off.
   * - C
     - A posted table request was performed in the first cycle without a
       lookup, and a slice running BIST has no lookups. A table write during
       BIST went into the table under test and was lost to BIST's zeros, or it
       made BIST report a false fail. With BIST busy in the APB domain, an APB
       reset also showed a running BIST as idle.
     - serious
     - Table requests stay pending until BIST ends in that slice, and the BIST
       state lives in the core domain, where an APB reset does not touch it
       (Specification, sections 7 and 8).
     - ``+test=bist`` with a table write posted during BIST and read back after
       it, and ``+test=reset_apb`` with an APB reset during BIST.
   * - D
     - With the traffic enable cleared by the core reset only, an APB reset
       alone left traffic running while software, finding its register block
       reset, reloaded the tables. The lookups then used a half-written table.
       Held in the APB domain instead, the bit read 1 during a core reset while
       the ingress discarded every flit.
     - serious
     - TRAFFIC_EN lives only in the core domain and is cleared by either reset,
       the APB reset reaching it through a synchronizer (Specification,
       section 10.1).
     - ``+test=reset_core`` and ``+test=reset_apb``, which read CTRL as 0 after
       each reset and see no flit taken until TRAFFIC_EN is written.

3. Open points
==============

The points below were found by reasoning over the corrected plan. They are
weaknesses that stay, not failing cases, and each has the check that will
decide it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Point
     - Check
   * - A 433 um die holds nine bump columns at 50 um. One rail then has its
       outer columns about 66 um inside the east and west edges, so finding 6
       is only partly met for that rail.
     - The first IR run at the top, read at the east edge for both rails.
   * - The package's planned chain counts, S = 10 and T = 4, give chains of
       about 840 and 1,325 with the plan's flip-flop estimates, far from the 5%
       balance.
     - The scan balance check once S and T are set from synthesis.
   * - An APB write that the master holds across an APB reset is performed
       again after the release. That changes the state only for ERR_INJECT,
       a counter clear and TBL_ENTRY (Interface, section 8).
     - ``+test=reset_apb``.
   * - The BIST run length of 15,360 core cycles is an estimate, so the
       testbench's time-out for BIST is its own choice.
     - ``+test=bist`` and ``+test=bist_fault``.
   * - Whether a flit in flight when BIST starts counts a drop event is left
       open, so the counters of a slice are not checked across a BIST start.
     - None, because the specification leaves the outcome open.
