# Roraima-VPU

Roraima-VPU is the normalization, rotary-embedding and softmax vector unit of
an LLM decode accelerator. One unit serves one LPDDR5X-8000 x16 channel, so it
takes and gives eight BF16 elements per 1.0 ns cycle. It runs RMSNorm, rotary
position embedding (ROPE) and split softmax on 64-bit descriptors, with eight
lanes, a scalar unit for the reciprocal square root, the softmax reciprocal and
the angle recurrence, and an AHB-Lite port for its registers and memories. It
is hardened as one flat ASAP7 block, `roraima_vpu`, with nine SRAM macros.

<img src="runs/roraima_vpu_placed.png" width="480" alt="Placed layout of roraima_vpu">

The placed block of run P5 is shown above. The nine SRAM macros stand along
the north edge with the logic below them, and the reserved M7 bands are
hatched. The picture is drawn from the placed DEF by `make image`
(scripts/layout_image.py).

## 1 Documents

The design is described by the following documents.

| Document | Contents |
|---|---|
| doc/spec.rst | Roraima-VPU vector unit specification: operations, number formats, pipeline, memories, clocks, resets, scan and floorplan |
| doc/interface.rst | Roraima-VPU interface: ports, descriptor and record formats, AHB-Lite map and ordering rules |
| doc/design_review.rst | Roraima-VPU design review: faults found in the plan and the tests that cover them |
| doc/testplan.rst | Roraima-VPU test plan: bench runs, cases and surviving mutants |
| runs/runs.rst | Table of flow runs, with a record of each run that decided something |
| runs/worst_paths.rst | Worst setup and hold paths of sign-off run SO2 |

## 2 Tools

