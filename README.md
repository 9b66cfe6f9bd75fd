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
results. Each figure names the run that gave it. Runs are listed in
runs/runs.rst. The function figures come from the function checks at
commits 15cda62 and e299a00 (the RTL is the same), and the flow figures from
the netlist of commit 8529b2f.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, workload run | at least 7.9 elements per cycle | 7.986 | function checks, commits 15cda62 and e299a00 |
| Line and branch coverage | at least 90% | 97.3% lines, 97.8% branches | function checks, commit 15cda62 |
| Mutants caught, all and control | 85% and 70% | 90% and 95% | function checks, commit 15cda62 |
| Logic checks of the placed netlist (size, equiv, rtl, structure, crossings, gatesim) | pass | all pass, rtl with 421 of 43,137 points on random cycles | P6 |
| core_clk setup at SS, placed (5% OCV, 30 ps uncertainty, ideal clocks) | WNS at least -50 ps | +3.8 ps | P5 |
| core_clk setup at SS and hold at FF after the clock tree | no negative slack | +0.3 ps setup, +5.0 ps hold | C5, C7 |
| core_clk setup at SS and hold at SS/FF after global route | no negative slack | -9.5 ps setup, +12.0/-5.6 ps hold | G7 |
| Setup and hold on the routed, extracted block, both modes and corners | no negative slack | -28.7 ps setup at SS, +12.6/-1.1 ps hold at SS/FF, on the flow's extraction in func mode; the sign-off has not timed it | R7 |
| Cells | ceiling 100,000 (plan estimate about 50,000) | 95,858 synthesized, 99,271 after global route | P6, G7 |
| SLVT share | at most 28% of cells | 0.02% placed | P5 |
| Utilization and aspect ratio | 53% at 1.4:1 | 51.7% placed, core 253.9 x 181.4 um (1.399) | P5 |
| Global route overflow, signal layers M2 to M7 (clocks M3 to M7), M7 bands | no overflow, 17 bands free | 0 overflow, bands free | G7 |
| Loop paths (sum and running maximum), setup at SS | positive | +31.4 ps placed, +14.9 ps after the clock tree | P5, C5 |
| Scan | 16 chains, every flop stitched, shift simulation | 16 chains, 13,816 flops, 256 bits through each chain without error | P5 |
| Static IR drop | at most 2% on each rail | 1.56% on VDD and 1.59% on VSS with the revised grid, 7.60% and 8.25% with the first (flow's own estimate on the placed database, default activity) | I3, I0 |
| Detailed route, DRC, LVS, antennas, GDS, views, power | clean, produced | routed with no violation by the router's count; ECO repaired hold only; GDS, views, DRC, LVS and power not reached | R7 |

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

- Detailed route R7 finished with no violation by the router's count (8
  passes, 2 h 19 min at 12 threads). On the flow's extraction setup is
  28.7 ps short at SS, at the write data of the softmax statistics SRAM, and
  hold 1.1 ps short at FF. The ECO stage repaired hold, but its setup repair
  stopped with RSZ-0074 on one net's global route, and on placement
  estimates it found nothing to repair (runs E7 to E9). Run E9 was still
  routing when the session ended and the final stage did not start, so the
  GDS, the hand-off views, the
  sign-off's extraction and timing, DRC, LVS, power and IR drop on the
  routed block have not been produced, and `make signoff` has not been run
  end to end.
- The first global route of this session (run G6) took clock nets on M4 to
  M7 as before, and detoured rope-word clock nets by up to 390 um, which
  clocked them up to 390 ps after the mean register clock. Clock nets now take M3 to M7 (run G7,
  runs/runs.rst section 5).
- The revised power grid (full-height M7 columns, wider and denser M5 and
  M6) estimates 1.6% per rail on the placed database (run I3), against about
  8% for the first grid. The sign-off's own IR check has not run.
- The cell count is nearly twice the plan's estimate of 50,000, because the
  eight lanes that the rate needs are larger than planned.
- Mutants 2, 4, 26 and 104 survive. The test plan gives the reason for each.
- After the clock tree (runs C5 and C7) the data-in registers arrive up to
  35.4 ps from the mean of core_clk at SS (`u_in_stage.open_beats[9]_reg`),
  because the tree stage clocks them late on purpose. They are listed under
  `[[timing.offset]]` with that reason; the sign-off's clocks check has not
  judged them yet. Its bar on ASAP7 is 5% of the period or 30 ps, and the
  tree stage's comment that the late chain keeps them within the port skew
  limit has not been checked against it.
- The own checks have run on the placed database only; port-skew and
  loop-report, which now share their OpenROAD set-up, were run again on the
  placed database of run P6.
