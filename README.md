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

## Release 1.1

Release 1.1 is commit 0a4bc6f. It differs from release 1.0 (c02a1ff) only
in the bump map: the bumps now form a checkerboard of VDD and VSS, so that
each rail has bumps beside both edges, and the top's M9 straps are cut into
one segment a bump. `make signoff`, run once from a clean clone of 0a4bc6f on
15 cores, rebuilt both levels and produced the figures below, and ended with
exit status 0 ([runs/release_1_1.rst](runs/release_1_1.rst)). The slice is
signed off: its run ends in SIGNOFF PASS. The top's run ends in SIGNOFF OPEN,
with every check passed but ir, whose solver loads each slice's whole current
at one node, a fault of the tool that stays open as a `tool:` row. The own
check that stands in for it, the drop of the top's whole grid
(`make top-ir-upper`), passes on both rails, and every other project check
passes. Release 1.0 and its release-bar runs are recorded in
[runs/release.rst](runs/release.rst); `signoff run --release` has not been
run on release 1.1.

## Targets and results

The table below holds each target of the requirements against the release
1.1 build's measurement. Sign-off figures come from the `signoff` command,
figures of own checks from the project's scripts, and both stand in
[runs/signoff.csv](runs/signoff.csv) and [runs/release_1_1.rst](runs/release_1_1.rst).
Earlier runs are in the run table [runs/runs.rst](runs/runs.rst) and the
record [runs/closure.rst](runs/closure.rst).

