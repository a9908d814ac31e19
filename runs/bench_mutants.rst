.. ----------------------------------------------------------------------------
.. bench_mutants.rst  Testbench, mutant and coverage runs
.. ----------------------------------------------------------------------------

===================================
Testbench, Mutant and Coverage Runs
===================================

1. Runs
=======

The self-checking testbench (``tb/``) runs eleven plusargs on the RTL of the
whole port, and the slice is tested where it stands in the top, as
``mcp_tb.dut.u_slice0`` to ``u_slice5``. Sign-off judged it with ``--only
bench`` (with lock and design at 12:21 and 12:22), measured its strength with
``--only mutants`` and its coverage with ``--only coverage``. The runs are
listed below.

=====  ========  =====  ========================  ==============================================
Ended  Commit    Level  Groups                    Result
=====  ========  =====  ========================  ==============================================
11:37  cd6b7b8   top    bench                     15 of 15 items, runs took 51 s
12:09  b47985d   top    mutants                   28 of 30 all, 17 of 20 control
12:21  76fc3cd   top    lock, design, bench       15 of 15 items, runs took 57 s
12:22  76fc3cd   slice  lock, design, bench       14 of 14 items, runs took 57 s
12:29  dd5fdda   top    bench                     FAIL, reset_core and reset_both
12:45  cc8cc09   top    mutants                   28 of 30 all, 17 of 20 control
12:56  60531da   slice  mutants                   FAIL, 24 of 30 all, 18 of 20 control
13:31  0459f4a   top    bench                     15 of 15 items
13:39  93421df   top    mutants                   29 of 30 all, 18 of 20 control
13:43  93421df   slice  mutants                   30 of 30 all, 20 of 20 control
13:46  93421df   top    coverage                  lines 673 of 673, branches 190 of 190
=====  ========  =====  ========================  ==============================================

The run of 11:37 read a testbench that was not yet committed, and so did the
slice mutant run of 12:56. The excerpts are in ``signoff/`` under the names
``mcp_*_bench_*``, ``mcp_*_mutants_*`` and ``mcp_top_coverage.txt``.

2. Testbench
============

Every passing bench run gave the same figures from ``+test=peak_workload``::

    figures: bench_peak_from_ns=20732 bench_peak_to_ns=21711 bench_link_gbps=800
    bench_latency_cycles=14

That is 800 Gb/s on every link and a latency of 14 cycles plus the offset,
both as specified.

2.1 Run time
------------

Sign-off notes a bench that takes over 40 s, since gate-level simulation and
mutants then run slowly::

    note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow

The bench's pending row of commit d53f921 gave the cause. The eleven runs took
86 s one after another (52 s at the top and 69 s at the slice in sign-off),
because ``crc_linear_part`` in ``rtl/mcp_pkg.sv`` looped over all 544 message
bits with two compares in every call. With the window masked instead, the
same runs took 18 s. Commit dd5fdda selects the CRC chunk with a shifted mask,
which gives the same logic. The runs at 12:29 and 13:31 carry no run-time
note, so they stayed under 40 s. Sign-off printed no time for them, so no
figure after the change is recorded.

2.2 Reset runs
--------------

The run at 12:29, the first on the fixed slice RTL, failed two runs::

    fail run/test=reset_core: BENCH FAIL, after: ERROR at 1616.000 ns, cycle 2525: link 0:
    unexpected copy: header 5054780f crc aaedd1f9 payload[63:0] 4c733d2cf32e0d6d
    fail run/test=reset_both: BENCH FAIL, after: ERROR at 1125.760 ns, cycle 1759: link 0:
    unexpected copy: header 50061c35 crc 7f80ee05 payload[63:0] 4a85aba600781c8b

Commit 81795b8 registers the slice reset behind its port, so the slices now
enter reset three core edges after the top, and copies launched at the first
three edges after a core reset falls still appear. Commit cc8cc09 lets those
copies appear in the bench, while a copy from the fourth edge on still fails.
Both runs passed again at 13:31.

3. Mutants
==========

The top's first mutant runs caught 28 of 30 mutants in the whole design and
17 of 20 in its control logic, above the 85% and 70% limits. The survivors of
12:45 were::

    survivor 12 (all): rtl/mcp_spine_bank.sv:71: u_spine.u_south.bank_rst_n stuck at 1
    survivor 23 (all): rtl/mcp_bist.sv:164: u_slice5.u_bist.reduced_valid inverted
    survivor 99 (control): rtl/mcp_bist.sv:54: u_slice2.u_bist.last_target inverted
    survivor 100 (control): rtl/mcp_table_ram.sv:41: u_slice4.lookup_rst_n stuck at 1 in ...
    survivor 105 (control): rtl/mcp_bist.sv:118: u_slice0.u_bist.access_now stuck at 1 in ...

The run of 12:09 had the same scores, with 98, 101 and 104 among the control
survivors in place of 99, 100 and 105.

The slice's first run failed with 24 of 30. Its survivors left a bank group
untested (16, 29) or unchecked (15, 19), corrupted a group's BIST data (17),
tested a group out of turn (90, 104), or missed a collision in one row (1).
The bench was changed in three commits. Commit 6c4390a starts BIST under
full traffic with one slice left out and reads the status on chosen core
cycles, which catches a shortened BIST run and one that skips two bank
groups. Commit 0b31559 plants one stuck bit in each bank group of slice 0,
reads the fail flags where the March order fixes which group has been read,
and collides two copies in every slot of the window. Commit 0459f4a lets a
planted bit show only in a word that holds a BIST background.

The mutant scores before and after these changes are listed below.

=====  ========  =====  ==============  ==============  ===================
Ended  Commit    Level  All             Control         Survivors
=====  ========  =====  ==============  ==============  ===================
12:45  cc8cc09   top    28/30, 93.3%    17/20, 85%      12, 23, 99, 100, 105
12:56  60531da   slice  24/30, 80.0%    18/20, 90%      1, 15, 16, 17, 19,
                                                        29, 90, 104
13:39  93421df   top    29/30, 96.7%    18/20, 90%      12, 100, 105
13:43  93421df   slice  30/30, 100%     20/20, 100%     none
=====  ========  =====  ==============  ==============  ===================

Coverage at the top (13:46, commit 93421df) reached 100% of 673 lines and
100% of 190 branches, with 3 points in constant functions not counted.

4. Not checked
==============

- Three top mutants still survive: the south spine bank's reset stuck at 1
  (12), slice 4's table reset stuck at 1 in the BIST access flag (100), and
  slice 0's BIST access stuck at 1 in the table access (105).
- The bench was last judged at the slice level at 12:22, on the RTL before
  the timing fixes. The top's bench at 13:31 runs the same slices.
- No gate-level simulation has run, so BIST has passed its clean and planted
  fault runs on the RTL only.
- No coverage run has been made at the slice level.
