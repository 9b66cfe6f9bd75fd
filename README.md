# Roraima-VPU

Roraima-VPU is the normalization, rotary-embedding and softmax vector unit of
an LLM decode accelerator. One unit serves one LPDDR5X-8000 x16 channel, so it
takes and gives eight BF16 elements per 1.0 ns cycle. It runs RMSNorm, rotary
position embedding (ROPE) and split softmax on 64-bit descriptors, with eight
lanes, a scalar unit for the reciprocal square root, the softmax reciprocal and
the angle recurrence, and an AHB-Lite port for its registers and memories. It
is hardened as one flat ASAP7 block, `roraima_vpu`, with nine SRAM macros.

<img src="runs/roraima_vpu_routed.png" width="480" alt="Routed layout of roraima_vpu">

The routed block of run F18, drawn by the final stage without the supply
grid. The nine SRAM macros stand along the north edge with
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
| runs/loop_report.rst | Paths of the sum and running-maximum loops, from the routed database of run F18 (sign-off run SO8) |
| runs/worst_paths.rst | Worst setup and hold paths of sign-off run SO8 |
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
| SymbiYosys with Yices and ABC | proofs of the equivalent surviving mutants |
| Python 3 with pytest | the reference model and report scripts |

Only SIGNOFF PASS from `signoff` is signed off.

## 3 Use

The test command is `make ci`, which `.ci/run` calls after installing pytest.
It runs the function checks of `signoff` (lock, design, bench, coverage and
mutants), the model's tests and the host port testbenches (`make unit-host`,
test plan section 6) beside the flow through global placement,
then `signoff --early` on the placed database and the floorplan check on it,
together with a run of that check on a bad input that must fail.

| Command | Result |
|---|---|
| `make ci` | the CI checks above |
| `make place` | synthesis to detailed placement in build/roraima_vpu |
| `make final` | clock tree, routing, ECO and final stages, to the GDS |
| `make signoff` | the whole flow from RTL to GDS, then side by side the views, `signoff run`, the project's own checks with their failure cases, the mutant proofs and the host port testbenches, and after them the IR map at the workload's activity and the hand-off views; `SIGNOFF_RECORD=--record` also writes runs/signoff.csv, and `FLOW_RUN` and `SIGNOFF_RUN` rewrite the generated tables of the integration notes |
| `make handoff` | the hand-off views below, checked against the build |
| `make ir-workload` | the static IR map at SS and 0.63 V with the workload's power of each instance from the last `signoff run` |
| `make unit-host` | the host port testbench and the bridge power-up testbench of `vpu_host` alone, in Verilator and Icarus |
| `make units` | the table of cells, flops and area by unit in the specification |
| `make mutant-proofs` | the formal proofs of the two equivalent surviving mutants; `make mutant-proofs-bad` runs them on mutants that are not equivalent, which must fail |

A stage is redone when the content of its inputs changes, and build/ may be a
link to a cache folder. In a fresh clone with an empty HOME, `.ci/run`
passed 7 of 7 steps in 12.2 minutes at commit 0ae6e2e beside sign-off run
SO6, and in 30.2 minutes at commit e0b1fbf beside sign-off run SO7 on a
slower machine. With the host port testbenches added it passed 8 of 8 steps
in 23.3 minutes at commit efa5bce beside global route G16. Beside a routing run it has taken up to 24.9 minutes
(commit 5efdca2). With no other run on this machine, it passed 8 of 8 in
30.1 minutes at commit 2227e38 and in 21.6 minutes at commit 23e64b9
(ci-flow 1,162 s), so the aim of 20 minutes is missed here, because synthesis (6 minutes,
most of it in ABC on one thread) and global placement (9 to 13 minutes)
alone take about 16 minutes.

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

