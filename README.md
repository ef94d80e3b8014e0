# Chilaw-MTU

Chilaw-MTU is the PPPoE session MTU adaptation engine of one 400GbE subscriber port of a broadband gateway
ASIC: one flat ASAP7 block, `chilaw_mtu`, clocked at 1.2 GHz, with 16 SRAM macros. Downstream packets from
the traffic manager are encapsulated in PPPoE and fragmented to the session MRU on their way to the MAC.
Upstream frames from the MAC are decapsulated, and the MSS option of TCP SYNs is clamped, on their way to the
classifier. Configuration packets arrive in band and are answered on the upstream output. Memory BIST runs
March C- on all macros, and every flop is on one of 16 scan chains.

![chilaw_mtu, final layout of run 16](runs/layout.png)

The picture shows the final layout of run 16 (runs/r16_eco_swaps.rst), whose cells and wires are those of run 15,
drawn by `make layout-image
IMAGE_STAGE=final`: the session table in two columns at the west edge, the elastic buffer in the south of the
downstream lane, the clamp table at the east edge, scan flops in dark blue, other cells in light blue, clock tree
buffers and clock gate clones in red, and the bus pins on the north and south edges.

**Status: SIGNOFF PASS on run 16, not yet from a clean build; release 1.0 not built.** Run 16 repaired the routed layout of run 15, the release run of the
clock-gated netlist (88,296 logic cells, 147 clock gates split into 1,412 clones that take the place of leaf
buffers, a buffer at every port but `clk`, M8 and M9 straps every 5.4 um), in its ECO stage by threshold voltage
swaps alone: 31 cells to the fastest flavour for setup, 68 to the slowest (and three clock gate clones to the
fastest) for hold, and 2 slew drivers to the fastest (runs/r16_eco_swaps.rst). No cell moved and no wire changed, so the layout keeps the 0 markers
of run 15's detailed route. `make signoff` of commit dafdd02 ran in run 15's build folder, whose stamps showed every
stage up to detailed routing unchanged (stages to detailed routing from a clean clone of commit b146452, with the
same stage inputs), so the result is not yet one `make signoff` of one commit from an empty folder, which release
1.0 needs. Its sign-off run (`signoff run signoff/chilaw_mtu.toml -j 10 --record`) ended in SIGNOFF PASS with 28
checks passed and none open (signoff/pending is empty): setup +2.5 ps at SS, hold +1.2 ps at FF, worst slew
306.2 ps, IR drop 1.58% and 1.39%, 202.6 mW. The views for chip integration (doc/integration.rst) were built from this final
layout.

## Targets and results

