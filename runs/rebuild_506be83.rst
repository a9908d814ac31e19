.. ----------------------------------------------------------------------------
.. rebuild_506be83.rst  The testbench at each bank-group count
.. ----------------------------------------------------------------------------

=======================================
Testbench at each bank-group count G
=======================================

1. Change
=========

The RTL takes the number of bank groups G from ``rtl/mcp_pkg.sv``, and G may
be 2, 3 or 4 (Specification, section 1). The design is built at G = 3. The
lookup's row arithmetic for G = 2 and 4 (``binary_rows`` in
``rtl/mcp_lookup.sv``) is elaborated only at those counts, so no check of
the G = 3 design reaches it. A one-line fault there, the branch's condition
made ``G == 2 || G != 4``, changes nothing at G = 2 or 3 and, at G = 4,
leaves the branch out and stops elaboration at the unsupported-count error.
At G = 3, the count that is built, no output can show it; at G = 4 every
run shows it.

Commits 3f6d631, 9e3971c and 506be83 add ``make groups-bench``
(``scripts/groups_bench.py``). For each G it copies the package with that
G, writes the directed cases for it with the reference model
(``model/gen_cases.py --groups``), and runs every testbench run of
``design.json`` from RTL in a folder of its own. A run passes when the
simulator exits 0, its last line is ``BENCH PASS`` and the bench reports no
error. The check then plants each fault of ``tests/groups/faults.txt`` in a
copy of its file and passes only when some run fails on each. It is a CI
step and a step of ``make signoff``. Listed at G = 3, the fault above is
reported as missed and the check fails, which was seen.

The testbench assumed G = 3 in several places, where it failed at G = 2 or 4
while the RTL agreed with the bench's own predictor: the peak schedule's
offsets, the schedule run's directed late write, bank collision and slot
pair, a long offset of run ``bist`` beyond W at G = 2, the busy polls of run
``bist``, which outlasted the table's own March pass at G = 2, run
``bist``'s planted fault in bank group 2, which G = 2 lacks, and the
out-of-range entries of ``random_start`` and ``apb_regs``, which the 10-bit
offset field cannot hold at G = 4. Each now follows G, and at G = 3 every
run's log is byte-equal to that of the bench before the change. The
sign-off command's bench, coverage and mutant checks give the same figures
as before.

2. Results
==========

``runs/rebuild_506be83/groups_bench.txt`` holds the step's output from
``make signoff`` at 506be83: 33 of 33 runs pass at G = 2, 3 and 4, and both
planted faults are caught.

=====  ==============================================  ==========================
G      Planted fault                                   Result
=====  ==============================================  ==========================
4      the condition of ``binary_rows`` made           11 of 11 runs fail;
       ``G == 2 || G != 4``                            elaboration stops
2      the row carry of ``binary_rows`` held at 0      11 of 11 runs fail on
                                                       missing copies
=====  ==============================================  ==========================

Seven more one-line faults of ``binary_rows`` were planted by hand with the
same script (the release group taken from the offset alone, the previous
slot and the previous group taken from the stamp, the previous row taken
from the stamp, the offset's group inverted, the row base shifted by one
bit, the row offset held at 0). Each made runs fail at both G = 2 and
G = 4; ten or eleven of the eleven runs failed for each. These seven are not
in ``tests/groups/faults.txt``.

Not covered: the sign-off command draws mutants and counts coverage on the
RTL at G = 3 only, so G = 2 and 4 have no mutant or coverage figure. At
G = 2, run ``bist`` plants no fault, since the macro models put its fault in
bank group 2, which G = 2 does not have; run ``bist_fault`` plants its faults
in groups 0 and 1 and in the table and header macros, and they are found.
The layout, the netlist checks and the sign-off runs are of G = 3 alone.

3. make signoff
===============

``make signoff`` ran from a clean clone of 506be83, on 15 cores, from 19:46
to 20:48 UTC on 2026-12-27, and wrote the summary kept in
``rebuild_506be83/make_signoff_summary.txt``, which reads as below.

============  =======  ===============================================================
Step          Time     Verdict
============  =======  ===============================================================
groups bench  42 s     pass: 33 of 33 runs at G = 2, 3 and 4; 2 of 2 faults caught
build         449 s    pass; DEFs 8c088d16078b16a0 (slice) and b222c298d4ae19fc (top)
slice         668 s    SIGNOFF PASS, 27 checks passed
top           2459 s   SIGNOFF OPEN, 27 checks passed, ir open under its ``tool:`` row
netchecks     26 s     pass: scan shift, reset, SLVT share and BIST on the whole netlist
spares        13 s     pass at both levels; the planted fault failed the check
floorplan     7 s      pass at both levels
flat timing   82 s     pass: every slice pin and link port within its budget
port clock    58 s     pass: skew 64.1 ps (slow) and 69.8 ps (fast) against 75 ps
BIST          2 s      pass, from the netchecks step
views         221 s    pass: both levels' views built and checked
top drop      79 s     pass: 1.419% VDD and 1.409% VSS at peak against the top's 1.8%
============  =======  ===============================================================

``make signoff`` ended with exit status 0. The DEFs' SHA-256 sums equal
those of the release 1.2 layouts in full (``rebuild_800330b.rst``,
section 2).

4. Sign-off
===========

The excerpts stand in ``signoff/mcp_slice_506be83.txt`` and
``signoff/mcp_top_506be83.txt``. Every figure equals release 1.2's: slice
setup +3.3 ps, hold +3.7 ps, 101.5 mW; top setup +13.5 ps, hold +4.5 ps,
655.0 mW, drop 6.27% and 6.14% in the ``tool:`` row (tried again, same
fault), drc on 696 windows with 989,118 markers in 15 unjudged rules.

One verdict differs. The top's mutant 100 (``rtl/mcp_bist.sv:196``, the
end of the BIST's issuing) was proved to change no output in this run, and
in the CI run and a working-tree run of the same day, where the runs of
release 1.2 and of 800330b left it undecided in the proof's time and
counted it a survivor. The top's mutants read 29 of 30 and 20 of 20 here,
with survivor 12 alone. Nothing fails under its row of ``signoff/pending``
any more, so the row was removed after this run; a run whose proof does not
finish in time would count it a survivor again.

5. CI
=====

A clean run of ``.ci/run`` at 9e3971c passed 19 of 19 steps in about 13
minutes, with DEFs equal to those above, and so did one at f9b211b, which
adds this record, from 20:57 to 21:11, and one at b97e939, which removes the
pending row of mutant 100, from 21:14 to 21:26. Commit 224bd00 moves one
declaration of the testbench and one test of the check's script, with every
run's log at G = 2, 3 and 4 byte-equal to that of 506be83; a clean run at
afed025 passed 19 of 19 from 21:29 to 21:41 with the same DEFs. The commits
after f9b211b change nothing else but this record, the README, the run table
and the pending row.
