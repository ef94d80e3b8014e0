# Chilaw-MTU

Chilaw-MTU is the PPPoE session MTU adaptation engine of one 400GbE subscriber port of a broadband gateway
ASIC: one flat ASAP7 block, `chilaw_mtu`, clocked at 1.2 GHz, with 16 SRAM macros. Downstream packets from
the traffic manager are encapsulated in PPPoE and fragmented to the session MRU on their way to the MAC.
Upstream frames from the MAC are decapsulated, and the MSS option of TCP SYNs is clamped, on their way to the
classifier. Configuration packets arrive in band and are answered on the upstream output. Memory BIST runs
March C- on all macros, and every flop is on one of 16 scan chains.

![chilaw_mtu, final layout of run 24](runs/r24_layout.png)

The picture shows the final layout of run 24 (runs/r24_clock_slew.rst), drawn by the two commands of `make
layout-image IMAGE_STAGE=final`: the session table in two columns at the west edge, the elastic buffer in the
south of the downstream lane, the clamp table at the east edge, scan flops in dark blue, other cells in light
blue, clock tree buffers and clock gate clones in red, and the bus pins on the north and south edges. The final
layout of release 1.2 (run 20) is runs/layout.png.

**Status: SIGNOFF PASS from one `make signoff` of commit 558dc18 (run 24), which restarted at the detailed route
from a global route whose content stamps equal that commit's. The last release is 1.2 (run 20, commit 38d7270,
signed off by `signoff run --release` at commit 0e0f37e); run 24 is no release.**

The RTL at the head of main is that of run 23 (runs/r23_function_fixes.rst). Five function repairs went into it
after release 1.2: every clock gate takes `test_scan_en` as its test enable, so registers hold through their gates
in `mbist` and scan capture as in `func`; the fragmenter counts 8-byte units in 12 bits for MRUs up to 16,383; a
decapsulated upstream word waits in the last delay stage for a next word that comes 13 or more cycles late;
frames shorter than 14 bytes have no Ethertype; and a pin start of memory BIST no longer waits for the MAC. The
testbench has a test of each, which failed before its repair. The flow since release 1.2 repairs hold with
`HB4xp67` delay cells, builds M5 straps every 2.7 um, trims and merges the clock leaves within their reach, splits
a leaf cell that is at its largest size and still over 52 ps of slew (runs 21 and 22), and gives the slow clock
gates and buffers of a net that also clocks registers to a twin of the net's driver (run 24).

Run 23, one `make signoff` of commit c188bd0 from an empty build folder, failed its own clock tree check on seven
clock pins of one net. Run 24 repaired the tree stage and built the repaired tree on run 23's placed database,
whose content stamps equal those of the repair. `make signoff` of commit 558dc18 then ran from the detailed route
on: 0 router markers, an ECO by threshold voltage swaps alone (no cell moved), and a sign-off run (`signoff run
signoff/chilaw_mtu.toml -j 10 --record`) that ended in SIGNOFF PASS with 27 checks passed and none open: setup
+14.3 ps at SS, hold +2.2 ps at FF, worst slew 271.4 ps against 320 ps, IR drop 1.18% and 0.87% against 2%,
200.0 mW. The own checks and their planted-fault tests passed beside it, the clock tree check with a worst clock
pin of 55.7 ps against 60 ps. The views for chip integration (doc/integration.rst) were built from run 24's final
layout. No second build of 558dc18, no `make compare-builds` and no release run were made on run 24. The head
commit differs from 558dc18 in the testbench (the `clamp` run looks up every clamp RAM), documents and run records,
none of which any stage reads. The five repairs reached the layout through new runs, not by an ECO patch or a
metal change of an earlier layout, so no such script exists. To rebuild release 1.2, check out 38d7270.

## Targets and results

