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
two columns name the test or run that covers each one and what it has shown so
far. Bench runs are named by their plusarg, and the other runs by the names of
section 3.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 20 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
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
       ``+test=peak_workload`` reports ``latency_cycles``.
     - met, latency 14 at both levels (bench)
   * - 2
     - The CRC adjustment used the full CRC of the header difference, which
       carries the affine constant. A copy with an unchanged destination ID got
       0x10D76EAD instead of 0, so every copy failed the egress check and went
       out with an inverted CRC.
     - serious
     - The adjustment is the linear part alone, and the parallel form adds the
       constant (Specification, sections 3.2 and 3.3).
     - ``model/test_model.py`` (serial, parallel and zlib forms),
       ``+test=crc``, the links_latency case of ``+test=cases`` and the serial
       reference CRC on every copy.
     - met (model, bench)
   * - 3
     - With every write one cycle before the offset-0 read, a copy with
       (offset + 1) mod 3 = 0 always met the bank group being read. A stream at
       offset 2 with a flit in every cycle lost every write after the third,
       and the best schedule reached 400 Gb/s on a link.
     - serious
     - Such a copy is written one cycle later from its group's own write
       register. The one clash left, offset 2 mod 3 followed by offset 1 mod 3
       in one group, is dropped and counted (Specification, section 5.3).
     - ``+test=peak_workload`` with offsets in every residue class, the
       offset_residues and bank_collision cases of ``+test=cases``, and
       ``+test=schedule``.
     - met, 800 Gb/s on every link (bench)
   * - 4
     - A copy at offset W - 2 behind a copy one lap earlier was checked against
       a bit that cleared only at the read edge, so it was dropped as a slot
       collision on every flit. With the read decision registered early, a copy
       at offset 0 was never read and left a stale bit.
     - serious
     - Both decisions see the occupancy as it will be at their SRAM edge. A
       pending write counts as set, and a slot read at or before the write edge
       counts as free (Specification, section 5.4).
     - The lap_offsets and slot_collision cases of ``+test=cases``,
       ``+test=schedule``, and the drop rules of ``model/test_model.py``.
     - met (model, bench)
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
     - met (bench, reset runs)
   * - 6
     - At about 1.4 W/mm2, with one feed point for each bump and single-net bump
       columns 100 um apart, the top's drop came to 2.4 to 3% against a share
       of 1.6%. It was worst at the east edge, 75 to 85 um beyond the last
       column of one rail.
     - serious
     - Each bump lands on M9 straps that span its 16 um pad (three of 2 um,
       the kit's widest), the bumps form a checkerboard of VDD and VSS so
       that each rail has bumps beside both edges, and the 2.4% at peak is
       split as 0.6% in the slice and 1.8% at the top (Specification,
       section 13).
     - The IR checks of the whole sign-off runs of both levels, with the bump
       array as feed points, and the own check of the top's whole grid.
     - slice met, 0.514% at worst; top open in sign-off, whose solver loads
       each slice at one node (7.56%), and met in the own check of the whole
       grid, 1.356% on VDD and 1.655% on VSS (release 1.1 build at 0a4bc6f).
       With alternating bump columns, as first built, the outer VSS columns
       lay 68 um inside both edges and VSS read 1.805% (c02a1ff)
   * - 7
     - The occupancy decision, a 768-to-1 selection from flip-flops with its
       bypass terms, and the 250 um run to the far bank group came to about
       1,000 ps in RVT and 640 ps in SLVT at the slow corner.
     - serious
     - The decision is registered centrally at edge 7 and drives the macros'
       write and chip enables directly at edge 8. Write data goes through the
       bank group's own write register (Specification, section 4).
     - The placed slice's slow-corner reports of the decision path and the
       write-enable path (``place_decision.rpt``, ``place_enable.rpt``).
     - met, +3.8 ps placed and +2.5 ps routed (placed slice, routed slice)
   * - 8
     - Copies pending when BIST started kept their bits, so zeroed entries went
       out as valid copies afterwards. A bank group that BIST accesses in every
       cycle draws 13 mW against 8.8 mW at peak.
     - minor
     - BIST clears the occupancy bits at its start and end, clears TRAFFIC_EN,
       and accesses a macro in at most two cycles of three (Specification,
       section 8).
     - ``+test=bist`` started with copies pending and no copy released after
       it. In ``+test=bist`` and ``+test=bist_fault`` the macro models log
       every access and fail a third access in three core cycles, and a pass
       that leaves out, repeats or reorders an access. The power of
       ``+test=bist`` beside that of ``+test=peak_workload``.
     - bench met, the power comparison has not been run
   * - 9
     - The table SRAM starts with random contents and no reset clears it, so an
       enabled entry with an offset of 768 to 1,023 gave a release slot outside
       the buffer.
     - minor
     - The slice drops and counts offsets of W or more, APB refuses them with
       PSLVERR, and TRAFFIC_EN resets to 0 (Specification, section 6).
     - ``+test=random_start``, which reads the unwritten table back, enables
       traffic and checks each copy and drop against what it read.
     - met (bench)
   * - 10
     - About 7,200 slice flip-flops over 8 chains gave 900 a chain, while the
       top's estimated 5,300 flip-flops over 8 chains gave 667, 26% shorter,
       where the chains must be within 5% of each other.
     - minor
     - S and T are set from the first synthesis's flip-flop counts, S = 9 and
       T = 4, and the scan port widths follow (Specification, section 14).
     - The project's scan balance check on the stitched netlists of both
       levels.
     - met, 1,022 to 1,027 flip-flops, 0.5% apart (scan check)
   * - 11
     - 19,312 um2 of macros and 5,400 um2 of cells over a 39,200 um2 core end
       at 65 to 68% once scan, the clock tree and repair add 8 to 24%.
     - minor
     - The core is sized from the expected routed area and corrected from the
       first routed slice, which gives 339.012 x 119.07 um in a
       436.05 x 786.51 um die (Specification, section 12.2).
     - The routed slice's utilization.
     - met, 63.4% (routed slice)

2. Second review
================

A second review worked four more cases through the corrected plan. They are
listed below, lettered so as not to clash with the numbers above.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 20 14

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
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
     - met (model, bench)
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
     - bench met, the crossing check has not been run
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
     - met (bench)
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
     - met (bench, reset runs)

3. Runs
=======

The runs that the status columns name are listed below.

=============  ==========  ===================================  ====================================================
Run            Commit      Command or report                    Result
=============  ==========  ===================================  ====================================================
bench          76fc3cd     ``signoff run --only                 eleven runs pass at both levels (15 of 15 items at
                           lock,design,bench``, both levels     the top, 14 of 14 at the slice), link_gbps 800,
                                                                latency_cycles 14
reset runs     cc8cc09     ``+test=reset_core``,                pass again after the slice's reset moved two cycles
                           ``+test=reset_both``                 later
model          dd5fdda     ``python3 model/test_model.py``      22 passed, 0 failed
placed slice   16badf3     ``make slice-place``                 WNS +3.8 ps at the slow corner
placed top     c9a5c8e     ``make top-place``                   every functional endpoint met at 640 ps
routed slice   1f8bc4f     ``make slice-final``,                setup +2.5 ps, hold +12.1 ps, 63.4% used, no router
                           ``final_summary.txt``                or antenna violation
scan check     76fc3cd     ``make top-check``                   58 chains, 1,022 to 1,027 flip-flops, 0.5% apart,
                                                                all 10 checks pass
IR run         01a5d23     ``runs/ir/first_ir.rst``             slice 4.45% VDD and 4.21% VSS against 0.6%, top
                                                                maps 3.78% and 3.71% against 1.8%
whole slice    a64d02b     ``signoff run --record``             SIGNOFF PASS, drop 0.450% VDD and 0.559% VSS
whole top      98bcfd8     ``signoff run --record``             SIGNOFF FAIL, 27 passed; ir (the solver loads each
                                                                slice at one node) and drc (92 M4.S.2) failed
whole slice    025ad63     ``signoff run --record``             SIGNOFF PASS, drop 0.472% VDD and 0.514% VSS
whole top      a6a017e     ``signoff run --record``             SIGNOFF OPEN, 28 passed; ir open (the solver loads
                                                                each slice at one node)
release 1.0    c02a1ff     ``make signoff``, clean clone        slice SIGNOFF PASS; top SIGNOFF OPEN, ir open; own
                                                                grid check VSS 1.805% against 1.8% (exit 1)
release 1.1    0a4bc6f     ``make signoff``, clean clone        slice SIGNOFF PASS; top SIGNOFF OPEN, ir open; every
                                                                project check passed, own grid check 1.356% VDD and
                                                                1.655% VSS (exit 0)
=============  ==========  ===================================  ====================================================

The bench and scan check ran on the slice RTL before the timing fixes of
commits 81795b8 to abbd4b2. After those fixes the reset runs were repeated,
and the rest of the bench has not been recorded again.

4. Open points
==============

The points below are weaknesses found by reasoning over the corrected plan
or by the runs above, with the check that decides each and what it showed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Point
     - Check
   * - In the flat timing of the routed top of 025ad63 with its six slices,
       every path between the levels meets, but the latest spine arrival lies
       up to 10.7 ps over the slices' 400 ps input budget (slice 0), the
       latest configuration input 9.3 ps over 370 ps, and the earliest spine
       arrival at the fast corner up to 15.7 ps before their 0 ps minimum
       (slice 4). The inbound port in_valid misses setup by 7.1 ps against a
       mean clock that counts the slices' registers too, and the flat session
       times both corners in one mode, so its reference registers are not
       sign-off's (``runs/closure.rst``, section 5.3).
     - Flat timing (``make top-flat``) with a mode for each corner and the
       top's own registers as the reference of its ports. The overruns came
       from the measurement, which counted the OCV of the shared clock tree
       against the top; measured as each path's slack through the pin less
       the slice's own slack there, every slice pin is within its budget at
       both corners, by 2.2 ps at least (a configuration output) and 6.4 ps
       on the spine (release builds 1.0 and 1.1; Specification, section
       12.4).
   * - An APB write that the master holds across an APB reset is performed
       again after the release. That changes the state only for ERR_INJECT,
       a counter clear and TBL_ENTRY (Interface, section 8).
     - ``+test=reset_apb``, which holds a write across an APB reset and
       passes (Interface, section 8).
