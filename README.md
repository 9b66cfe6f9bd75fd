# Roraima-VPU

Roraima-VPU is the normalization, rotary-embedding and softmax vector unit of
an LLM decode accelerator. One unit serves one LPDDR5X-8000 x16 channel, so it
takes and gives eight BF16 elements per 1.0 ns cycle. It runs RMSNorm, rotary
position embedding (ROPE) and split softmax on 64-bit descriptors, with eight
lanes, a scalar unit for the reciprocal square root, the softmax reciprocal and
the angle recurrence, and an AHB-Lite port for its registers and memories. It
is hardened as one flat ASAP7 block, `roraima_vpu`, with nine SRAM macros.

<img src="runs/roraima_vpu_routed.png" width="480" alt="Routed layout of roraima_vpu">

The routed block of run F12 (the previous netlist), drawn by the final stage
without the supply grid. The nine SRAM macros stand along the north edge with
the logic below them, and the reserved M7 bands run north to south.

## 1 Documents

The design is described by the following documents.

| Document | Contents |
|---|---|
| doc/spec.rst | Roraima-VPU vector unit specification: operations, number formats, pipeline, memories, clocks, resets, scan, size and floorplan |
| doc/interface.rst | Roraima-VPU interface: ports, descriptor and record formats, AHB-Lite map and ordering rules |
| doc/integration.rst | Roraima-VPU integration notes: outline, pins, M7 bands, supply, clocks, port budgets, resets, IR drop, scan and the limits of the views |
| doc/design_review.rst | Roraima-VPU design review: faults found in the plan and the tests that cover them |
| doc/testplan.rst | Roraima-VPU test plan: bench runs, cases and surviving mutants |
| runs/runs.rst | Table of flow runs, with a record of each run that decided something |
| runs/loop_report.rst | Paths of the sum and running-maximum loops, from the database of sign-off run SO2 |
| runs/worst_paths.rst | Worst setup and hold paths of sign-off run SO2 |
| runs/own_checks.rst | The project's own checks and their failure cases |

## 2 Tools