Each figure names the run that made it. Runs are listed in runs/index.rst. The figures of run 24 come from the
whole `signoff run` of `make signoff` of commit 558dc18 and from the project's own checks beside it;
runs/signoff.csv holds its recorded figures. The bench, coverage and mutant figures were the same on the testbench
of the head commit (`signoff run --only bench,coverage,mutants` at 9bef2cd).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Downstream throughput, 65-byte frames | at least 588 Mpps | 600.2 Mpps | run 24, sign-off bench (`+test=workload`) |
| Upstream throughput, 65-byte frames | at least 588 Mpps | 600.2 Mpps | run 24, sign-off bench (`+test=workload`) |
| Upstream latency, TCP header word to first word out | at most 16 cycles | 16 | run 24, sign-off bench |
| Memory BIST, start to done | at most 6,000 cycles | 2,709 (command), 2,583 (pin) | run 24, sign-off bench |
| Coverage, lines and branches | 90% | 100% and 99.84% | run 24, sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 control (survivors 15 and 102, listed below) | run 24, sign-off |
| Logic cells after synthesis (buffers and ties aside) | at most 150,000 (limits file) | 88,298 | run 24 |
| Die area | at most 64,826 um2 (goal) | 60,653 um2 (280.80 x 216.00 um) | run 24 |
| Outline | 1.3:1, long edges north and south | die 1.300, core 1.306 | run 24, own check |
| Setup at SS, 833 ps | WNS 0 | +14.3 ps, sign-off (-33.7 ps before the flavour swaps) | run 24 |
| Hold at SS, TT and FF | 0 | +2.2 ps at FF, +8.4 ps at TT, +15.8 ps at SS, sign-off (-3.4 ps at FF before the swaps) | run 24 |
| Slew at every pin | at most 320 ps | 271.4 ps worst at SS, none over, sign-off | run 24 |
| Buffer at every port | every switching port | pass, sign-off | run 24 |
| Clock skew, registers, SS | about 30 ps (plan) | 64.6 ps range on the extracted final layout (39.4 ps at FF), 51.9 ps at the port registers | run 24, own check |
| Clock slew at every clock-tree pin | at most 60 ps | 55.7 ps worst, none over, SS, extracted | run 24, own check |
| Static IR drop, each rail | at most 2% | 1.18% VDD, 0.87% VSS, sign-off (release 1.2: 1.70% and 1.69%) | run 24 |
| Power | macros within the limits file | pass, 200.0 mW in all | run 24 |
| Global route overflow | 0 | 0 | run 24 |
| Detailed route markers, DRC, LVS | 0, pass, pass | 0 after the router's last iteration; sign-off drc, lvs and routing pass | run 24 |
| Detailed route peak memory | below about 40 GB (aim) | 32.5 GB reported by the router | run 24 |
| Final netlist against the RTL, equivalence, gate simulation, crossings, structure | pass | pass | run 24 |
| SLVT share | at most 28% | 2.36% | run 24, own check |
| Scan chains | 16, lengths within 10% | 16, 1,760 to 1,761 flops, every flop storing its register value | run 24, own check |
| Rebuild | two builds of one commit equal | equal at every stage, synthesis netlist to GDS (not run on run 24) | run 20, `make compare-builds` |

The planned size was corrected to 75,000 logic cells after the first synthesis, because ASAP7 has no enable
flop and its scan flop has only an inverted output. The design has 28,170 flops (run 24). Synthesis gates every register
whose enable is shared by 16 flops or more, keeps the port registers ungated and the register copies of the RTL
apart, and maps every flop with an inverter behind its QN, so the netlist is 18% above the planned size and well
within the ceiling.

## Closed and open

Closed: every limit and goal of the sign-off configuration, in one `make signoff` of one commit from an empty
build folder, with the project's own checks and their planted-fault tests: release 1.0 (run 17), release 1.1
(run 19) and release 1.2 (run 20), each then signed off by `signoff run --release`. Since release 1.0 (runs 18
to 20, runs/r18_rebuild.rst, runs/r19_release.rst and runs/r20_release.rst):

- Two builds of one commit from empty folders write identical databases at every stage from the synthesis netlist
  to the GDS (runs 19 and 20): cells are mirrored in order of name, and clock gate hanging removes buffers in
  order of net name, where both went by addresses in memory. Global placement repeats exactly at 8 threads.
  `make stage-checksums` and `make compare-builds` show it.
- Detailed routing peaks at 32.0 GB reported by the router (run 20, both builds), where run 17 took 47.6 GB and
  run 19 41.3 to 43.1 GB. Every router worker holds its copy of the fixed shapes of its area until its batch of
  workers ends, and nine tenths of the V1 shapes were the power grid's cuts between the M1 and M2 rails, one every
  54 nm; the grid now places one every 0.54 um. Fewer router threads did not lower the peak (8 against 12 threads,
  run 20, section 2). The route stage runs under jemalloc and returns freed pages at once.
- Nine timing models, one for each mode and check, pass `make compare-model` on run 20's layout within 0.01 ps.
- The scan reorder no longer makes long links, the ECO's table and slew repair keep the 20% margin, its hold
  passes no longer drop an endpoint after one path, clock balance leaves the `tm_*` registers' branches as built,
  and the scan input legs get 20 ps more hold margin in the tree and global route stages. Releases 1.1 and 1.2
  sign off with +12.1 and +12.2 ps of setup at SS and a worst slew of 255.7 ps (release 1.0: +4.2 ps and
  319.8 ps).
