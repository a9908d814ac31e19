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
[runs/closure.rst](runs/closure.rst) have the rest. Both levels' figures come
from their whole sign-off runs on the layouts built from the files of
025ad63: the slice's run at 025ad63 and the top's at a6a017e.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | whole run, 025ad63 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 28 checks passed; ir open, a fault of the tool (`tool:` row in `signoff/pending`) | whole run, a6a017e |
| Core clock, slice | 640 ps at SS, 5% OCV | setup +8.1 ps (SS), hold +1.6 ps (FF), both modes | whole run, 025ad63 |
| Core clock, top | 640 ps at SS, 5% OCV | all 42 slack items pass, both modes, SS/TT/FF (setup +1.0 ps, hold +7.0 ps) | whole run, a6a017e |
| Link rate | 800 Gb/s on each link | 800 Gb/s on the slowest link | bench `+test=peak_workload`, 025ad63 |
| Latency | 14 cycles plus the offset | 14 on every copy | bench, every run, 025ad63 |
| Size | about 260,000 cells, 96 SRAMs | 96 SRAMs; 255,591 cells routed (6 x 37,610 + 29,931); slice 29,030 synthesized | `make slice-final top-final`, 025ad63 |
| Slice utilization | 63% | 63.3% (cells, taps and SRAMs over the core) | routed slice, 025ad63 |
| Outline | about 1:1.8, slices in one column, channels at most 10 um | 436.05 x 786.51 um (1:1.80), channels 8.37 um | `make top-check`, 025ad63 |
| Static IR drop | 3% at 1.25 x peak (0.6% slice, 1.8% top at peak) | slice 0.472% VDD, 0.514% VSS at 100.1 mW | whole run, 025ad63 |
| | | top: sign-off reads 10.07% VDD and 4.41% VSS at the node where it loads a whole slice (open, `tool:`); own checks 1.126% and 1.573% (`make top-ir-upper`), 1.60% and 1.57% (`make top-ir`) | whole runs, 025ad63; [runs/closure.rst](runs/closure.rst) |
| SLVT share | at most 25% of cells | 6.4% of the whole port | `make netchecks`, placed netlists of 025ad63 |
| Scan balance | chains within 5% | 58 chains of 1,022 to 1,055 flip-flops (3.1%) | `make top-check`, 025ad63 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | whole runs |
| Mutants | 26 of 30, 14 of 20 in control | top 29/30 and 18/20, slice 30/30 and 20/20 | whole runs |
| Equivalence | last netlist equal to the RTL | proved at both levels | whole runs |
| LVS, DRC (slice) | no error beyond a stock block's | both pass; the deck passed on four draws of 91 of 455 windows (the run's own and `--seed` 2, 3 and 4) | whole run and `--only drc --seed N`, 025ad63 |
| LVS, DRC (top) | no error beyond a stock block's | both pass; the deck ran on 696 of 3,476 windows | whole run, a6a017e |

## Status

The slice signs off: its whole run at 025ad63 ends in SIGNOFF PASS. The top's whole run at
a6a017e ends in SIGNOFF OPEN: 28 checks pass, among them slack, drc, lvs and
levels, and the one open check is ir, whose solver loads each slice at a
single node, a fault of the tool.
Both runs' figures stand in [runs/signoff.csv](runs/signoff.csv), and every
open item stands in [signoff/pending](signoff/pending) with its figure and
cause.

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
  ends, no M4-M5 via within 120 nm of a macro's signal pins, extra M5 pairs
  at row ends, and three 2 um M9 straps under each bump pad. The slice's
  drop is 0.472% and 0.514% against 0.6%.
- Deck markers: V1.S.3 (M2 followpins), M9.W.5 (M9 straps no wider than
  2 um) and M4.S.2 (no supply via near a macro's signal pins) are gone; the
  top's deck passes on its sample and the slice's on four draws.
- A scripted ECO stage on the routed layout of both levels
  (`flow/scripts/eco_hold.tcl`). It and the stage reports time each corner in
  a mode of its own (`flow/scripts/corner_modes.tcl`), so that the port
  budgets count from the register that sign-off takes at that corner; the
  flow's last figures (slice +6.8 ps and +4.0 ps, top +1.7 ps and +5.2 ps)
  agree with sign-off's in sign.
- Flat timing of the top with its six routed slices (`make top-flat`, own
  check): every path between the levels meets, by 8.4 ps at least
  ([runs/flat/flat_summary.txt](runs/flat/flat_summary.txt)).
- Project checks on the final netlists: scan shift through all 58 chains,
  four-state reset at both levels, SLVT share, floorplan and scan balance.

Open:

- Static drop at the top in sign-off (`mcp_top:ir`, a fault of the tool):
  the solver loads each slice's whole current at one node and reads 10.07%
  there; tried again with signoff 1.6d, with the same result. Two own checks
  stand in and pass (1.126% and 1.573%, 1.60% and 1.57% against 1.8%), and
  with the slice's sign-off drop the port comes to 2.00% and 2.61% at 1.25
  times peak against 3% ([runs/closure.rst](runs/closure.rst), section 5.3).
- Flat timing, which sign-off does not judge: the top's spine and
  configuration arrivals exceed the slices' input budgets by up to 10.7 ps,
  the earliest spine arrival lies up to 15.7 ps before their 0 ps minimum,
  and in_valid misses setup by 7.1 ps against a mean clock that counts the
  slices' registers; the flat session still times both corners in one mode.
- In the flow's sessions the modes after the first read their constraints
  while the earlier corners' scenes exist, and sign-off's budget script
  measures the reference register over every scene, so the fast corner's
  reference is not quite sign-off's (210.7 against 209.9 ps on a slice layout).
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
checks on the netlists. A clean run of commit a6a017e passed all 15 steps in
about 21 minutes on 15 cores, beside a sign-off run, and its slice and top
DEFs equal, bit for bit, those that the whole sign-off runs judged. A clean
run of 4c5b235, after the last flow change (comments and the supply-via
hook's net loop), passed all 15 steps in about 17 minutes with the same
DEFs.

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
