# Chilaw-MTU

Chilaw-MTU is the PPPoE session MTU adaptation engine of one 400GbE subscriber port of a broadband gateway
ASIC: one flat ASAP7 block, `chilaw_mtu`, clocked at 1.2 GHz, with 16 SRAM macros. Downstream packets from
the traffic manager are encapsulated in PPPoE and fragmented to the session MRU on their way to the MAC.
Upstream frames from the MAC are decapsulated, and the MSS option of TCP SYNs is clamped, on their way to the
classifier. Configuration packets arrive in band and are answered on the upstream output. Memory BIST runs
March C- on all macros, and every flop is on one of 16 scan chains.

![Placed chilaw_mtu](runs/placed.png)

The picture shows the placed block of run 3 (runs/index.rst): the session table in two columns at the west
edge, the elastic buffer in the south of the downstream lane, the clamp table at the east edge, and the bus
pins on the north and south edges.

**Status: not signed off.** The design is placed, not yet routed. The specification, reference model, RTL,
testbench, constraints by mode and the flow through placement have landed. Clock tree, routing, GDS and the
whole sign-off run come next, so most sign-off items have not been run. RTL freeze has not been declared.

## Targets and results

Each figure names the run that made it. Runs are listed in runs/index.rst. The bench figures come from
`signoff run signoff/chilaw_mtu.toml --only lock,design,bench,mutants` on commit 2e6fd5c, the flow figures
from run 3 on the same commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Downstream throughput, 65-byte frames | at least 588 Mpps | 600.2 Mpps | bench `+test=workload` |
| Upstream throughput, 65-byte frames | at least 588 Mpps | 600.2 Mpps | bench `+test=workload` |
| Upstream latency, TCP header word to first word out | at most 16 cycles | 16 | bench, every run with TCP traffic |
| Memory BIST, start to done | at most 6,000 cycles | 2,709 (command), 2,583 (pin) | bench `bist_command`, `bist_pin` |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | `signoff run --only mutants` |
| Setup at SS, 833 ps, placed, ideal clock | WNS 0 | worst slack +8.8 ps | run 3 |
| Cells after synthesis | about 50,000 (estimate) | 118,527 | run 3 |
| SLVT share | at most 28% | 2.07% | run 3 |
| Scan chains | 16, lengths within 10% | 16, 1,741 to 1,742 flops | run 3 |
| Outline | 1.3:1, long edges north and south | core 284.26 x 220.32 um | run 3 |
| Starting utilization | 52% | 52.29% | run 3 |
| Port registers from their pins | about 15 um | 5.8 um at most | run 3 |
| Trial global route overflow | 0 | 0 | run 3 |
| Hold at SS and FF, clock slew, IR drop, DRC, LVS, power | | not run | next milestone |

The cell count is far above the estimate of the requirements, which assumed about one cell for each flop. The
design has 27,865 flops. ASAP7 has no enable flop and its scan flop has only an inverted output, so every held
bit costs a select gate and every flop an inverter. The scan window was set to its smallest accepted size (24
bytes), which brought the count from about 125,000 to 118,527 cells. Synthesis-inserted clock gates on enabled
registers and alternating data polarity in the upstream delay line are the next remedies. Yosys also merges
the register copies that the RTL keeps for fan-out (for example the 16 BIST select registers), which the worst
placed path shows.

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