- The resolved constraints' reference register lies 0.4 ps before the mean clock arrival at FF on the layouts of
  runs 19 and 20 (run 17: 3.3 ps after it), measured by `make ref-offset`; the integration notes' table of the
  models' worst arcs is drawn by `make model-arcs` from run 20's models (it was run 17's).

Since release 1.2, run 24 signs off the repaired RTL of run 23 with the repaired clock tree (runs/r24_clock_slew.rst,
section 4): `make compare-model` passes its nine models within 0.01 ps, `make model-arcs` draws the integration
notes' arc table from them, and `make ref-offset` puts the reference register on the mean arrival at SS and
0.6 ps before it at FF.

Open, each with its figure in runs/r24_clock_slew.rst, runs/r23_function_fixes.rst, runs/r22_release.rst, runs/r21_hold_grid.rst, runs/r20_release.rst,
runs/r19_release.rst, runs/r18_rebuild.rst or runs/r17_release.rst:

- Run 24 is no release. Its `make signoff` restarted at the detailed route from a build folder whose earlier
  stages came from run 23's folder and from a tree-stage trial of the committed scripts, all with content stamps
  equal to those of 558dc18, so no build of the repaired RTL from an empty folder has passed. No second build,
  `make compare-builds`, release run, `power-groups` or `hold-classes` was run on it.
- Mutant 15 of the sign-off mutant check (`u_clamp_ram_2.func_ce` stuck at 1 in the macro's chip enable select)
  survives every test, beside control survivor 102 of earlier runs (run 23, section 5; run 24, section 4). It changes no port:
  `make prove-ram-enables` proves that no clamp or session RAM write enable rises without its chip enable and that
  every BIST access comes with its select, so the held enable adds only reads that nothing samples (run 24,
  section 5). It stays listed as a survivor, because no test at the ports can catch it.
- The `clamp` bench run looks up 18 of the 256 words of each clamp RAM with SYNs (words 0x00 and 0xFF and the
  walking ones and zeros of the word address, every quarter), so a decode fault on another single word can go
  unseen. Its new lookups never meet a clamp write in flight; the `config` run covers that race.
- The testbench checks the exact edge at which a waiting upstream word leaves (4 cycles after the next word's
  acceptance, for gaps of 12 to 100 idle cycles and for middle words of a 322-byte frame), and that check failed on
  three scratch copies of the realignment with the resume edge moved (run 24, section 6). Frames cut by a reset
  while a word waits are not tested.
- Clock spread (aim at most 35 ps at SS over the registers outside the `tm_*` capture group): 50.6 ps on
  candidate build A of run 22 (capture group 16.7 ps; all registers 61.6 ps, release 1.2 62.1 ps), after three
  attempts (run 22, section 2), and 44.9 ps in the routed trial of commit d06eadf; the leaf trim narrows the tree
  stage's estimate, and the routed leaf wires widen it again, most at the latest clock gate clones, already
  `ICGx5`. Run 24 reads 60.6 ps outside the capture group and 64.6 ps over all registers at SS.
- Power (aim below 195 mW): 200.0 mW in run 24, 198.5 mW on candidate build A of run 22 (release 1.2: 200.8 mW); the hold cells fell
  from 2.205 to 0.767 mW, and the macros with their access take 94.1 mW that the workload fixes.
- Release 1.2's static IR drop (1.70% on VDD, 1.69% on VSS, limit 2%) peaks under a cluster of clock buffers
  beside a buffer memory where the M5 straps miss the rails (run 21, section 2). With M5 straps every 2.7 um the
  sign-off runs of run 22's candidate and of run 24 read 1.18% and 0.85% to 0.87%. Why 54 nm and 108 nm V1
  pitches differ was not traced.
- Hold cells classed by cause (`make hold-classes`): 8,859 in release 1.2, 3,902 at the tree of run 22's
  candidate (macros 1,723, delay line 752, register inputs 808, scan 584, through logic 35; run 22, section 6).
- Hold at FF signs off at +2.2 ps in run 24, near the ECO's own aim of +2.0 ps; the extraction read -3.4 ps before
  the swaps (release 1.2: -3.6 ps), and a higher aim was not tried.
- The ECO's second round (buffers and sizes, with a detailed route) made hold worse on its own estimate and its
  route stopped on `DRT-1231` when tried on run 18's layout; runs 19 to 24 did not need it, and it is not fixed.
- Both SRAM macros have typical views only, so the paths through them, the IR drop and the power are estimates.
- The `shift` timing models carry the setup and hold of `test_scan_en`, which every sign-off mode holds, so
  sign-off has not judged them. The hold models' transition tables are those of the latest path. The resolved
  constraints of each mode are written at SS, so at FF their budgets count from a register clocked slightly off
  the mean arrival (doc/integration.rst, section 8.3).
- One control mutant survives (runs/r14_gated_layout.rst).

## Running

The project needs the machine's tools on PATH: `signoff`, `yosys` (with `read_slang`), `openroad`,
`verilator`, `iverilog`, `sby` with `yices-smt2`, `klayout`, and the ORFS ASAP7 platform in `$FLOW_HOME`. The detailed route stage loads
jemalloc (Debian package libjemalloc2) and stops if it is missing; the ECO stage runs on the C library's allocator. The test command is

    make -j2 ci

It runs the function checks of `signoff` (lock, design, bench, coverage, mutants), the flow through placement,
the project's floorplan check, its planted-fault tests, the RAM chip enable proofs of `make prove-ram-enables`
(SymbiYosys, each also run on a copy of the RTL with a planted fault, which must fail it) and `signoff run --early`
on the placed database.

The flow stages are make targets, each with its own database under `build/chilaw_mtu`: `synth`, `floorplan`,
`scan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` and `views`. A stage is redone when the
content of its scripts or its settings changes, not their dates: each depends on a stamp of their SHA-256
(`scripts/content_stamp.sh`). The ECO stage extracts the routed layout with the sign-off rules and times every
mode at SS, TT and FF, each in a session of its own. Its first round swaps threshold voltage flavours only (setup
to faster ones, hold to slower ones along short paths, and the driver of every pin over 80% of the slew limit
to the fastest), which moves no cell and keeps
every wire, so the extraction stays exact and no route follows. A second round, only if misses remain
(`ECO_ROUNDS`, 2), repairs with buffers and sizes and routes the changed nets in sessions of their own
(runs/r16_eco_swaps.rst). `make views` writes what chip integration receives into `build/chilaw_mtu/views`: the netlist with
and without supply connections, the abstract LEF, the SPEF, Liberty timing models of each mode for setup at SS and for hold
at SS and FF (each mode and corner in a session of its own, from constraints without `set_driving_cell` and
`set_load`), the SDC of each mode with resolved budgets,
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
Two reports read the results of a run: `make compare-model` times the ports of the final layout against each
Liberty model, in its mode and corner and for its own check, and fails on a difference over 5 ps, and `make power-groups` sums sign-off's power
of each instance into macros, clock tree, registers and logic and checks the sum against sign-off's total.
Each has a planted-fault test (`test-compare-model`, `test-power-groups`). `make bench-test TEST=name` runs one bench
test, also those outside the sign-off runs.
On run 20's layout `make compare-model` passes for all nine models, each figure within 0.01 ps (runs/r20_release.rst,
section 8), as on runs 17 and 19 (runs/r17_timing_models.rst, runs/r19_release.rst). The release 1.0 views held one model a corner, whose single clock-to-output arc was the latest arrival, and failed on
the earliest clock to output by up to 28.4 ps (SS) and 15.2 ps (FF).
`make power-groups` passes (runs/r20_release.rst, section 8). `make model-arcs` prints the integration notes' table of
the `func` models' worst arcs by interface from the figures of `make compare-model`, and `make ref-offset` measures how
far the register that the resolved constraint files count their budgets from lies from the mean clock arrival, in
each mode at SS and FF; both stop on a missing file or a line they cannot read. `make hold-classes
[HOLD_STAGE=cts] [HOLD_SPEF=file]` classes the hold cells of a stage database by the first endpoint behind them and
writes the terms of each FF hold path and every register's clock arrival (runs/r21_hold_grid.rst, section 1), and
`make grid-trial GRID_TRIAL_IN=... GRID_TRIAL_OUT=...` rebuilds a finished layout's power grid with the grid
settings given, for a static drop trial with `signoff run --only ir` (section 2); both stop on a missing input, as
tried once each. doc/bist.rst gives the BIST sequence for chip integration.
`make stage-checksums` writes the SHA-256 of every stage database of a build (the GDS without its time stamps),
and `make compare-builds OTHER_CHECKSUMS=file` compares them stage by stage with another build's, so that a
rebuild can be shown to equal the layout it repeats (`test-compare-builds` plants a changed checksum).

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