| Target | Required | Measured at 0a4bc6f (release 1.1 build) | Check |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | `signoff` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 27 checks passed; ir open, a fault of the tool (`tool:` row in `signoff/pending`) | `signoff` |
| Core clock, slice | 640 ps at SS, 5% OCV | setup +8.1 ps (SS), hold +2.6 ps (FF), both modes | `signoff` |
| Core clock, top | 640 ps at SS, 5% OCV | all 42 slack items pass, both modes, SS/TT/FF (setup +14.4 ps, hold +3.8 ps), timed on the slice's views held to the budgets | `signoff` |
| Budgets between the levels | each level within the other's budgets | every slice pin inside its budget at both corners, least margin 2.2 ps (a configuration output's minimum at SS) and 6.4 ps (a spine input at SS) | `make top-flat` (own) |
| Clock at the port registers | skew within the 75 ps that the budgets hold | 63.3 ps (SS) and 69.1 ps (FF) among the 4,039 link port registers | `make top-port-clock` (own) |
| Link rate | 800 Gb/s on each link | 800 Gb/s on the slowest link | bench `+test=peak_workload` |
| Latency | 14 cycles plus the offset | 14 on every copy | bench, every run |
| Size | about 260,000 cells, 96 SRAMs | 96 SRAMs; 254,905 cells routed (6 x 37,610 + 29,245); slice 29,030 synthesized | flow |
| Slice utilization | 63% | 63.3% (cells, taps and SRAMs over the core) | flow |
| Outline | about 1:1.8, slices in one column, channels at most 10 um | 436.05 x 786.51 um (1:1.80), channels 8.37 um | `make top-check` |
| Static IR drop | 3% at 1.25 x peak (0.6% slice, 1.8% top at peak) | slice 0.472% VDD and 0.514% VSS at peak | `signoff` |
| | | top: sign-off reads 7.56% VDD and 6.03% VSS at the nodes where it loads a whole slice (open, `tool:`); the own check of the whole grid reads 1.356% VDD and 1.655% VSS at peak, and the port 2.28% and 2.71% at 1.25 x peak with the slice's drop | `signoff`, `make top-ir-upper` (own) |
| SLVT share | at most 25% of cells | 13.3% of the whole port | `make netchecks` (own) |
| Scan balance | chains within 5% | 58 chains of 1,022 to 1,055 flip-flops (3.1%), all shifted on the routed netlists | `make top-check`, `make netchecks` (own) |
| Memory BIST | all 96 macros, proven on the final netlist | 96 of 96 tested and passing on the whole final netlist; every planted fault found in its slice and bank group | `make bist-netlist` (own) |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff` |
| Mutants | 26 of 30, 14 of 20 in control | slice 30/30 and 20/20, top 29/30 and 19/20 | `signoff` |
| Equivalence | last netlist equal to the RTL | proved at both levels | `signoff` |
| LVS, DRC | no error beyond a stock block's | slice: both pass; top: both pass; the deck ran on 696 of 3,476 windows | `signoff` |

## Status

The slice is signed off: its run in the release 1.1 build ends in SIGNOFF
PASS. The top is not signed off by the command: its run ends in SIGNOFF
OPEN, and its one open check is ir, a fault of the tool, for which the
project's own check of the whole grid stands in and passes. `make signoff`
passed every step at 0a4bc6f. Both runs' figures stand in
[runs/signoff.csv](runs/signoff.csv), and every open item stands in
[signoff/pending](signoff/pending) with its figure and cause. The figures of
this README come from the release 1.1 build at 0a4bc6f unless a row says
otherwise.

Closed:

- Specification, interface and review documents; reference model with its
  tests and the generated cases. The interface states the outcome, or that
  the order is free, wherever requests meet on one register, stream, macro,
  link slot or bank group, with the test that shows each rule.
- RTL of both levels at full size, pipelined for 640 ps, frozen at dd5fdda
  and changed once since, at 951512e.
- Testbench: eleven runs pass at both levels with 100% line and branch
  coverage and the mutant bars met, on RTL and on the routed netlists. The
  macro models log every access in the BIST runs, which kills the table BIST
  rate survivor, and the exact BIST end check rests on the read-after-write
  rule of the interface.
- Power grid of both levels and the bump map (Specification, section 13.1):
  the bumps form a checkerboard of VDD and VSS, so that both rails have bumps
  beside both edges, and the top's own drop check of its whole grid reads
  1.356% on VDD and 1.655% on VSS at peak, against 1.8% (1.805% on VSS with
  the alternating columns of release 1.0); the deck markers of earlier
  passes.
- Budgets between the levels (Specification, section 12.4). The top closes on
  slice timing views that hold each slice port to its budget, in its flow and
  in its sign-off, and flat timing of the whole port holds every slice pin to
  its budget at both corners. Sign-off's reference register is taken at
  every corner in the flow too.
- The port's clock model (Specification, section 12.5): insertion delay and
  skew at the port registers, within the 75 ps that the budgets allow after
  the routed ECO balanced the slices' clock pins.
- Memory BIST over all 96 macros proven on the whole final netlist.
- Hand-off views of both levels (`make views`) and the integration notes.
  The top's timing models at every corner, in func and in shift mode, are
  within 1.2 ps of flat timing on every port path (`make views` in the
  working tree on the release 1.1 layouts, after 0a4bc6f).
- The event counters' saturation, which no simulation reaches, is proved
  with the counter's other rules from any count (`make counter-proof`).
- `make signoff`, which rebuilds both levels and runs sign-off and every
  project check from one command.

Open:

- Static drop at the top in sign-off (`mcp_top:ir`, a fault of the tool):
  the solver loads each slice's whole current at one node and reads 7.56%
  and 6.03% there (10.07% and 4.41% in release 1.0), with signoff 1.6d as
  with its earlier version. The own check of the whole grid stands in.
- Mutant survivor 12 at the top (the south spine bank's reset held
  released), which no check at the port's pins can see, and survivor 100
  (the end of the BIST's issuing), which changes no output; both are listed
  with the tests tried in `signoff/pending`.
- The SRAMs' timing and power are typical-only estimates.
- The flat budget check subtracts the slice's own slack taken with an ideal
  edge at its inputs, so an input's hold margin there is a little
  optimistic. OpenROAD's drop solver reads about 10% less than the own check
  on the same grid, which is not explained.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model tests, the proof of the event counter's rules, the
sign-off command's lock, design, bench and mutant checks at both levels, the flow of both levels from RTL through
detailed routing and the ECO stage, with the floorplan check and the early
sign-off checks on each placed design, the top's flat timing with the budget
and port clock checks, a gate on the last stage's slack and router markers
against `signoff/pending`, the equivalence proof of each level's last netlist
against the RTL, and the scan shift, reset, SLVT and whole-netlist BIST
checks on the routed netlists. A clean run of 441b596 passed all 16 steps in
about 20 minutes on 15 cores, and its slice and top DEFs equal, bit for bit,
those of the release 1.1 build; the commit after it only names that run.

The sign-off of both levels is one command,

    make signoff

which rebuilds both levels to GDS, runs `signoff run --record` on the slice
and then on the top, each with its own `--out`, then the project's own
checks, and writes `build/signoff_all/summary.txt` with the commit and every
verdict. It ends non-zero when any of them fails or cannot run.

The main make targets are listed below.

| Target | Result |
|---|---|
| `make signoff` | both levels rebuilt, sign-off of both, every project check, `build/signoff_all/summary.txt` |
| `make slice-place`, `top-place` | synthesized, floorplanned, scan-stitched and placed level, `build/LEVEL/place.def` |
| `make slice-final`, `top-final` | routed level with its database, netlist, parasitics and GDS, `build/LEVEL/final.*` |
| `make slice-eco`, `top-eco` | the routed level after the ECO stage for hold, setup and the slices' clock pins, `build/LEVEL/eco.odb` |
| `make slice-views` | the slice's LEF, one Liberty view per corner and each port's own slack, `build/mcp_slice/views/` |
| `make views` | hand-off views of both levels with a checksum manifest, the top's models in func and shift mode compared with flat timing at every corner, `build/views/` |
| `make top-flat` | flat timing of the top with the six routed slices, each corner in a mode of its own, every slice pin against its budget |
| `make top-port-clock` | insertion delay and skew at the port registers, link ports timed from them |
| `make slice-check`, `top-check` | placed design against the floorplan and scan targets |
| `make slice-early`, `top-early` | early sign-off checks on the placed DEF |
| `make slice-equiv`, `top-equiv` | last netlist proved equal to the RTL |
| `make netchecks` | scan shift through every chain, four-state reset check, SLVT share, BIST on the whole final netlist |
| `make bist-netlist` | memory BIST over all 96 macros on the whole final netlist |
| `make slice-ir`, `top-ir` | static IR maps at peak and 1.25 times peak at an activity of 0.5 |
| `make top-ir-upper` | the top's drop on its whole grid, M1 to M9, with every cell's workload power and each slice spread over its landings, after both levels' sign-off runs |
| `make counter-proof` | the event counter's rules, saturation included, proved from any count; the proof must fail on a copy that wraps |
| `python3 model/test_model.py` | reference model tests |

`build/` should be a link to a folder outside the checkout, for example
`ln -s /var/cache/mcp/build build`. Every stage is redone when the content
of its inputs changes.

## Required tools

The project needs the machine's `signoff` command, which is its sign-off:
`signoff run signoff/mcp_slice.toml` and then `signoff run
signoff/mcp_top.toml`. It also needs OpenROAD-flow-scripts with the ASAP7
platform (`FLOW_HOME`), OpenROAD, Verilator, Python 3 with NumPy,
ImageMagick, and SymbiYosys with Yosys and Z3 for the counter proof. The synthesis tool, the layout tool, the simulator and the
equivalence checker that the flow calls, with their versions and the step
that each runs, are listed in [tools/README.rst](tools/README.rst); their
command lines are in `tools/` and nowhere else.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and the SRAM simulation models |
| `model/` | cycle-level reference model with the serial CRC |
| `tests/` | generated cases, scan, reset and BIST check benches, the counter proof |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings by level and the layout scripts |
| `scripts/` | project checks, the CI steps and `make signoff` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, report excerpts and pictures |
| `tools/` | everything that names the team's tools |
