# Chilaw-MTU

Chilaw-MTU is the PPPoE session MTU adaptation engine of one 400GbE subscriber port of a broadband gateway
ASIC: one flat ASAP7 block, `chilaw_mtu`, clocked at 1.2 GHz, with 16 SRAM macros. Downstream packets from
the traffic manager are encapsulated in PPPoE and fragmented to the session MRU on their way to the MAC.
Upstream frames from the MAC are decapsulated, and the MSS option of TCP SYNs is clamped, on their way to the
classifier. Configuration packets arrive in band and are answered on the upstream output. Memory BIST runs
March C- on all macros, and every flop is on one of 16 scan chains.

![chilaw_mtu, final layout of run 15](runs/layout.png)

The picture shows the final layout of run 15 (runs/r15_release.rst), drawn by `make layout-image
IMAGE_STAGE=final`: the session table in two columns at the west edge, the elastic buffer in the south of the
downstream lane, the clamp table at the east edge, scan flops in dark blue, other cells in light blue, clock tree
buffers and clock gate clones in red, and the bus pins on the north and south edges.

**Status: not signed off.** Run 15 is the release run of the clock-gated netlist (88,296 logic cells, 147 clock
gates split into 1,412 clones that take the place of leaf buffers, a buffer at every port but `clk`, M8 and M9
straps every 5.4 um). Its stages to detailed routing ran from a clean clone of commit b146452. The ECO stage of
that commit stopped, its fix in commit cadbbae changed only `flow/eco.tcl`, and `make signoff` of cadbbae then
ran in the same build folder, whose stamps showed every earlier stage unchanged. The repaired ECO round brought
setup and hold to +5.0 ps and slew within its limit on its own extraction before routing, but its incremental
detailed route stalled at 1,164 markers, so the final layout is the routed one with row fill and no repair
(`ECO_ROUNDS=0`). Its sign-off run ended in SIGNOFF
FAIL with 24 checks passed, among them the comparison of the final netlist with the RTL, equivalence, gate
simulation, DRC, LVS, routing, clocks, IR drop and power. The `rtl` and `record` checks failed only on stale
pending rows of run 14, since removed. It missed setup by 28.4 ps at SS (36 endpoints, the `tm_data` inputs), hold by 4.8 ps at FF (27 endpoints) and slew on 6 pins (337.2 ps against
320 ps). Each open item is listed in signoff/pending with its cause. Release 1.0 was not built, since it needs
SIGNOFF PASS. The views for chip integration (doc/integration.rst) were built from this final layout, the best
routed database so far, and are not signed off.

## Targets and results

Each figure names the run that made it. Runs are listed in runs/index.rst. Bench, coverage and mutant figures
come from `signoff run signoff/chilaw_mtu.toml --only lock,design,bench,coverage,mutants` in `.ci/run` on a
fresh clone of commit 817945c. Layout figures of run 15 come from the whole `signoff run` of `make signoff`
(commit cadbbae) on the run's final layout, and from the project's own checks beside it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Downstream throughput, 65-byte frames | at least 588 Mpps | 600.2 Mpps | bench `+test=workload`, CI of commit 817945c |
| Upstream throughput, 65-byte frames | at least 588 Mpps | 600.2 Mpps | bench `+test=workload`, CI of commit 817945c |
| Upstream latency, TCP header word to first word out | at most 16 cycles | 16 | bench, CI of commit 817945c |
| Memory BIST, start to done | at most 6,000 cycles | 2,709 (command), 2,583 (pin) | bench, CI of commit 817945c |
| Coverage, lines and branches | 90% | 100% and 100% | CI of commit 817945c |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 control (one survivor, listed in runs/r14) | CI of commit 817945c; sign-off mutants pass in run 15 |
| Logic cells after synthesis (buffers and ties aside) | at most 150,000 (limits file) | 88,296 | run 15 |
| Die area | at most 64,826 um2 (goal) | 60,653 um2 (280.80 x 216.00 um) | run 15 |
| Outline | 1.3:1, long edges north and south | die 1.300, core 1.306 | run 15, own check |
| Setup at SS, 833 ps | WNS 0 | -28.4 ps, 36 endpoints, sign-off (final layout without ECO repair) | run 15 |
| Hold at SS, TT and FF | 0 | -4.8 ps at FF, 27 endpoints, sign-off | run 15 |
| Slew at every pin | at most 320 ps | 337.2 ps at SS, 6 pins over, sign-off | run 15 |
| Buffer at every port | every switching port | pass, sign-off | run 15 |
| Clock skew, registers, SS | about 30 ps (plan) | 48.1 ps range on the extracted final layout (31.1 ps at FF), 35.0 ps at the port registers | run 15, own check |
| Clock slew at every clock-tree pin | at most 60 ps | 57.5 ps worst, none over, SS, extracted | run 15, own check |
| Static IR drop, each rail | at most 2% | 1.58% VDD, 1.39% VSS, sign-off | run 15 |
| Power | macros within the limits file | pass, 202.6 mW in all | run 15 |
| Global route overflow | 0 | 0 | run 15 |
| Detailed route markers, DRC, LVS | 0, pass, pass | 0 after six iterations; sign-off drc, lvs and routing pass | run 15 |
| Final netlist against the RTL, equivalence, gate simulation, crossings, structure | pass | pass | run 15 |
| SLVT share | at most 28% | 2.36% | run 15, own check |
| Scan chains | 16, lengths within 10% | 16, 1,760 to 1,761 flops, every flop storing its register value | run 15, own check |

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
(`scripts/content_stamp.sh`). The ECO stage extracts the routed layout with the sign-off rules, times every mode
at SS, TT and FF, repairs slew, setup (without buffer removal) and hold in up to `ECO_ROUNDS` rounds (2), and
routes and extracts again after each. In run 15 its incremental detailed route stalled at 1,164 markers, so the
run's final layout was made with `ECO_ROUNDS=0` (runs/r15_release.rst, section 5). `make views` writes what chip integration receives into `build/chilaw_mtu/views`: the netlist with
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
