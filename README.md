# Wirksworth-MCP

Wirksworth-MCP is one scheduled multicast fan-out port of a dataflow
accelerator, implemented on ASAP7 for a core clock of 1,562.5 MHz (640 ps).
It receives one flit stream (512-bit payload, 32-bit header, CRC-32) on its
west edge and sends a copy of each flit on up to six outbound links on its
east edge, each copy after 14 core cycles plus the release offset that the
stream's table entry gives on that link. The top level `mcp_top` holds the
ingress, the broadcast spine and the APB register block. The partition
`mcp_slice` holds the replication table, the 768-flit copy buffer in three
bank groups, the egress with its CRC regeneration, and the memory BIST. It
is hardened once and placed six times. The port has 96 SRAM macros.

<img src="runs/mcp_top_final.png" alt="Routed top level with its six slices" width="220">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst) and the integration notes are
[doc/integration.rst](doc/integration.rst).

## Targets and results

The table below holds each target of the requirements against the latest
measurement. Sign-off figures come from the `signoff` command, flow figures
from the flow's own stage reports; each names its commit, and the run table
[runs/runs.rst](runs/runs.rst) and the record
[runs/closure.rst](runs/closure.rst) have the rest. The slice's figures come
from its whole sign-off run at a64d02b and the top's from its whole run at
98bcfd8, both on layouts built from the files of 39d8d37 and earlier.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed; the top's deck sample found M4.S.2 markers inside the slice that the slice's sample missed (open) | whole run, a64d02b |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 27 checks passed, ir and drc failed (both listed in `signoff/pending`) | whole run, 98bcfd8 |
| Core clock, slice | 640 ps at SS, 5% OCV | setup +7.1 ps (SS), hold +1.5 ps (FF), both modes | whole run, a64d02b |
| Core clock, top | 640 ps at SS, 5% OCV | all 42 slack items pass, both modes, SS/TT/FF (setup +0.7 ps, hold +2.0 ps) | whole run, 98bcfd8 |
| Link rate | 800 Gb/s on each link | 800 Gb/s on the slowest link | bench `+test=peak_workload`, a64d02b |
| Latency | 14 cycles plus the offset | 14 on every copy | bench, every run, a64d02b |
| Size | about 260,000 cells, 96 SRAMs | 96 SRAMs; 252,937 cells routed (6 x 37,125 + 30,187); slice 29,021 synthesized | `make slice-final top-final`, whole slice run |
| Slice utilization | 63% | 63.3% (cells, taps and SRAMs over the core) | routed slice, `make slice-final` |
| Outline | about 1:1.8, slices in one column, channels at most 10 um | 436.05 x 786.51 um (1:1.80), channels 8.37 um | `make top-check` |
| Static IR drop | 3% at 1.25 x peak (0.6% slice, 1.8% top at peak) | slice 0.450% VDD, 0.559% VSS at 99.4 mW | whole run, a64d02b |
| | | top: sign-off reads 9.999% VDD and 4.38% VSS at the node where it loads a whole slice (open, `tool:`); own checks 1.118% and 1.562% (`make top-ir-upper`), 1.61% and 1.56% (`make top-ir`) | whole run, 98bcfd8; [runs/closure.rst](runs/closure.rst) |
| SLVT share | at most 25% of cells | 7.3% of the whole port | `make top-slvt`, placed netlists |
| Scan balance | chains within 5% | 58 chains of 1,022 to 1,055 flip-flops (3.1%) | `make top-check` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | whole runs |
| Mutants | 26 of 30, 14 of 20 in control | top 29/30 and 18/20, slice 30/30 and 20/20 | whole runs |
| Equivalence | last netlist equal to the RTL | proved at both levels | whole runs, `make slice-equiv top-equiv` |
| LVS, DRC (slice) | no error beyond a stock block's | both pass on the slice's own deck sample (91 of 455 windows); the M4.S.2 markers of the top lie inside the slice | whole run, a64d02b |
| LVS, DRC (top) | no error beyond a stock block's | LVS passes; DRC 92 M4.S.2 markers inside the slices at two macro pin edges (open) | whole run, 98bcfd8 |

## Status

The slice signs off: its whole run at a64d02b ends in SIGNOFF PASS and its
figures stand in [runs/signoff.csv](runs/signoff.csv). The top does not sign
off: its whole run at 98bcfd8 ends in SIGNOFF FAIL: 27 checks pass, among them
slack, lvs and levels, and ir and drc fail. The ir check loads each slice at
a single node, and the deck found 92 M4.S.2 markers inside the slices. Every open
item stands in [signoff/pending](signoff/pending) with its figure and cause.

Closed:

- Specification, interface and review documents; reference model with its
  tests and the generated cases.
- RTL of both levels at full size, pipelined for 640 ps, with the second
  review's four cases built in. The RTL was frozen at dd5fdda and changed
  once since, at 951512e, because the routed slices' timing reports showed no
  window between hold and setup on the table's address registers: the
  table's command is now selected after the edge-3 registers, with the same
  command reaching the macro in the same cycle.
- Testbench: eleven runs pass at both levels with 100% line and branch
  coverage and the mutant bars met, on RTL and on the routed netlists.
