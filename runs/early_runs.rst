.. ----------------------------------------------------------------------------
.. early_runs.rst  Early constraint runs and design description checks
.. ----------------------------------------------------------------------------

============================
Early Runs and Design Checks
============================

1. Runs
=======

The constraints of both levels were first judged by ``signoff run --early``,
on trial netlists from 09:57 and on placed DEFs from 10:00. These runs time
with ideal clocks and no parasitics, and judge taps, the SDC, constrained
endpoints and exceptions. Until 10:56 they read scratch configurations in
``build/sdc/cfg`` and wrote to ``build/signoff_sdc/*.scratch``, whose reports
hold only the last run. The console log of every run is kept in
``build/sdc``, and the table of ``runs.rst`` lists them. The lock and design
checks (``--only lock,design``) followed once the design descriptions
existed.

2. Failures and fixes
=====================

2.1 Port budgets
----------------

The first early runs failed the sdc check at both levels. The slice had
output and input delays in shift mode that no ``[[timing.port]]`` entry of its
sign-off configuration gave (``signoff/mcp_slice_early_first.txt``)::

    FAIL  sdc          18 of 20 items passed, 46 s
            fail input_delay/shift: cfg_bist_start, cfg_inject, cfg_tbl_addr[0] and 42 more:
            no [[timing.port]] gives input_ns (the SDC has [0, 0.32] ns as written at SS); ...

The top's functional constraints gave ``scan_in`` and ``scan_out`` a delay of
0 in both directions (``signoff/mcp_top_early_first.txt``)::

    FAIL  sdc          19 of 21 items passed, 52 s
            fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 57 more: [0, 0] ns
            as written at SS (max above 0)

Commit 3e39f61 gives every port a budget in both modes and treats the reset
and functional-mode scan ports as asynchronous, with bounds. The next runs
passed the sdc check, with 20 of 20 items in the slice (09:58) and 21 of 21 at
the top (09:59).

2.2 The top's first DEF
-----------------------

The first early run on a placed top (10:00) could not read the DEF
(``signoff/mcp_top_early_def.txt``)::

    ERROR placement    0 of 1 items passed, 33 s
            error run: openroad exited with 1: [WARNING ODB-0100] error: netlist
            component-pin (u_slice2, scan_in[9]) is not defined

The DEF joined a tenth scan input on each slice, while commit 7c7f154 had just
set S = 9. Once the top flow placed the top at S = 9 (commits c9a5c8e to
c000ad7), the early run on its DEF at 10:28 passed all 5 groups, with 31,206
timed endpoints, 28 exceptions and 578 excepted endpoints.

2.3 Design descriptions
-----------------------

``make slice-early`` (10:00) and ``make top-early`` (10:10), as well as a
direct slice run at 10:00, stopped at once::

    ERROR placement    0 of 1 items passed, 0 s
            error run: design: there is no file designs/mcp_slice.json

Commits b2273ca and 5e1934b add ``designs/mcp_slice.json`` and
``design.json``. From 10:56 on, the lock and design checks passed at both
levels in seven runs, and the early runs that read the design descriptions
passed at both levels on the synthesized netlists (11:01) and on the routed
DEFs (11:04 and 11:13).

3. Before and after
===================

The outcome of each failing item before and after its fix is listed below.

==================================  =====================  ==============================  ===============
Item                                Before                 After                           Fix
==================================  =====================  ==============================  ===============
slice sdc, shift-mode port budgets  FAIL, 18 of 20 items   PASS, 20 of 20 (09:58)          3e39f61
top sdc, functional scan ports      FAIL, 19 of 21 items   PASS, 21 of 21 (09:59)          3e39f61
top DEF read                        error, scan_in[9]      PASS, 5 of 5 groups (10:28)     c9a5c8e, S = 9
design description                  error, no file         lock and design PASS (10:56)    b2273ca, 5e1934b
==================================  =====================  ==============================  ===============

4. Not checked
==============

- Early runs judge no parasitics and no propagated clocks, so their passes
  say nothing of slack.
- The top's trial runs of 09:58 and 09:59 had no slice Liberty, so the paths
  into the slices were not judged there, and 60 scan pins had no driver yet.
- ``make slice-early`` and ``make top-early`` themselves have not been run
  again since they failed. No later run of either is kept in
  ``build/signoff_early``.
