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

## Release 1.2

Release 1.2 is commit f9f3815. It adds spare cells to both levels, so that a
logic fix after the base layers have been released can be made in metal
alone: 375 spares in 15 clusters in the slice and 302 in 12 clusters at the
top, each beside the logic that it serves (Specification, section 15, and
[doc/integration.rst](doc/integration.rst), section 9). With them came a
slice clock tree of explicit leaf clusters, a top ECO that also mends the
typical corner and sizes repeaters on the register block's read paths, top
M7 straps with the kit's V6 bar vias in place of via arrays that the deck
flags, five more testbench checks from another mutant draw, and a top ECO
that clocks the inbound capture registers through one more buffer, so that
the link port registers' clocks stay within the 75 ps that the link budgets
hold (Specification, section 12.5). `make signoff`, run once from a clean
clone of f9f3815 on 15 cores, rebuilt both levels and produced the figures
below ([runs/release_1_2.rst](runs/release_1_2.rst)). The slice is signed
off: its run ends in SIGNOFF PASS. The top's run ends in SIGNOFF OPEN with
every check passed but ir, whose solver loads each slice's whole current at
one node, a fault of the tool that stays open as a `tool:` row; the own
check of the top's whole grid passes. Every project check passed, and every
link port and slice pin meets its budget in flat timing.

Commit 6d2dd7f removed a setting of the slice's flow that nothing reads,
and 800330b mended CI's listed-miss gate. `make signoff` from a clean clone
of 800330b rebuilt both levels with the release 1.2 DEFs, bit for bit, and
read every figure of the release again
([runs/rebuild_800330b.rst](runs/rebuild_800330b.rst)).

Commits 9e3971c and 506be83 run the testbench at each bank-group count that
the specification allows, G = 2, 3 and 4, with the planted faults that it
must catch (`make groups-bench`); the RTL and the layouts did not change.
`make signoff` from a clean clone of 506be83 rebuilt both levels with the
release 1.2 DEFs, passed the new step and read every figure of the release
again ([runs/rebuild_506be83.rst](runs/rebuild_506be83.rst)).

The first candidate for release 1.2, e792500, failed its bar on the port
registers' clock skew (83.9 ps at the slow corner and 79.2 ps at the fast
one); its run is kept in the release record. Release 1.1 is commit 0a4bc6f:
the checkerboard bump map ([runs/release_1_1.rst](runs/release_1_1.rst)).
Release 1.0 is commit c02a1ff, with its release-bar runs
([runs/release.rst](runs/release.rst)).

## Targets and results

The table below holds each target of the requirements against the release
1.2 build's measurement. Sign-off figures come from the `signoff` command,
figures of own checks from the project's scripts, and both stand in
[runs/signoff.csv](runs/signoff.csv) and [runs/release_1_2.rst](runs/release_1_2.rst),
which also compares them with release 1.1. Earlier runs are in the run table
[runs/runs.rst](runs/runs.rst) and the record [runs/closure.rst](runs/closure.rst).

