# Chilaw-MTU

Chilaw-MTU is the PPPoE session MTU adaptation engine of one 400GbE subscriber port of a broadband gateway
ASIC: one flat ASAP7 block, `chilaw_mtu`, clocked at 1.2 GHz, with 16 SRAM macros. Downstream packets from
the traffic manager are encapsulated in PPPoE and fragmented to the session MRU on their way to the MAC.
Upstream frames from the MAC are decapsulated, and the MSS option of TCP SYNs is clamped, on their way to the
classifier. Configuration packets arrive in band and are answered on the upstream output. Memory BIST runs
March C- on all macros, and every flop is on one of 16 scan chains.

![Placed chilaw_mtu](runs/placed.png)

The picture shows the placed block (run 2 of runs/index.rst): session table columns at the west edge, the
elastic buffer in the south of the downstream lane, the clamp table at the east edge.

**Status: not signed off.** The design is placed, not yet routed. The first milestone (specification, model,
RTL, testbench, constraints and the flow through placement) has landed. Clock tree, routing, GDS and the
whole sign-off run are the next milestone, so most sign-off items have not been run. RTL freeze has not been
declared.

## Targets and results

Each figure names the run that made it. Runs are listed in runs/index.rst, and the bench figures come from
`signoff run signoff/chilaw_mtu.toml --only lock,design,bench` on the RTL at the commit of this README.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Downstream throughput, 65-byte frames | at least 588 Mpps | 600.2 Mpps | bench `+test=workload` |
| Upstream throughput, 65-byte frames | at least 588 Mpps | 600.2 Mpps | bench `+test=workload` |
| Upstream latency, TCP header word to first word out | at most 16 cycles | 16 | bench, every run with TCP traffic |
| Memory BIST, start to done | at most 6,000 cycles | 2,709 (command), 2,583 (pin) | bench `bist_command`, `bist_pin` |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | `signoff run --only mutants` |
| Setup at SS, 833 ps, placed, estimated parasitics | WNS 0 | see runs/index.rst | runs 2 and 3 |
| Cells after synthesis | about 50,000 (estimate) | 118,527 | run 3 |
| SLVT share | at most 28% | see runs/index.rst | runs 2 and 3 |
| Scan chains | 16, within 10% | 16 | runs 2 and 3 |
| Starting utilization | 52% | see runs/index.rst | runs 2 and 3 |
| Hold at SS and FF, IR drop, DRC, LVS, clock slew | | not run | next milestone |

The cell count is well above the estimate of the requirements, which assumed about one cell for each flop.
The design has about 28,000 flops. ASAP7 has no enable flop and its scan flop has only an inverted output, so
every held bit costs a select gate and every flop an inverter. Synthesis-inserted clock gates and alternating
data polarity in the upstream delay line are the planned remedies. The scan window was set to its smallest
accepted size (24 bytes), which brought the count from 124,125 to 118,527 cells.

## Running

The project needs the machine's tools on PATH: `signoff`, `yosys` (with `read_slang`), `openroad`,
`verilator`, `iverilog`, and the ORFS ASAP7 platform in `$FLOW_HOME`. The test command is

    make -j2 ci

It runs the function checks of `signoff` (lock, design, bench, mutants), the flow through placement, the
project's floorplan check, its planted-fault tests and `signoff run --early` on the placed database. The flow
stages are also make targets: `synth`, `floorplan`, `scan`, `pdn`, `place`, `check-floorplan`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `models/` | Behavioural models of the two SRAM macros |
| `tb/` | Reference model and self-checking top-level testbench |
| `constraints/` | SDC by mode (`func`, `shift`, `mbist`) and the shared budgets |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and flow settings |
| `scripts/` | The project's own floorplan and scan check |
| `tests/` | Planted-fault tests of the flow's own checks, simulation models of kit cells |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface specification, unit boundaries, design review |
| `runs/` | Run table and run records |
