..
   ---------------------------------------------------------------------------
   first_placement.rst    First placed runs of the block
   ---------------------------------------------------------------------------

=============================
Roraima-VPU first placed runs
=============================

1 Result
========

The block was taken from RTL through detailed placement three times on
2026-12-19 and 20. Every run used the full RTL with eight lanes, the func mode
constraints, the slow (SS, 0.63 V, 100 C) and fast (FF) corners with 5%
derates and 10% on the SRAMs, scan flops swapped in and 16 chains stitched.
Clocks were ideal, since no clock tree had been built. Every figure that
involves an SRAM rests on its typical-only model and is an estimate.

Runs 1 and 2 placed the same netlist with two global placement modes. Run 3
is the flow as it now stands, on a later RTL. The runs are compared in the
table below.

============================== =============== =============== ===============
Figure                         Run 1           Run 2           Run 3
============================== =============== =============== ===============
Flops                          13,771          13,771          13,944
Global placement               timing and      timing          timing
                               routability
Synthesis to placement         27.4 min                        21.4 min
Global placement stage                         12.3 min        10.4 min
Worst setup slack after it, SS -103.1 ps       -111.1 ps       -76.3 ps
Worst setup slack placed, SS   -25.3 ps        -32.7 ps        +2.9 ps
Total negative slack, SS       -25.3 ps        -35.8 ps        0
Worst setup slack placed, FF   +127.0 ps       +121.0 ps       +136.0 ps
Cells placed                   92,122          92,187          91,381
SLVT cells                     27              24              29
Core (um)                      254.1 x 181.4   254.1 x 181.4   253.7 x 181.4
Utilization (OpenROAD report)  52%             52%             52%
============================== =============== =============== ===============

The stage times of run 3 are given below. The flow through global placement,
which CI runs, took 19.6 minutes.

========================= ========
Stage                     Time (s)
========================= ========
Synthesis                 339
Floorplan and scan swap   50
Power grid                145
Taps                      18
Global placement          621
Detailed placement        113
========================= ========

2 Global placement
==================

In run 1 the placer ran a full pin-free pass, then a timing- and
routability-driven pass. Its congestion estimate started at 1.10 and did not
improve over ten rounds of cell inflation, and the placer went back to its
first snapshot.

::

   [INFO GPL-0042] Number of overflowed tiles: 1093 (0.74%)
   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.1037
   [INFO GPL-0054] No improvement in routing congestion for 3 consecutive iterations (limit is 3).
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

Routability mode was taken out, and the pin-free pass, which serves only to
place the pins, now stops at 40% overflow. On the same netlist (run 2) the
placed slack was 7 ps worse, which is within the spread between placements.
The whole flow of run 3 took 6 minutes less than run 1, nearly all of it in
global placement.

3 Worst paths
=============

The five worst core_clk endpoints of run 3 are listed below.

======================================== ========= ============================================
Endpoint                                 Slack     Path
======================================== ========= ============================================
u_lane[6].u_exp2.value[14]_reg           +2.9 ps   eleven MAJx2 carry stages in the exponential
u_in_stage.open_beats[10]_reg            +3.4 ps   from in_valid, after its 550 ps input budget
u_in_stage.in_ready_reg                  +3.5 ps   the data in handshake
u_lane[1].stage1[30]_reg                 +3.8 ps   the first lane stage
u_lane[6].u_exp2.value[5]_reg            +3.9 ps   as the first
======================================== ========= ============================================

In runs 1 and 2 the path from in_valid to u_in_stage.open_beats[10]_reg was
the worst. It passes twelve gates after the 550 ps input budget, and all of
them were SLVT after repair, so cell swaps can give it nothing more. It met in
run 3 on the later RTL by 3.4 ps, and it is the path to watch when the clock
tree adds its skew.

4 Not checked
=============

No clock tree, hold repair or routing was run, so hold, clock skew, the
loops' final slack, routing overflow and DRC are open. The congestion figures
above are the placer's own estimates.