| Target | Required | Measured at f9f3815 (release 1.2 build) | Check |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | `signoff` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 27 checks passed; ir open, a fault of the tool (`tool:` row in `signoff/pending`) | `signoff` |
| Core clock, slice | 640 ps at SS, 5% OCV | setup +3.3 ps (SS), hold +3.7 ps (FF), both modes | `signoff` |
| Core clock, top | 640 ps at SS, 5% OCV | all 42 slack items pass, both modes, SS/TT/FF (setup +13.5 ps, hold +4.5 ps), timed on the slice's views held to the budgets | `signoff` |
| Budgets between the levels | each level within the other's budgets | every slice pin and every link port inside its budget at both corners | `make top-flat` (own) |
| Clock at the port registers | skew within the 75 ps that the budgets hold | 64.1 ps (SS) and 69.8 ps (FF) among the 4,039 link port registers (release 1.1: 63.3 and 69.1 ps; first candidate e792500: 83.9 and 79.2 ps) | `make top-port-clock` (own) |
| Link rate | 800 Gb/s on each link | 800 Gb/s on the slowest link | bench `+test=peak_workload` |
| Latency | 14 cycles plus the offset | 14 on every copy | bench, every run |
| Size | about 260,000 cells, 96 SRAMs | 96 SRAMs; 260,257 cells routed (6 x 38,069 + 31,843), 2,552 of them spares (375 a slice, 302 at the top); slice 29,030 synthesized | flow |
| Slice utilization | 63% | 63.6% with the spares (cells, taps and SRAMs over the core) | flow |
| Spare cells | about 1% of each level's cells, in clusters beside the logic | 375 in the slice, 302 at the top, each within 2.1 um of its cluster's centre, every served register within 80 um of a cluster | `make spares` (own) |
| Outline | about 1:1.8, slices in one column, channels at most 10 um | 436.05 x 786.51 um (1:1.80), channels 8.37 um | `make top-check` |
| Static IR drop | 3% at 1.25 x peak (0.6% slice, 1.8% top at peak) | slice 0.484% VDD and 0.530% VSS at peak | `signoff` |
| | | top: sign-off reads 6.27% VDD and 6.14% VSS at the nodes where it loads a whole slice (open, `tool:`); the own check of the whole grid reads 1.419% VDD and 1.409% VSS at peak, and the port 2.38% and 2.42% at 1.25 x peak with the slice's drop | `signoff`, `make top-ir-upper` (own) |
| SLVT share | at most 25% of cells | 12.6% of the whole port | `make netchecks` (own) |
| Scan balance | chains within 5% | 58 chains of 1,022 to 1,055 flip-flops (3.1%), all shifted on the routed netlists; the spare flip-flops (45 a slice, 38 at the top) are on no chain | `make top-check`, `make netchecks` (own) |
| Memory BIST | all 96 macros, proven on the final netlist | 96 of 96 tested and passing on the whole final netlist; every planted fault found in its slice and bank group | `make bist-netlist` (own) |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff` |
| Mutants | 26 of 30, 14 of 20 in control | slice 30/30 and 20/20, top 29/30 and 19/20 (survivors 12 and 100; at 506be83 29/30 and 20/20, survivor 12 alone, listed in `signoff/pending`); with the draw of seed 2027 slice 30/30 and 20/20, top 30/30 and 20/20 (both on the release 1.2 layouts) | `signoff` |
| Equivalence | last netlist equal to the RTL | see below | `signoff`, `make slice-equiv`, `make top-equiv` (own) |
| LVS, DRC | no error beyond a stock block's | slice: both pass; top: both pass; the deck ran on 696 of 3,476 windows, and the V6.M7.AUX.2 markers of the grid vias are gone; with the draw of seed 2027 both pass again, the slice on 91 other windows and the top on 696 others, with no marker in a judged rule | `signoff` |

Three checks compare the final netlists, and they prove different things at
each level. Sign-off's `equiv` proves the final netlist equal to the
synthesized one, every output, register, clock, reset and macro input, at
both levels. Sign-off's `rtl` compares the final netlist with the RTL: it
proves every output and every register but 256 at each level, whose compare
points (the CRC partial sums `u_egress.sum_chunk` in the slice and
`u_ingress.check_sum` at the top) rest on 64 random runs of 20,000 cycles.
The project's own proofs (`make slice-equiv`, `make top-equiv`) prove the
final netlist equal to the RTL completely, with scan_en held at 0, the
registers matched freely rather than one to one, the RTL starting in
whatever state serves, and the macros and, at the top, the slices compared
at their pins. All three hold scan_en at 0, so shift mode rests on the scan
shift simulation of `make netchecks`.

## Status

The slice is signed off: its run in the release 1.2 build ends in SIGNOFF
PASS. The top is not signed off by the command: its run ends in SIGNOFF
OPEN, and its one open check is ir, a fault of the tool, for which the
project's own check of the whole grid stands in and passes. `make signoff`
at f9f3815 passed every other step, the port registers' clock skew among
them. Both runs' figures stand in [runs/signoff.csv](runs/signoff.csv), and
every open item of the sign-off command stands in
[signoff/pending](signoff/pending) with its figure and cause. The figures of
this README come from the release 1.2 build at f9f3815 unless a row says
otherwise; `make signoff` at 800330b, on the same layouts, read them all
again.

Closed:

- Specification, interface and review documents; reference model with its
  tests and the generated cases. The interface states the outcome, or that
  the order is free, wherever requests meet on one register, stream, macro,
  link slot or bank group, with the test that shows each rule.
- RTL of both levels at full size, pipelined for 640 ps, frozen at dd5fdda
  and changed once since, at 951512e.
- Testbench: eleven runs pass at both levels with 100% line and branch
  coverage and the mutant bars met, on RTL and on the routed netlists. The
  five survivors of the draw of seed 2027 are caught by checks added for
  release 1.2.
- The testbench at each bank-group count that the specification allows:
  its eleven runs pass at G = 2, 3 and 4 from RTL, each with the reference
  model's directed cases for that G (`make groups-bench`, in CI and in
  `make signoff`). The runs fail on each fault planted in
  `tests/groups/faults.txt`: the row arithmetic of G = 2 and 4 left out at
  G = 4, and its row carry dropped at G = 2.
- Spare cells at both levels (Specification, section 15): 15 clusters of 25
  cells in the slice and 12 at the top, placed after global placement, with
  the spare flip-flops on the clock tree and off the scan chains. `make
  spares` lists every spare of the final layouts and passes on the release
  build; it fails on a copy with one spare's output on a net. Sign-off
  needed no entry for them.
- Power grid of both levels and the bump map (Specification, section 13.1).
  The top's M7 straps take the kit's V6 bar vias, which clears the deck's
  V6.M7.AUX.2 markers of release 1.1 (48,853 on its sampled windows); the
  other unjudged rules stay with their causes listed in
  [runs/release_1_2.rst](runs/release_1_2.rst). The top's own drop check of its whole grid reads 1.419% on VDD and 1.409% on VSS at peak, against 1.8%.
- Memory BIST over all 96 macros proven on the whole final netlist.
- Hand-off views of both levels (`make views`) and the integration notes.
- The event counters' saturation, which no simulation reaches, is proved
  with the counter's other rules from any count (`make counter-proof`).
- The link port registers' clock: 64.1 ps of skew at the slow corner and
  69.8 ps at the fast one among the 4,039 link port registers, within the
  75 ps that the link budgets hold (release 1.1: 63.3 and 69.1 ps). The top's
  ECO clocks the inbound capture registers through one buffer more, chosen
  on the spread that the slices' views give, and mends the inbound ends
  whose hold that takes under its margin (Specification, section 12.5).
- `make signoff`, which rebuilds both levels and runs sign-off and every
  project check from one command.
- CI's gate on listed flat timing misses judges each kind of figure in its
  own direction, and `make misses-gate` shows it failing on each listed
  figure made worse and passing on each made better.
- Another draw of the command's mutants and deck windows (`--seed 2027`)
  on the release 1.2 layouts: the slice's whole run ends in SIGNOFF PASS
  (29 passed) and the top's in SIGNOFF OPEN with 29 passed and ir alone
  open under its `tool:` row; mutants 30/30 and 20/20 at both levels, and
  the deck on other windows (91 in the slice, 696 at the top) found no
  marker in a judged rule ([runs/release_1_2.rst](runs/release_1_2.rst),
  section 7).

Open:

- Static drop at the top in sign-off (`mcp_top:ir`, a fault of the tool):
  the solver loads each slice's whole current at one node and reads
  6.27% and 6.14% there. The own check of the whole grid stands in.
- Mutant survivor 12 at the top: the south spine bank's reset held
  released, which no check at the port's pins can see; listed in
  `signoff/pending` with the tests tried. Survivor 100 of the release's run,
  the end of the BIST's issuing, changes no output: the runs at 506be83
  proved it within the proof's time, where earlier runs left it undecided
  (the first candidate's run set it aside by the draw's rule), so its row
  was removed. A run whose proof stops undecided counts it a survivor
  again.
- Release bars: `signoff run --release` passes on the slice (SIGNOFF
  PASS, 29 passed, on the release's slice layout). The top's release-bar
  run ends in SIGNOFF FAIL on its open `tool:` row of ir alone, as release
  1.0's did, with its 29 other checks passed
  ([runs/release_1_2.rst](runs/release_1_2.rst), section 8).
- Two inbound ports keep the least hold of the top, +4.5 ps at the fast
  corner in sign-off (`in_payload[143]`), where release 1.1 had +3.8 ps on
  other paths; the flow reads them 2 to 3 ps better than sign-off does.
- The SRAMs' timing and power are typical-only estimates.
- G = 2 and 4 have no coverage or mutant figure: the sign-off command reads
  the RTL at G = 3, where the row arithmetic of G = 2 and 4 is not
  elaborated, and the two planted faults stand in. At G = 2 run `bist`
  plants no fault, since its fault lies in bank group 2; run `bist_fault`
  plants its faults in groups 0 and 1 and in the table and header macros.
- The flat budget check subtracts the slice's own slack taken with an ideal
  edge at its inputs, so an input's hold margin there is a little
  optimistic. OpenROAD's drop solver reads about 10% less than the own check
  on the same grid, which is not explained.
- The testbench is looser than the interface at three boundaries
  ([doc/interface.rst](doc/interface.rst), sections 7 and 8): it accepts
  either outcome for a core-domain transfer with its setup in apb_clk cycle 2
  after `core_rst_n` rises (stated: PSLVERR) and for flits in core_clk
  cycles 1 to 3 after `apb_rst_n` falls (stated: taken), and no run places a
  BIST start at the end of a run, where the register block still sees BUSY
  for one core edge after it falls.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model tests, the proof of the event counter's rules, the
testbench at G = 2, 3 and 4 with its planted faults, the
sign-off command's lock, design, bench and mutant checks at both levels, the flow of both levels from RTL through
detailed routing and the ECO stage, with the floorplan check and the early
sign-off checks on each placed design, the top's flat timing with the budget
and port clock checks, a gate on the last stage's slack and router markers
against `signoff/pending`, the equivalence proof of each level's last netlist
against the RTL, and the scan shift, reset, SLVT and whole-netlist BIST
checks on the routed netlists, and the spare check with its planted fault.
The top's flat timing step would pass in CI on misses listed in
`tests/misses/top_flat.txt` with a figure no worse (a port margin no lower, a
skew or a count of pins outside a budget no higher), and `make signoff` would
still report them as failed; the list is empty, since the release's flat
timing passes every check. CI also runs that gate on listed figures made
worse and better (`make misses-gate`), on which it must fail and pass. A
clean run of afed025 passed all 19 steps in about 12 minutes on 15 cores,
and its slice and top DEFs equal, bit for bit, those of the release 1.2
build; the commits after it change documents and records only.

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
| `make misses-gate` | the flat timing step's listed-miss gate on 18 cases, failing on each listed figure made worse and passing on each made better |
| `make groups-bench` | every testbench run at G = 2, 3 and 4 from RTL with the model's cases for each G, and the planted faults of `tests/groups/faults.txt`, each of which some run must fail on |
| `make counter-proof` | the event counter's rules, saturation included, proved from any count; the proof must fail on a copy that wraps |
| `make spares` | every spare of both final layouts with its cluster, and the check seen to fail on a planted output |
| `make spare-pictures` | the final layout pictures with a ring round each spare cluster, `build/LEVEL/final_spares.png` |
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
