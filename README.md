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

A stage is redone when the content of its inputs changes, and build/ may be a
link to a cache folder. In a fresh clone with an empty HOME, `make ci` passed
6 of 6 steps in 29.8 minutes at commit e56313f on the 15-core machine.

## 4 Results

The targets of the specification are compared below with the measured
results. Each figure names the run that gave it; runs are listed in
runs/runs.rst. Sign-off run SO1 is `make signoff SIGNOFF_RECORD=--record` on
the routed block of runs R8, E11 and F11 (commit 0a540de for the flow, RTL
of commit 15cda62); its figures are in runs/signoff.csv. Its verdict was
SIGNOFF FAIL only because signoff/pending still held rows for checks that
then passed, which were removed after it; the misses left are slack,
clocks and electrical, listed in signoff/pending. A second run with the
updated list has not been made.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, workload run | at least 7.9 elements per cycle | 7.986 | SO1 |
| Line and branch coverage | at least 90% | 97.3% lines, 97.8% branches | SO1 |
| Mutants caught, all and control | 85% and 70% | 90% and 95%; survivors 2, 4, 26 and 104 | SO1 |
| Logic checks of the final netlist (size, equiv, rtl, structure, crossings, gatesim) | pass | all pass, rtl with 419 of 43,137 points on random cycles | SO1 |
| Setup and hold, func mode, SS, TT and FF | no negative slack | pass; +8.7 ps setup worst | SO1 |
| Hold, shift mode | no negative slack | -39.7 ps at SS, -27.9 ps TT, -22.3 ps FF, 5 endpoints from scan_in | SO1 |
| Clock slew | at most 60 ps | 65.7 ps at TT at 10 of 13,816 register clock pins | SO1 |
| Port buffers | a buffer at every digital port | 59 ports without | SO1 |
| Setup at SS and hold at FF on the flow's extraction | no negative slack | -28.7 ps and -1.1 ps routed; +8.7 ps and +1.6 ps after the ECO | R8, E11 |
| Cells | ceiling 100,000 (plan estimate about 50,000) | 95,849 synthesized, 99,271 routed | SO1, R8 |
| SLVT share | at most 28% of cells | 3.02% | own check, F11 |
| Utilization and aspect ratio | 53% at 1.4:1 | 54.21% routed, core 253.9 x 181.4 um (1.399), die 258.2 x 185.8 um | own check, F11 |
| Global route overflow, M2 to M7 (clocks M3 to M7), M7 bands | no overflow, 17 bands free | 0 overflow, 17 bands free in the GDS | R8, F11 |
| Detailed route, routing and DRC checks, LVS, antennas | clean | 0 router violations; sign-off routing, DRC (99 of 494 windows), LVS (metal traced to pins, no LVS deck in the kit) and antenna (no antenna rules in the kit) pass | R8, SO1 |
| Loop paths (sum and running maximum) | positive slack at SS and FF | +21.0 ps setup at SS, worst `u_accumulator.sum_value[12]_reg/D` | own check, F11 |
| Port register clock offset | listed where late on purpose | data_in registers up to 35.6 ps from the mean at SS, listed under `[[timing.offset]]`; the clocks check failed on slew alone | own check, SO1 |
| Scan | 16 chains, every flop stitched, shift simulation | 16 chains, 13,816 flops, 256 bits through each chain without error | own check, F11 |
| Power, workload run | reported | 86.9 mW at TT | SO1 |
| Static IR drop | at most 2% on each rail | 0.54% VDD, 0.48% VSS at the workload's power; the flow's own estimate with default activity gives 2.06% and 2.05% | SO1, F11 |
| GDS and views | produced | GDS, LEF with the 17 M7 bands open, SS and FF Liberty, netlist, SPEF, SDC, IR map | F11, SO1 |

<img src="runs/roraima_vpu_routed.png" width="480" alt="Routed layout of roraima_vpu">

The routed block of run F11, drawn by the final stage without the supply
grid. The IR map of the flow's own analysis (runs/roraima_vpu_ir.png, VDD
left and VSS right, 2 um bins on a scale from 0 to the 2% limit, white
over it) is drawn by scripts/ir_map.py.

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
- the project's own checks, each shown failing once on a bad input.

What is open is listed in signoff/pending, a row for each miss with its
figure, and summarized below.

- Hold in shift mode misses at 5 endpoints by up to 39.7 ps at SS (run
  SO1). Each is a scan_in port wired straight to the first flop of a chain
  that sits on a gated lane clock, about 48 ps later than the port register
  that the input delay refers to. The func constraints leave hold from
  scan_in to the shift mode, and the ECO stage times func mode only, so the
  flow never saw these paths. A delay at those ports, or chains that start
  on the register tree, needs placement and a new route.
- 59 ports meet logic with no buffer between (run SO1); no stage puts a
  buffer at a data or control port yet.
- The clock slew at TT is 65.7 ps at 10 register clock pins against 60 ps
  (run SO1). The flow times SS and FF only.
- The flow's own IR analysis with default activity gives 2.06% on VDD and
  2.05% on VSS (run F11), while the sign-off's, at the workload's power,
  gives 0.54% and 0.48% (run SO1). The `ir` step of `make signoff` fails on
  the former, and is listed as own:ir.
- The cell count is nearly twice the plan's estimate of 50,000, because the
  eight lanes that the rate needs are larger than planned.
- Mutants 2, 4, 26 and 104 survive. The test plan gives the reason for each;
  the three equivalents are argued from the RTL, not proved.
- The DRC check ran the kit's deck on 99 of the die's 494 windows, and the
  SRAMs are black boxes without layout. The LVS check traced metal to the
  cells' pins, since the kit has no LVS deck.
- The ECO stage's fallback (hold buffers and an incremental detailed route)
  did not run to its end in any run: run E10 was cut off during its route.
