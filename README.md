# Chilaw-MTU

Chilaw-MTU is the PPPoE session MTU adaptation engine of one 400GbE subscriber port of a broadband gateway
ASIC: one flat ASAP7 block, `chilaw_mtu`, clocked at 1.2 GHz, with 16 SRAM macros. Downstream packets from
the traffic manager are encapsulated in PPPoE and fragmented to the session MRU on their way to the MAC.
Upstream frames from the MAC are decapsulated, and the MSS option of TCP SYNs is clamped, on their way to the
classifier. Configuration packets arrive in band and are answered on the upstream output. Memory BIST runs
March C- on all macros, and every flop is on one of 16 scan chains.

![chilaw_mtu after global route](runs/layout.png)

The picture shows the frozen netlist after clock tree and global route (run 7, runs/index.rst): the session
table in two columns at the west edge, the elastic buffer in the south of the downstream lane, the clamp table
at the east edge, scan flops in dark blue, other cells in light blue, clock tree buffers in red, and the bus
pins on the north and south edges.

**Status: not signed off.** The RTL is frozen at commit eb01028 (specification, section 10). The frozen netlist
gives a core of 284.26 x 220.32 um and a die of 288.58 x 224.64 um (64,827 um2) at the 52% starting utilization
(run 6). Its layout has a clock tree and a global route without overflow, and detailed routing reached zero
router markers (972,707 um of wire), but that database was lost when row fill stopped the stage (run 7). The
stage now writes the routed database first. The ECO stage, the final views, the GDS and the whole sign-off run
have not been reached, so timing, layout, decks, logic and gate simulation have not been judged yet. The clock
tree misses the 60 ps slew limit at 80 pins.

## Targets and results

Each figure names the run that made it. Runs are listed in runs/index.rst. Bench, coverage and mutant figures
come from `signoff run signoff/chilaw_mtu.toml --only lock,design,bench,coverage,mutants` in `.ci/run` on a
fresh clone of commit 3bbf1e0, with the frozen RTL (run 8). Layout figures are from the stages' own reports.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Downstream throughput, 65-byte frames | at least 588 Mpps | 600.2 Mpps | bench `+test=workload`, run 8 |
| Upstream throughput, 65-byte frames | at least 588 Mpps | 600.2 Mpps | bench `+test=workload`, run 8 |
| Upstream latency, TCP header word to first word out | at most 16 cycles | 16 | bench, run 8 |
| Memory BIST, start to done | at most 6,000 cycles | 2,709 (command), 2,583 (pin) | bench, run 8 |
| Coverage, lines and branches | 90% | 100% and 100% | run 8 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | run 8 |
| Setup at SS, 833 ps | WNS 0 | -13.6 ps (13 endpoints), global route estimate | run 7 |
| Hold at SS and FF | 0 | -6.3 ps at FF, global route estimate | run 7 |
| Clock slew at every clock-tree pin | at most 60 ps | 116.4 ps, 80 pins over, SS, placement estimate | run 7 |
| Clock arrival at port registers | within 5% of the period or 30 ps of the mean (sign-off's rule for ASAP7) | 364.2 to 397.4 ps, mean 379.5 ps, SS, placement estimate | run 7 |
| Cells after synthesis | about 50,000 (estimate) | 118,585 | run 6 |
| SLVT share | at most 28% | 1.92% | run 7 |
| Scan chains | 16, lengths within 10% | 16, 1,741 to 1,742 flops | run 6 |
| Outline | 1.3:1, long edges north and south | core 284.26 x 220.32 um | run 6 |
| Starting utilization | 52% | 51.99% (synthesized cells with scan flops) | run 6 |
| Global route overflow | 0 | 0 | run 7 |
| Detailed route markers | 0 | 0 after six iterations (database lost at fill) | run 7 |
| Four-state outputs after reset | no unknown control output | none unknown | run 6 |
| Static IR drop, DRC, LVS, power, crossings, equivalence | | not run | next milestone |

The cell count is far above the estimate of the requirements, which assumed about one cell for each flop. The
design has 27,865 flops. ASAP7 has no enable flop and its scan flop has only an inverted output, so every held
bit costs a select gate and every flop an inverter. The scan window was set to its smallest accepted size (24
bytes), which brought the count from about 125,000 to 118,585 cells. Yosys also merges the register copies that
the RTL keeps for fan-out (for example the 16 BIST select registers). Synthesis-inserted clock gates on enabled
registers are the next remedy, and they change only the synthesis script.

## Running

The project needs the machine's tools on PATH: `signoff`, `yosys` (with `read_slang`), `openroad`,
`verilator`, `iverilog`, `klayout`, and the ORFS ASAP7 platform in `$FLOW_HOME`. The test command is

    make -j2 ci

It runs the function checks of `signoff` (lock, design, bench, coverage, mutants), the flow through placement,
the project's floorplan check, its planted-fault tests and `signoff run --early` on the placed database.

The flow stages are make targets, each with its own database under `build/chilaw_mtu`: `synth`, `floorplan`,
`scan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `final` (final database, netlist, abstract LEF, SPEF and
SDC in `build/chilaw_mtu/views`) and `gds`. `make signoff` builds every stage from a clean checkout to GDS, runs
the whole `signoff run signoff/chilaw_mtu.toml` and then the project's own checks, each against its row in
signoff/pending:

| Target | Check |
|---|---|
| `scan-chains` | Traces the 16 chains in the final layout and writes the scan chain definitions |
| `scan-sim` | Shifts a pattern through every chain of the final netlist in Icarus |
| `fourstate` | Four-state simulation: no control output unknown after a minimum-length reset |
| `clock-tree` | Slew at every clock-tree pin, insertion delay and skew, in each mode and corner |
| `check-targets` | Outline, SLVT share, signal and supply layers, pin edges and layers |

Each has a planted-fault test (`own-tests`). The sign-off command is not edited or wrapped, and only its
SIGNOFF PASS counts as signed off. `scripts/power_sources.tcl` writes the bump feed points that the IR-drop check
reads (signoff/chilaw_mtu_power.toml).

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
| `doc/` | Specification, interface specification, unit boundaries, design review |
| `runs/` | Run table and run records |
