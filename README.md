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
[runs/runs.rst](runs/runs.rst) has the rest.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, slice | 640 ps at SS, 5% OCV | setup +6.3 ps (SS); hold -2.2 ps at FF on two spine inputs (open) | whole sign-off, 0b31559 |
| Core clock, top | 640 ps at SS, 5% OCV | all 42 slack items pass, both modes, SS/TT/FF (setup +12.6 ps SS, hold +9.1 ps FF) | sign-off timing, closure_3, 8c09d1e; whole top sign-off, 896ef87 |
| Link rate | 800 Gb/s on each link | 800 Gb/s on the slowest link | bench `+test=peak_workload`, 0459f4a |
| Latency | 14 cycles plus the offset | 14 on every copy | bench, every run, 0459f4a |
| Size | about 260,000 cells, 96 SRAMs | 96 SRAMs; 189,286 cells synthesized (6 x 29,116 + 14,590), 257,437 routed (6 x 37,743 + 30,979) | `make slice-final top-final`, 93421df |
| Slice utilization | 63% | 63.3% (cells, taps and SRAMs over the core) | routed slice, 36e2d92 |
| Outline | about 1:1.8, slices in one column, channels at most 10 um | 436.05 x 786.51 um (1:1.80), channels 8.37 um | `make top-check`, 93421df |
| Static IR drop | 3% at 1.25 x peak (0.6% slice, 1.8% top at peak) | slice 4.45% VDD, 4.21% VSS (open) | sign-off ir, [runs/ir/first_ir.rst](runs/ir/first_ir.rst) |
| | | top 3.27% VDD, 3.28% VSS (open) | whole top sign-off, 896ef87 |
| SLVT share | at most 25% of cells | 6.9% of the whole port | `make top-slvt`, placed netlists |
| Scan balance | chains within 5% | 58 chains of 1,022 to 1,057 flip-flops (3.4%) | `make top-check`, 93421df |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage, 0459f4a |
| Mutants | 26 of 30, 14 of 20 in control | top 29/30 and 18/20, slice 30/30 and 20/20 | sign-off mutants, 0459f4a |
| Equivalence | last netlist equal to the RTL | proved at both levels | `make slice-equiv top-equiv`, CI |
| LVS, DRC (slice) | no error beyond a stock block's | LVS passes; DRC 52 V1.S.3 markers (open) | whole sign-off, 0b31559 |
| LVS, DRC (top) | no error beyond a stock block's | LVS passes; DRC 254 V1.S.3, 80 M4.S.2, 9 M9.W.5 markers (open) | whole sign-off, 896ef87 |

## Status

The design is not signed off: no level gives SIGNOFF PASS yet. Every open
item stands in [signoff/pending](signoff/pending) with its figure and cause.

Closed:

- Specification, interface and review documents; reference model with its
  tests and the generated cases.
- RTL of both levels at full size, pipelined for 640 ps, with the second
  review's four cases built in (late write only against a real read,
  synchronized core-in-reset flag with registered PREADY and PSLVERR, table
  requests held while BIST runs, traffic enable cleared by either reset).
- RTL freeze at commit dd5fdda (the RTL of `rtl/` has not changed since).
  The routed slice gives 339.012 x 119.07 um of core (341.172 x 121.23 um
  of die) at 63.3% utilization, and six of them with their channels and the
  west and east strips give a die of 436.05 x 786.51 um. Later RTL changes
  need a reason from a report, a review or a failing test.
- Testbench: eleven runs pass at both levels with 100% line and branch
  coverage and the mutant bars met; the top's gate-level runs pass in its
  whole sign-off run.
- Both levels routed from committed files with no router or antenna
  marker, GDS merged, the slice's hand-off views written per corner; the
  top's timing passes sign-off in both modes at every corner; flat timing
  of both levels runs in CI.

Open:

- Static IR drop at both levels, several times the limits with the grid in
  the flow. A second grid (M2 followpins, M5 every 2.7 um) read 0.774% and
  1.415% in the slice and 1.278% and 1.159% at the top (without the slices'
  current), but cost 11.5 ps of slice setup and 23.5 ps of top setup, so it
  is recorded in [runs/ir/second_ir.rst](runs/ir/second_ir.rst) and not yet
  in the flow.
- Slice hold of -2.2 ps at the fast corner on two spine inputs, and 52
  V1.S.3 spacing markers in the slice's DRC.
- The top's whole sign-off run at 896ef87 passed 26 checks and failed ir
  and drc: 254 V1.S.3, 80 M4.S.2 and 9 M9.W.5 markers, the last because the
  16 um M9 bump straps exceed the deck's 2 um maximum width
  ([runs/signoff/mcp_top_whole_first.txt](runs/signoff/mcp_top_whole_first.txt)).
  Its `levels` check rests on a slice whose own run does not pass, and
  runs/signoff.csv has not been recorded.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model tests, the sign-off command's lock, design, bench and
mutant checks at both levels, the flow of both levels from RTL through
detailed routing with the floorplan check and the early sign-off checks on
each placed design, the top's flat timing, a gate on the last stage's slack
and router markers against `signoff/pending`, the equivalence proof of each
level's last netlist against the RTL, and the scan shift, reset and SLVT
checks on the netlists. A clean run of commit 5c2a497 passed all 15 steps in
about 20 minutes on 15 cores.

The main make targets are listed below.

| Target | Result |
|---|---|
| `make slice-place`, `top-place` | synthesized, floorplanned, scan-stitched and placed level, `build/LEVEL/place.def` |
| `make slice-final`, `top-final` | routed level with its database, netlist, parasitics and GDS, `build/LEVEL/final.*` |
| `make slice-views` | the slice's LEF and one Liberty view per corner for the top, `build/mcp_slice/views/` |
| `make top-flat` | flat timing of the top with the six routed slices, both modes, slow and fast corners |
| `make slice-check`, `top-check` | placed design against the floorplan and scan targets |
| `make slice-early`, `top-early` | early sign-off checks on the placed DEF |
| `make slice-equiv`, `top-equiv` | last netlist proved equal to the RTL |
| `make netchecks` | scan shift through every chain, four-state reset check, SLVT share |
| `make slice-ir`, `top-ir` | static IR maps at peak and 1.25 times peak |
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
