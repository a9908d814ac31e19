.. ----------------------------------------------------------------------------
.. bist_netlist.rst  Memory BIST on the whole final netlist
.. ----------------------------------------------------------------------------

======================================
Memory BIST on the Whole Final Netlist
======================================

1. Runs
=======

Memory BIST was simulated on the whole port at gate level, first on the
layouts of 025ad63 and then on those of the release build, ``make signoff``
at commit c02a1ff. There the top's final netlist (``build/mcp_top/final.v``,
sha256 6dfdf412) ran with each of the six slices as the slice's own final
netlist (``build/mcp_slice/final.v``, sha256 a70c96ad), 254,905 cells in
all; on 025ad63 the netlists were 4531b7b9 and 89456369 with 255,591. Both
ran with
the 96 macros as the models in ``tb/models`` and the kit's cell models. The
simulation is four-state, with zero cell delay, 4 threads and seed 1.
``make bist-netlist`` runs ``scripts/bist_netlist.py``, which writes
``netcheck/port/bist_netlist.txt``.

Three runs are made. The bench's runs ``bist`` and ``bist_fault`` are the
top-level testbench unchanged, inside the wrapper
``tests/bist/bist_netlist_tb.sv``. The bench's ``bist`` run plants a fault
of its own in slice 0 (bank group 2, payload macro 2), so on its own it
leaves the BIST's verdict on six macros of slice 0 unseen. The wrapper
therefore also runs BIST in all six slices with no planted fault (run
``clean``), started and read over APB. Monitors bound into every macro
model check that each macro receives the whole March C- sequence (2,560
accesses, all-zero and all-one words) and that every read returns the
value last written. The fail flag of each slice is matched to the first
wrong read, and so to its bank group or table, and the last BIST_STATUS
read at the APB port is compared with the expected fail mask.

2. Results
==========

The runs on the layouts of 025ad63 are listed below; those of the release
build gave the same macros, verdicts and BIST_STATUS words, each run in 4 to
5 s. Times and peak memory are from
``/usr/bin/time`` on each simulator run alone, once on a quiet machine
and once beside layout runs (load 15).

=========== ====== ==== =========== =================================== ========= =========
Run         Tested Pass BIST_STATUS Faults found (slice: place)         Time (s)  Peak (MB)
=========== ====== ==== =========== =================================== ========= =========
clean       96     96   00003f00    none                                3.1 / 8.4 647
bist        96     90   00013f00    0: group 2                          4.5 / 7.4 656
bist_fault  96     52   002b3f00    0: group 1, 1: group 0, 3: group 0, 4.0 / 8.9 664
                                    5: table
=========== ====== ==== =========== =================================== ========= =========

The whole check takes 25 to 40 s including the three compilations, so no
shorter BIST mode is needed. The summary reads::

    run clean: 96 of 96 macros tested, 96 pass, BIST_STATUS 00003f00, 7 s, 636 MB
    run bist: 96 of 96 macros tested, 90 pass, BIST_STATUS 00013f00, 15 s, 652 MB
        slice 0: fail in group2, expected group2, 4 cycles after the first wrong read (u_buffer.u_group[2].u_payload2 word 200 bit 100), faulty: u_payload2
    run bist_fault: 96 of 96 macros tested, 52 pass, BIST_STATUS 002b3f00, 6 s, 648 MB
        slice 0: fail in group1, expected group1, 4 cycles after the first wrong read (u_buffer.u_group[1].u_payload1 word 120 bit 20), faulty: u_payload1
        slice 1: fail in group0, expected group0, 4 cycles after the first wrong read (u_buffer.u_group[0].u_header word 165 bit 40), faulty: u_header
        slice 3: fail in group0, expected group0, 4 cycles after the first wrong read (u_buffer.u_group[0].u_payload0 word 90 bit 77), faulty: u_payload0 u_payload1 u_payload2 u_payload3
        slice 5: fail in table, expected table, 4 cycles after the first wrong read (u_lookup.u_table.u_macro word 37 bit 9), faulty: u_macro
    bist netlist mcp_top: 96 of 96 macros tested and passing without faults
    bist netlist mcp_top: 3 of 3 runs pass

In the bench runs the macros that are not counted as passing were tested
after their slice's fail flag had risen, or hold the planted faults. In
``bist_fault`` the headers of slice 1 in groups 1 and 2 and the payload
macros of slice 3 in groups 1 and 2 also read wrong data, after the flag.
Every fail flag rose 4 core cycles after the first wrong read. The three
runs repeat exactly from run to run.

3. Bad inputs
=============

The check was seen to fail on the inputs below.

===================================================== ==========================================================
Input                                                 Result
===================================================== ==========================================================
expected slice 0 fault in group 2 for ``bist_fault``  ``slice 0: BIST fail in group1, expected group2``
model copy planting slice 0's fault in group 0        ``slice 0: BIST fail in group0, expected group1``, and the
                                                      bench's own probe failed
slice netlist copy with one payload macro's write     ``0 complete March runs``, ``NOT TESTED`` on that macro in
enable tied low                                       every slice, BIST_STATUS 003f3f00, 60 of 96 passing
slice netlist path that does not exist                ``cannot read ...: No such file or directory``
time limit of 3 s                                     ``simulation stopped at its 3 s limit``, 96 macros without
                                                      a report
===================================================== ==========================================================

4. Not checked
==============

- The cells switch in zero time (no SDF), so the runs prove the BIST logic
  and its wiring to the macro pins, not timing.
- The macros are the behavioural models, not the kit's memories.
- The limit of two accesses in any three cycles per macro is not checked
  by these monitors.
- Scan enable is held low, and only seed 1 was run.