The project needs the following tools on the PATH.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off: function, timing, layout, power and limits |
| Yosys (with read_slang) | synthesis |
| OpenROAD | floorplan to routing, extraction and views, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` |
| KLayout | GDS and layout pictures |
| Icarus Verilog, Verilator | four-state run and scan shift simulation |
| Python 3 with pytest | the reference model and report scripts |

Only SIGNOFF PASS from `signoff` is signed off. Items that are not met stand in
signoff/pending with their figures.

## 3 Use

The test command is `make ci`, which `.ci/run` calls after installing pytest.
It runs the function checks of `signoff` (lock, design, bench, coverage and
mutants), the model's tests, the flow through global placement, `signoff
--early` on the placed database, and the floorplan check on it, together with
a run of that check on a bad input that must fail.

| Command | Result |
|---|---|
| `make ci` | the CI checks above |
| `make place` | synthesis to detailed placement in build/roraima_vpu |
| `make final views` | clock tree, routing, ECO stage, GDS, LEF and Liberty views |
| `make signoff` | the whole flow from RTL to GDS, then side by side the views, the IR report, `signoff run` and the project's own checks with their failure cases; `SIGNOFF_RECORD=--record` also writes runs/signoff.csv |
| `make ir-workload` | the static IR map at SS and 0.63 V with the workload's power of each instance from the last `signoff run`, in build/roraima_vpu/ir_workload |
| `make units` | the table of cells, flops and area by unit in the specification, from a synthesis that keeps the top's unit instances |

A stage is redone when the content of its inputs changes, and build/ may be a
link to a cache folder. In a fresh clone with an empty HOME, `.ci/run`
passed 6 of 6 steps in 33.8 minutes at commit 127c240 on the 15-core
machine.

## 4 Results

The targets of the specification are compared below with the measured
results. Each figure names the run that gave it; runs are listed in
runs/runs.rst. Sign-off run SO2 is `make signoff SIGNOFF_RECORD=--record` at
commit fb3549f on the routed block of runs R8, E12R, E12 and F12 (RTL of
commit 15cda62); its figures are in runs/signoff.csv. `signoff run` ended in
SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels, faults and
record not applicable). `make signoff` counted 5 steps passed, 1 open and 0
failed: the open step is the flow's own IR estimate (`ir`), listed as
own:ir in signoff/pending.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, workload run | at least 7.9 elements per cycle | 7.986 | SO2 |
| Line and branch coverage | at least 90% | 97.3% lines, 97.8% branches | SO2 |
| Mutants caught, all and control | 85% and 70% | 90% and 95%; survivors 2, 4, 26 and 104 | SO2 |
| Logic checks of the final netlist (size, equiv, rtl, structure, crossings, gatesim) | pass | all pass, rtl with 419 of 43,137 points on random cycles | SO2 |
| Setup and hold, func mode, SS, TT and FF | no negative slack | pass; +8.4 ps setup (SS), +1.5 ps hold (FF) | SO2 |
| Setup and hold, shift mode, SS, TT and FF | no negative slack | pass; +1.5 ps hold (FF), +638 ps setup (SS) | SO2 |
| Clock slew at TT | at most 60 ps | 51.9 ps, 0 of 13,816 register clock pins over | SO2 |
| Port skew at the port registers | ASAP7: 5% of the period or 30 ps | 18.7 ps core_clk, 1.8 ps fabric_clk at SS (func) | SO2 |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | pass; 0 ports meet logic without a buffer | SO2 |
| Setup at SS and hold at FF on the flow's extraction | no negative slack | -28.7 ps and -1.1 ps routed; +8.4 ps and +1.5 ps after the ECO | R8, E12 |
| Cells | ceiling 100,000 (plan estimate about 50,000) | 95,849 synthesized, 99,337 after the ECO | SO2, F12 |
| SLVT share | at most 28% of cells | 3.02% | own check, F12 |
| Utilization and aspect ratio | 53% at 1.4:1 | 54.23% routed, core 253.9 x 181.4 um (1.399), die 258.2 x 185.8 um | own check, F12 |
| Global route overflow, M2 to M7 (clocks M3 to M7), M7 bands | no overflow, 17 bands free | 0 overflow, 17 bands free in the GDS | R8, F12 |
| Detailed route, routing and DRC checks, LVS, antennas | clean | 0 router violations after the ECO route; sign-off routing, DRC (99 of 494 windows), LVS (metal traced to pins, no LVS deck in the kit) and antenna (no antenna rules in the kit) pass | E12R, SO2 |
| Loop paths (sum and running maximum) | positive slack at SS and FF | +21.1 ps setup at SS | own check, F12 |
| Port register clock offset | listed where late on purpose | data_in registers up to 35.8 ps from the mean at SS, listed under `[[timing.offset]]` | own check, F12 |
| Scan | 16 chains, every flop stitched, shift simulation | 16 chains, 13,816 flops, 256 bits through each chain without error | own check, F12 |
| Power, workload run | reported | 86.9 mW at TT | SO2 |
| Static IR drop | at most 2% on each rail | 0.52% VDD, 0.48% VSS at the workload's activity (TT, 0.7 V); the flow's map at SS and 0.63 V with the same activity gives 0.60% and 0.53%, and with OpenSTA's default activity 2.06% and 2.05% | SO2, IW1, F12 |
| GDS and views | produced | GDS, LEF with the 17 M7 bands open, SS and FF Liberty (each in a session of its own), netlist, SPEF, SDC, IR map | F12, SO2, IW1 |

<img src="runs/roraima_vpu_routed.png" width="480" alt="Routed layout of roraima_vpu">

The routed block of run F12, drawn by the final stage without the supply
grid. The IR map for integration (runs/roraima_vpu_ir.png) is that of run
IW1, the workload's power of sign-off run SO2 on the database of run F12 at
SS and 0.63 V. It shows VDD left and VSS right in 2 um bins, on a scale from
0 to the 2% limit with white over it, and is drawn by scripts/ir_map.py.

## 5 Status

The RTL is frozen at commit 15cda62, the last commit that changed rtl/.
After the freeze an RTL change needs a reason from a report, a review or a
failing test. The figures above come from the runs named in the table.

The following is closed:

- the specification, interface, design review and test plan (doc/);
- the bit-exact reference model and its tests (model/);
- the RTL with eight lanes and nine macros, and the self-checking testbench,
  with coverage and mutants in CI;
- both SDC modes, the flow from synthesis to GDS and the hand-off views;
- the project's own checks, each shown failing once on a bad input;
- every check of `signoff run`, which ended in SIGNOFF PASS in run SO2.

What is open is listed in signoff/pending, a row for each miss with its
figure, and summarized below. `signoff run` itself ended in SIGNOFF PASS in
run SO2; the open rows are the project's own.

- The flow's own IR analysis, at SS and 0.63 V with OpenROAD's default
  activity (223 mW), gives 2.06% on VDD and 2.05% on VSS (run F12), with
  the worst drop in a row of logic near (87.6, 61.3) um. The sign-off's,
  at the workload's activity (86.9 mW at TT), gives 0.52% and 0.48% (run
  SO2). The `ir` step of `make signoff` fails on the former and is counted
  open, as own:ir. No grid or placement change was tried against it.
- The cell count is nearly twice the plan's estimate of 50,000, because the
  eight lanes that the rate needs are larger than planned.
- Mutants 2, 4, 26 and 104 survive. The test plan gives the reason for each;
  the three equivalents are argued from the RTL, not proved.
- The DRC check ran the kit's deck on 99 of the die's 494 windows, and the
  SRAMs are black boxes without layout. The LVS check traced metal to the
  cells' pins, since the kit has no LVS deck.
- The hold margins left are small: +1.5 ps at FF in both modes and +7.7 ps
  at TT (run SO2), on scan links between registers of different clock
  leaves. The ECO's Vt round stops at 0 ps for those; they would need delay
  cells and another route of the block.
- The ECO's structural round estimates the clock slew at TT from SS by a
  fixed ratio of 6% measured on one routed block (runs.rst section 9); the
  flow does not time the typical corner itself.
- The ECO stage's incremental route takes the whole block through the
  router again (1 h 06 min at 12 threads and 42.5 GB in run E12R). The
  clock-tree stage still places some leaf drivers 30 to 52 um from their
  registers; the structural round of the ECO moves them after routing,
  where the tree stage itself could have avoided them.