- Power grid of both levels (Specification, section 13.1): M2 followpins,
  M5 every 2.7 um with an offset clear of the macros' pin edges and of row
  ends, extra M5 pairs at row ends, and three 2 um M9 straps under each bump
  pad. The slice's drop is 0.450% and 0.559% against 0.6%.
- Deck markers of the first pass: V1.S.3 (M2 followpins) and M9.W.5 (M9
  straps no wider than 2 um) are gone, and the M4.S.2 places of the first
  pass are clear, though the same fault stands at two other pin edges (see
  Open).
- A scripted ECO stage on the routed layout of both levels
  (`flow/scripts/eco_hold.tcl`), which closed the slice's hold and setup at
  sign-off, and the top's slack in sign-off at every corner and mode.
- Both layouts rebuild bit for bit from a clean checkout: CI's slice and top
  DEFs equal those that sign-off judged.

Open:

- DRC of the top (`mcp_top:drc`): 92 M4.S.2 markers inside the slices,
  where an M5 strap 87 to 91 nm inside a macro's pin edge lands a via on
  the macro's M4 supply pins 35 to 39 nm from the signal pin wires. The grid
  script's keep-out band reaches 63 nm into the macro from its pin edge and
  must reach 92 nm; with it the slice and the top have to be built and run
  whole again. The slice's own run passed on a sample of the deck's windows
  that held none of these places, so the same markers stand in the slice.
- Static drop at the top in sign-off (`mcp_top:ir`, a fault of the tool):
  the solver loads each slice's whole current at one node and reads 9.999%
  there. Two own checks stand in and pass (1.118% and 1.562%, 1.61% and
  1.56% against 1.8%), and with the slice's sign-off drop the port comes to
  1.96% and 2.65% at 1.25 times peak against 3%
  ([runs/closure.rst](runs/closure.rst), section 4).
- Flat timing of the top with its slices, which sign-off does not judge,
  shows -7.9 ps of setup on three spine paths into slice 5, -3.0 ps of hold
  at the outbound ports and -35.1 ps at the inbound ports against a mean
  clock that counts the slices' registers, and the top's spine and
  configuration arrivals exceed the slices' input budgets by up to 48.3 ps
  ([runs/closure.rst](runs/closure.rst), section 4).
- The flow's own report of the routed top gives -7.4 ps of setup on the same
  spine paths and -2.0 ps of hold at inbound ports whose hold chains it keeps
  dont_touch; both are listed in `signoff/pending` for the CI gate.
- Three mutant survivors at the top and the exact BIST end check of the
  bench, as listed in `signoff/pending`.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model tests, the sign-off command's lock, design, bench and
mutant checks at both levels, the flow of both levels from RTL through
detailed routing and the ECO stage, with the floorplan check and the early sign-off checks on
each placed design, the top's flat timing, a gate on the last stage's slack
and router markers against `signoff/pending`, the equivalence proof of each
level's last netlist against the RTL, and the scan shift, reset and SLVT
checks on the netlists. A clean run of commit 3fe05bb passed all 15 steps in
about 20 minutes on 15 cores, and its slice and top DEFs equal, bit for bit,
those that the whole sign-off runs judged.

The main make targets are listed below.

| Target | Result |
|---|---|
| `make slice-place`, `top-place` | synthesized, floorplanned, scan-stitched and placed level, `build/LEVEL/place.def` |
| `make slice-final`, `top-final` | routed level with its database, netlist, parasitics and GDS, `build/LEVEL/final.*` |
| `make slice-eco`, `top-eco` | the routed level after the ECO stage for hold and setup, `build/LEVEL/eco.odb` |
| `make slice-views` | the slice's LEF and one Liberty view per corner for the top, `build/mcp_slice/views/` |
| `make top-flat` | flat timing of the top with the six routed slices, both modes, slow and fast corners |
| `make slice-check`, `top-check` | placed design against the floorplan and scan targets |
| `make slice-early`, `top-early` | early sign-off checks on the placed DEF |
| `make slice-equiv`, `top-equiv` | last netlist proved equal to the RTL |
| `make netchecks` | scan shift through every chain, four-state reset check, SLVT share |
| `make slice-ir`, `top-ir` | static IR maps at peak and 1.25 times peak |
| `make top-ir-upper` | the top's drop on M6 to M9 with each slice spread over its landings, after both levels' sign-off runs |
| `python3 model/test_model.py` | reference model tests |

`build/` should be a link to a folder outside the checkout, for example
`ln -s /var/cache/mcp/build build`. Every stage is redone when the content
of its inputs changes.

## Required tools

The project needs the machine's `signoff` command, which is its sign-off:
`signoff run signoff/mcp_slice.toml` and then `signoff run
signoff/mcp_top.toml`. It also needs OpenROAD-flow-scripts with the ASAP7
platform (`FLOW_HOME`), OpenROAD, Verilator and Python 3. The synthesis
tool, the layout tool, the simulator and the equivalence checker that the
flow calls, with their versions and the step that each runs, are listed in
[tools/README.rst](tools/README.rst); their command lines are in `tools/`
and nowhere else.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and the SRAM simulation models |
| `model/` | cycle-level reference model with the serial CRC |
| `tests/` | generated cases, scan and reset check benches |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings by level and the layout scripts |
| `scripts/` | project checks and the CI steps |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, report excerpts and pictures |
| `tools/` | everything that names the team's tools |