The RTL of commit c39f44f (section 5) was laid out by the whole flow, not by
an ECO on an earlier database: build B7 is ``make final`` at commit c39f44f,
run F18. The flow's own ECO stages are part of every run: the electrical ECO
(flow/eco_electrical.tcl) found no pin over a slew or capacitance limit on
the routed SPEF and changed nothing, and the threshold-voltage ECO
(flow/eco.tcl) swapped one cell. No other ECO script or patch exists for an
earlier database: the structural ECO of build B1 (flow/eco_route.tcl) was
removed before release 1.0 and runs at commit fb3549f. Sign-off run SO8
(``make signoff SIGNOFF_RECORD=--record FLOW_RUN=F18 SIGNOFF_RUN=SO8
THREADS=12`` at commit efa5bce) gave:

    SIGNOFF PASS roraima_vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` reported 11 steps passed, 0 open and 0 failed in 66
minutes. runs/signoff.csv,
runs/loop_report.rst, runs/worst_paths.rst, the pictures in runs/ and the
generated tables of the integration notes come from run SO8 (runs.rst
section 18).

Release run RL3 (section 6) judged the same database with ``--release`` at
commit 9ff8c88 and found its figures within 2% of the record of run SO8.
The figures of release 1.0 (build B3, release run RL1 at commit a10406d,
runs.rst sections 12 to 14) are kept beside them for comparison. Runs are
listed in runs/runs.rst.

The targets and the figures of runs RL1 and SO8 are given below.

| Target | Limit | Release 1.0, run RL1 (RTL before the mends) | Sign-off run SO8 and release run RL3 (run F18, RTL c39f44f) |
|---|---|---|---|
| Sustained rate, workload run | at least 7.9 elements per cycle | 7.986 | 7.986 |
| Line and branch coverage | at least 90% | 97.4% lines, 97.6% branches | 97.90% lines, 97.55% branches |
| Mutants caught, all and control | 85% and 70% | 90% and 95% (27 of 30, 19 of 20); survivors 2, 4, 26 and 107 | 93.3% and 100% (28 of 30, 20 of 20); survivors 2 and 26 proved equivalent (`make mutant-proofs`, test plan 5) |
| Logic checks of the final netlist | pass | pass (equiv, crossings, structure, gate-level bench) | pass |
| Setup and hold, func and shift, SS, TT and FF | no negative slack | setup +10.4 ps at SS, hold +4.8 ps at FF | setup +3.2 ps at SS, hold +5.1 ps at FF |
| Clock slew at TT | at most 60 ps | 49.9 ps | 29.2 ps |
| Port skew at the port registers | 5% of the period or 30 ps | 20.2 ps core_clk, 3.6 ps fabric_clk at SS | 41.1 ps core_clk, 3.4 ps fabric_clk at SS |
| Slew at every pin, SS, TT and FF | at most the library's 320 ps | pass | pass (electrical, 13 of 13) |
| Port buffers | a buffer at every port | pass, buffers inserted at placement | pass |
| Cells | planned 100,000, size check at 1.5 times | 95,323 synthesized, 97,145 after routing | 97,544 synthesized, 101,097 after routing |
| SLVT share | at most 28% of cells | 3.14% | 3.22% |
| Utilization | 53% within 1 point, 1.4:1 | 52.66%, die aspect 1.390 | 53.66%, die aspect 1.390 |
| Die area | at most 49,150 um2 | 48,933 um2 (260.8 x 187.5 um) | 48,933 um2, the outline of RL1 |
| Global route overflow, M7 bands | none, 17 bands free | 0 (run G10), 17 bands clear in the GDS | 0 (run G16), 17 bands clear |
| Detailed route, DRC, LVS, antennas | clean | pass: 0 routing violations, 0 opens, DRC on 103 of 513 windows, LVS by metal tracing, no antenna rules in the kit | pass: 0 routing violations, DRC on 103 of 513 windows, LVS by metal tracing |
| Loop paths | positive slack at SS and FF | sum loop +24.6 ps setup (SS), +28.0 ps hold (FF); runs/loop_report.rst | sum loop +23.9 ps setup (SS), scan links +11.0 ps hold (FF); runs/loop_report.rst |
| Power, workload run | reported | 86.8 mW at TT | 88.1 mW at TT |
| Static IR drop | at most 2% on each rail | 0.56% VDD, 0.47% VSS | 0.48% VDD, 0.42% VSS |
| GDS and views | produced | GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC of both modes, IR map, pin list and the notes, built by make in build B3 (runs F14 and SO4); in run RL1 the notes' generated tables matched the build | built by make from run F18; the notes' generated tables matched the build |

The back-to-back run of the bench (run 11 of the test plan), in the bench
check of release run RL3, fed 512 groups of the 4,096-element row in 512
cycles (1,074 to the last output beat) and 256 groups of the 2,048-score
split in 256 cycles (264 to the last output beat), with no input cycle
missed, and 76 of the 256 groups (29.7%) raised the running maximum. The
run matched the reference model (BENCH PASS):

    loop RMSNORM row of 4096 elements: 512 groups fed, 512 cycles from the first to the last input beat, 1074 to the last output beat, 0 input cycles missed
    loop SOFTMAX split of 2048 scores: 256 groups fed, 256 cycles from the first to the last input beat, 264 to the last output beat, 0 input cycles missed
    loop SOFTMAX split of 2048 scores: 76 of 256 groups raise the running maximum (29.7%), counted by the testbench from the scores

Build B7 took 3 h 13 min from RTL to GDS in one ``make final``, with a peak
of 40.0 GB in detailed routing (1 h 47 min). Sign-off run SO8 took 66
minutes, and release run RL3 took 55 minutes, of which ``signoff run
--release`` took 45 minutes; each ``make signoff`` reported 11 steps passed,
0 open and 0 failed.

## 5 Status

The RTL is frozen at commit c39f44f, the last commit that changed rtl/. The
bridge leaves every power-up state within the joint power-up reset, in
either release order (specification, section 6.3), and the softmax state
takes runs of one-beat splits without bubbles.

The database of the present RTL (run F18) is signed off and released:
sign-off run SO8 gave SIGNOFF PASS with ``--record`` (section 4), release
run RL3 gave SIGNOFF PASS with ``--release`` (section 6), and nothing stands
in signoff/pending. The following is closed:

- the specification with the planned size and the table of cells by unit,
  the interface, the design review, the test plan and the integration notes
  (doc/);
- the bit-exact reference model and its tests (model/);
- the RTL with eight lanes and nine macros, the self-checking testbench
  with the back-to-back run, coverage and mutants in CI, and the host port
  and bridge power-up testbenches (test plan, section 6);
- formal proofs that the two surviving mutants of the current draw are
  equivalent, under the assumptions given in the test plan
  (``make mutant-proofs``, run by ``make signoff``);
- both SDC modes, and the flow from synthesis to GDS with each fix at its
  own stage: port buffers at placement; leaf clock drivers, clock slew held
  to a 25 ps estimate, scan chains by clock leaf and the typical corner at
  the clock tree; hold repaired to a 10 ps margin at the tree and global
  route, with the scan inputs repaired 20 ps early; electrical repair with
  25% slew and 10% capacitance margins and a fanout limit of 32 at
  placement and global route, where setup repair keeps buffers and is
  followed by electrical and setup repair again; on the routed database an
  electrical ECO (repair_design with incremental placement and routing,
  run only when a pin is over a limit on the extracted SPEF) and a
  threshold-voltage ECO with no reroute;
- the routed utilization of 53.55% and the die of 48,933 um2, within their
  targets (run SO8: 53.66%; the core is held at the outline of release 1.0);
- the IR map at the workload's activity (0.45% on VDD and 0.37% on VSS in
  the flow's analysis) and the hand-off views, built from the database of
  run F18, and runs/loop_report.rst and runs/worst_paths.rst from the same
  database;
- the project's own checks, each shown failing once on a bad input.

The following is open or limited:

- The repair round of the electrical ECO has not run on any database: in
  runs EE1 and EE2 it found no pin over a limit and passed the database on. Its
  routing code repeats that of flow/detail_route.tcl, and its loading of
  the routed database and SPEF that of flow/eco.tcl; sharing them would
  change the inputs of those stages.
- Detailed routing took 1 h 47 min in build B7 and 1 h 50 min in build B6,
  against 50 minutes for the same stage of build B5 on another machine
  (runs.rst sections 17 and 18).
- CI took 12.2 minutes beside a sign-off run on an earlier machine, and
  21.6 to 30.2 minutes on this one (30.1 minutes alone at commit 2227e38,
  21.6 minutes alone at commit 23e64b9), against the aim of 20 (section 3).
- The worst setup path of run SO8 (+3.2 ps at SS) runs from the input port
  ``scal_ready`` through two buffers of 32 loads each (runs/worst_paths.rst);
  the margin is thinner than the +5.7 ps of run SO7.
- The bridge power-up testbench starts the synchronizers at random but lets
  them resolve cleanly, never stops ``fabric_clk``, and stretches the
  375 MHz cycles slightly past the specification's floor (test plan,
  section 6.2). It repeats the device instance, the AHB-Lite master and the
  memory-port model of the host port testbench rather than sharing them.
- The tree stage runs its slew passes before timing repair. Repair and
  legalization then left one leaf at a 29.9 ps estimate, over the 25 ps
  target, which routed under the limit (runs.rst section 14).
- The ECO adds no cells, so a hold miss on a path without a cell to swap
  can only be mended at an earlier stage.
- The DRC check ran the kit's deck on 103 of the die's 513 windows, and the SRAMs are
  black boxes without layout. The LVS check traced metal to the cells'
  pins, since the kit has no LVS deck.
- A row that follows another row directly loses one input cycle when the
  earlier row's pass 2 reads the macro that the next write needs, which is
  why the workload gives 7.986 elements per cycle (test plan, run 11).
- The synthesis of the table by unit repeats the library set-up of
  flow/synth.tcl (scripts/unit_table.tcl); sharing it would change the
  synthesis stage's inputs.
- The SPEF files of the two corners are identical, because the kit has one
  extraction rule set.

## 6 Release

Release 1.2 is commit 9ff8c88, the database of run F18 (build B7) with the
RTL of commit c39f44f. Release run RL3 (``make signoff
SIGNOFF_RECORD=--release FLOW_RUN=F18 SIGNOFF_RUN=RL3 THREADS=12``, which
runs ``signoff run signoff/roraima_vpu.toml --release -j 12``) judged that
database at that commit, against the record of run SO8 in runs/signoff.csv,
and gave the verdict below.

    signoff run signoff/roraima_vpu.toml -j 12 --release
    SIGNOFF PASS roraima_vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks that were not applicable are so because the configuration
freezes nothing, the kit has no antenna rules, no view is committed to be
compared with its rebuild, no macro is a hardened block, and no project
fault is listed. Nothing stands in signoff/pending. Release 1.1 (commit
ddd399f, release run RL2 on the same database) is superseded: its interface
gives a STATS wait of up to 7 more cycles where the derived bound is 11,
and does not give the 1 cycle more of a transfer whose address phase is in
the last data-phase cycle of the transfer before. Release 1.0 (commit
a10406d, release run RL1 on run F14) has the RTL before the bridge and
softmax mends and is superseded.