Each figure names the run that made it. Runs are listed in runs/index.rst. Bench, coverage and mutant figures
come from `signoff run signoff/chilaw_mtu.toml --only lock,design,bench,coverage,mutants` in `.ci/run` on a
fresh clone of commit 817945c. Layout figures of run 16 come from the whole `signoff run` of `make signoff`
(commit dafdd02) on the run's final layout, and from the project's own checks beside it; the stages up to
detailed routing are run 15's (commit b146452).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Downstream throughput, 65-byte frames | at least 588 Mpps | 600.2 Mpps | bench `+test=workload`, CI of commit 817945c |
| Upstream throughput, 65-byte frames | at least 588 Mpps | 600.2 Mpps | bench `+test=workload`, CI of commit 817945c |
| Upstream latency, TCP header word to first word out | at most 16 cycles | 16 | bench, CI of commit 817945c |
| Memory BIST, start to done | at most 6,000 cycles | 2,709 (command), 2,583 (pin) | bench, CI of commit 817945c |
| Coverage, lines and branches | 90% | 100% and 100% | CI of commit 817945c |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 control (one survivor, listed in runs/r14) | CI of commit 817945c; sign-off mutants pass in run 16 |
| Logic cells after synthesis (buffers and ties aside) | at most 150,000 (limits file) | 88,296 | run 15 |
| Die area | at most 64,826 um2 (goal) | 60,653 um2 (280.80 x 216.00 um) | run 15 |
| Outline | 1.3:1, long edges north and south | die 1.300, core 1.306 | run 15, own check |
| Setup at SS, 833 ps | WNS 0 | +2.5 ps, sign-off (-28.4 ps in run 15 before the flavour swaps) | run 16 |
| Hold at SS, TT and FF | 0 | +1.2 ps at FF, +6.7 ps at TT, +14.6 ps at SS, sign-off | run 16 |
| Slew at every pin | at most 320 ps | 306.2 ps worst at SS, none over, sign-off | run 16 |
| Buffer at every port | every switching port | pass, sign-off | run 16 |
| Clock skew, registers, SS | about 30 ps (plan) | 48.1 ps range on the extracted final layout (31.1 ps at FF), 35.0 ps at the port registers | run 16, own check |
| Clock slew at every clock-tree pin | at most 60 ps | 57.5 ps worst, none over, SS, extracted | run 16, own check |
| Static IR drop, each rail | at most 2% | 1.58% VDD, 1.39% VSS, sign-off | run 16 |
| Power | macros within the limits file | pass, 202.6 mW in all | run 16 |
| Global route overflow | 0 | 0 | run 15 |
| Detailed route markers, DRC, LVS | 0, pass, pass | 0 after six iterations (run 15's route, which the flavour swaps keep); sign-off drc, lvs and routing pass | run 16 |
| Final netlist against the RTL, equivalence, gate simulation, crossings, structure | pass | pass | run 16 |
| SLVT share | at most 28% | 2.39% | run 16, own check |
| Scan chains | 16, lengths within 10% | 16, 1,760 to 1,761 flops, every flop storing its register value | run 16, own check |

The planned size was corrected to 75,000 logic cells after the first synthesis, because ASAP7 has no enable
flop and its scan flop has only an inverted output. The design has 28,167 flops. Synthesis gates every register
whose enable is shared by 16 flops or more, keeps the port registers ungated and the register copies of the RTL
apart, and maps every flop with an inverter behind its QN, so the netlist is 18% above the planned size and well
within the ceiling.

## Running

The project needs the machine's tools on PATH: `signoff`, `yosys` (with `read_slang`), `openroad`,
`verilator`, `iverilog`, `klayout`, and the ORFS ASAP7 platform in `$FLOW_HOME`. The test command is

    make -j2 ci

It runs the function checks of `signoff` (lock, design, bench, coverage, mutants), the flow through placement,
the project's floorplan check, its planted-fault tests and `signoff run --early` on the placed database.

The flow stages are make targets, each with its own database under `build/chilaw_mtu`: `synth`, `floorplan`,
`scan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` and `views`. A stage is redone when the
content of its scripts or its settings changes, not their dates: each depends on a stamp of their SHA-256
(`scripts/content_stamp.sh`). The ECO stage extracts the routed layout with the sign-off rules and times every
mode at SS, TT and FF, each in a session of its own. Its first round swaps threshold voltage flavours only (setup
to faster ones, hold to slower ones along short paths, slew drivers to the fastest), which moves no cell and keeps
every wire, so the extraction stays exact and no route follows. A second round, only if misses remain
(`ECO_ROUNDS`, 2), repairs with buffers and sizes and routes the changed nets in sessions of their own
(runs/r16_eco_swaps.rst). `make views` writes what chip integration receives into `build/chilaw_mtu/views`: the netlist with
and without supply connections, the abstract LEF, the SPEF, Liberty timing models at SS and FF (each in a
session of its own from constraints without `set_driving_cell` and `set_load`), the SDC of each mode with resolved budgets,
the pin order of each edge and the scan chain definitions, and it fails on any missing or empty view.
`make signoff` builds every stage from a clean checkout to GDS and the views, runs the whole
`signoff run signoff/chilaw_mtu.toml` and then the project's own checks, each against its row in
signoff/pending:

| Target | Check |
|---|---|
| `scan-chains` | Traces the 16 chains in the final layout and writes the scan chain definitions, with each flop's stored polarity |
| `scan-sim` | Shifts a pattern through every chain of the final netlist in Icarus and checks the register values against the stored polarity |
| `fourstate` | Four-state simulation: no control output unknown after a minimum-length reset |
| `clock-tree` | Slew at every clock-tree pin, insertion delay and skew, in each mode and corner |
| `check-targets` | Logic cells, outline, SLVT share, signal and supply layers, pin edges and layers |

Each has a planted-fault test (`own-tests`). The sign-off command is not edited or wrapped, and only its
SIGNOFF PASS counts as signed off. `make signoff` records its main figures in runs/signoff.csv (`--record`).
`scripts/power_sources.tcl` writes the bump feed points that the IR-drop check reads
(signoff/chilaw_mtu_power.toml, generated from the grid of the current floorplan and equal to that of run 15).
Two reports read the results of a run: `make compare-model` times the ports of the final layout against its
Liberty models at SS and FF and fails on a difference over 5 ps, and `make power-groups` sums sign-off's power
of each instance into macros, clock tree, registers and logic and checks the sum against sign-off's total.
Each has a planted-fault test (`test-compare-model`, `test-power-groups`). `make bench-test TEST=name` runs one bench
test, also those outside the sign-off runs. doc/bist.rst gives the BIST sequence for chip integration.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `models/` | Behavioural models of the two SRAM macros |
| `tb/` | Reference model and self-checking top-level testbench |
| `constraints/` | SDC by mode (`func`, `shift`, `mbist`) and the shared budgets |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and flow settings |
| `scripts/` | The project's own checks and the bump feed point generator |
| `tests/` | Planted-fault tests of the project's checks, scan and four-state benches, kit cell models |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface specification, unit boundaries, design review, BIST sequence, integration notes |
| `runs/` | Run table and run records |