The project needs the following tools on the PATH.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off: function, timing, layout, power and limits |
| Yosys (with read_slang) | synthesis |
| OpenROAD | floorplan to routing, extraction, IR map and views, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` |
| KLayout | GDS and layout pictures |
| Icarus Verilog, Verilator | four-state run, scan shift simulation and the loop run's failure cases |
| Python 3 with pytest | the reference model and report scripts |

Only SIGNOFF PASS from `signoff` is signed off.

## 3 Use

The test command is `make ci`, which `.ci/run` calls after installing pytest.
It runs the function checks of `signoff` (lock, design, bench, coverage and
mutants) and the model's tests beside the flow through global placement,
then `signoff --early` on the placed database and the floorplan check on it,
together with a run of that check on a bad input that must fail.

| Command | Result |
|---|---|
| `make ci` | the CI checks above |
| `make place` | synthesis to detailed placement in build/roraima_vpu |
| `make final` | clock tree, routing, ECO and final stages, to the GDS |
| `make signoff` | the whole flow from RTL to GDS, then side by side the views, `signoff run` and the project's own checks with their failure cases, and after them the IR map at the workload's activity and the hand-off views; `SIGNOFF_RECORD=--record` also writes runs/signoff.csv, and `FLOW_RUN` and `SIGNOFF_RUN` rewrite the generated tables of the integration notes |
| `make handoff` | the hand-off views below, checked against the build |
| `make ir-workload` | the static IR map at SS and 0.63 V with the workload's power of each instance from the last `signoff run` |
| `make units` | the table of cells, flops and area by unit in the specification |

A stage is redone when the content of its inputs changes, and build/ may be a
link to a cache folder. In a fresh clone with an empty HOME, `.ci/run`
passed 7 of 7 steps in 24.9 minutes at commit 5efdca2, while a clock-tree
and routing run used 8 to 12 of the 15 cores; the flow to global placement
took 22.2 minutes of it. On a lighter machine the same driver took 22.0
minutes (commit 107075d, 6 steps). The aim of 20 minutes is not reached,
because synthesis (6 minutes, most of it in ABC on one thread) and global
placement (9 to 13 minutes) alone take about 16 minutes.

The hand-off views are built by make into build/roraima_vpu/views and are
not committed.

| View | Make target | Path in build/roraima_vpu/views |
|---|---|---|
| GDS | `make handoff` | roraima_vpu.gds |
| LEF abstract, 17 M7 bands open, supply pins on M9 | `make views` | roraima_vpu.lef |
| Liberty at SS and FF, each written in a session of its own | `make views` | roraima_vpu_SS.lib, roraima_vpu_FF.lib |
| Netlist | `make handoff` | roraima_vpu.v |
| SPEF at SS and FF (the kit has one extraction rule set, so both carry the same parasitics) | `make handoff` | roraima_vpu_SS.spef, roraima_vpu_FF.spef |
| SDC of each mode | `make handoff` | roraima_vpu_func.sdc, roraima_vpu_shift.sdc |
| IR map at the workload's activity | `make handoff` (from `make ir-workload`) | roraima_vpu_ir.png |
| Pin list | `make handoff` | roraima_vpu_pins.csv |
| Integration notes, checked against the build | `make handoff` | roraima_vpu_integration.rst |
| Checksums | `make handoff` | SHA256SUMS |

## 4 Results

The design changed after sign-off run SO2: the RTL has four copies of the
host request for the store register (commit 98cbf35), and each structural
fix of that run's ECO now sits at its own stage (commits 8d0ed90 to
4d26c13, runs.rst sections 11 and 12). The changed design has not yet been
routed to the end or signed off. Its first clean build (runs S2 to R9)
reached global route with every target there met or nearly met, and its
detailed route stalled on SRAM pins that the taller outline had put between
M4 tracks. The second clean build (run B2, runs P9 to R10), with the
macros on the track grid, reached global route with no overflow and was in
detailed routing when this README was written.

The table below gives the targets with the figures of the last signed-off
block, sign-off run SO2 at commit fb3549f (RTL of commit 15cda62, the
previous netlist), and beside them the figures of the changed design as far
as it has been built. Runs are listed in runs/runs.rst.

| Target | Limit | Sign-off run SO2 (previous netlist) | Changed design |
|---|---|---|---|
| Sustained rate, workload run | at least 7.9 elements per cycle | 7.986 | 7.986 (function checks of commit 4c72f08 in CI) |
| Line and branch coverage | at least 90% | 97.3% lines, 97.8% branches | pass (CI, commit 4c72f08) |
| Mutants caught, all and control | 85% and 70% | 90% and 95% | pass; survivors 2, 4, 26 and 107 (CI, commit 4c72f08) |
| Logic checks of the final netlist | pass | all pass | not run |
| Setup and hold, func and shift, SS, TT and FF | no negative slack | pass; +8.4 ps setup (SS), +1.5 ps hold (FF) | global route G9: -3.4 ps setup (SS), +5.5 ps hold (FF), estimated |
| Clock slew at TT | at most 60 ps | 51.9 ps | tree stage C10: 45.8 ps, estimated |
| Port skew at the port registers | 5% of the period or 30 ps | 18.7 ps core_clk, 1.8 ps fabric_clk | not run |
| Port buffers | a buffer at every port | pass, after a structural ECO | 265 input ports buffered at placement (P9) |
| Cells | planned 100,000, size check at 1.5 times | 95,849 synthesized | 95,323 synthesized (S2) |
| SLVT share | at most 28% of cells | 3.02% (F12) | 0.01% at placement (P9) |
| Utilization | 53% within 1 point, 1.4:1 | 54.23% (F12), outside 1 point | 52.7% at global route (G9) |
| Die area | at most 49,150 um2 | 47,958 um2 | 48,891 um2 (260.8 x 187.5 um) |
| Global route overflow, M7 bands | none, 17 bands free | 0, 17 bands | 0, 17 bands (G9) |
| Detailed route, DRC, LVS, antennas | clean | pass (DRC on 99 of 494 windows, LVS by metal tracing) | R9 stalled at 3,145 violations with SRAM pins between tracks; R10 (run B2) not finished |
| Loop paths | positive slack at SS and FF | +21.1 ps setup (SS), +27.7 ps hold (FF), runs/loop_report.rst | not run |
| Power, workload run | reported | 86.9 mW at TT | not run |
| Static IR drop | at most 2% on each rail | 0.52% VDD, 0.48% VSS | not run |
| GDS and views | produced | GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC, IR map (F12, SO2, IW1) | not built |

The back-to-back run of the bench (run 11 of the test plan) fed 512 groups of
the 4,096-element row in 512 cycles and 256 groups of the 2,048-score split
in 256 cycles, with no input cycle missed, and 76 of the 256 groups (29.7%)
raised the running maximum. These figures come from the bench check of
commit d76985c, not from a release run.

## 5 Status

The RTL is frozen at commit 98cbf35, the last commit that changed rtl/. The
change after the earlier freeze at 15cda62 is the copy of the host request,
for the worst setup path of sign-off run SO2.

The following is closed:

- the specification with the planned size and the table of cells by unit,
  the interface, the design review, the test plan and the integration notes
  (doc/);
- the bit-exact reference model and its tests (model/);
- the RTL with eight lanes and nine macros, and the self-checking testbench
  with the back-to-back run, coverage and mutants in CI;
- both SDC modes, and the flow from synthesis to GDS with each fix at its
  own stage: port buffers at placement; leaf clock drivers, scan chains by
  clock leaf, the typical corner and hold repair of the scan inputs at the
  clock tree; hold repaired to a 10 ps margin at the tree and global route;
  the ECO as threshold-voltage swaps on the routed database only;
- the hand-off target, the IR map at the workload's activity and the loop
  report, each tried on the routed block of run F12;
- the project's own checks, each shown failing once on a bad input.

The following is open:

- No clean rebuild of the changed design has reached the GDS, so it has no
  `signoff run`, no routed figures, no loop report or views of its own, and
  no release. Run B2 builds it from a fresh clone (commit 4d26c13, the tree
  stage on from commit 88cd427); the stages that it finishes stay in the
  build folder, and its detailed route takes about 2 h 20 min at 12
  threads.
- CI takes 22 to 28 minutes against the aim of 20 (section 3).
- The hold margin, the tree stage's slew target and the outline growth are
  sized from the previous netlist's runs (runs.rst section 11); the changed
  design has not shown them after routing.
- Mutants 2, 4, 26 and 107 survive. The test plan gives the reason for each;
  the three equivalents are argued from the RTL, not proved.
- The DRC check of SO2 ran the kit's deck on 99 of the die's 494 windows,
  and the SRAMs are black boxes without layout. The LVS check traced metal
  to the cells' pins, since the kit has no LVS deck.
- A row that follows another row directly loses one input cycle when the
  earlier row's pass 2 reads the macro that the next write needs, which is
  why the workload gives 7.986 elements per cycle (test plan, run 11).
- The synthesis of the table by unit repeats the library set-up of
  flow/synth.tcl (scripts/unit_table.tcl); sharing it would change the
  synthesis stage's inputs.
