..
   ---------------------------------------------------------------------------
   runs.rst    Table of flow runs of roraima_vpu
   ---------------------------------------------------------------------------

======================
Roraima-VPU flow runs
======================

1 Runs
======

Every run below took the full RTL with eight lanes and nine macros. Setup and
hold figures are the worst slack at the slow (SS) and fast (FF) corners in
func mode with 5% derates, 10% on the SRAMs and the stated uncertainty. Area
is OpenROAD's design area, macros included, and the cell count leaves out
taps and fill. A dash marks a figure that the stage does not give. The commit
names the RTL and the flow up to placement. Runs C3 to R5 used the clock-tree
and routing scripts of their day, which commit 7c2ee50 and the commits after
it hold. The runs are listed below.

===== ============ ============== ========== ========== ========== ========= ======= ========= ============ =======================
Run   Commit       Stage reached  Setup WNS  Setup TNS  Hold WNS   Overflow  DRC     Cells     Area (um2)   Record
                                  SS (ps)    SS (ps)    SS/FF (ps)
===== ============ ============== ========== ========== ========== ========= ======= ========= ============ =======================
S1    earlier RTL  synthesis      \-         \-         \-         \-        \-      95,457    \-           cell count, section 2
P1    earlier RTL  placement      -25.3      -25.3      \-         \-        \-      92,122    23,846       first_placement.rst
P2    earlier RTL  placement      -32.7      -35.8      \-         \-        \-      92,187    23,846       first_placement.rst
P3    b133798      placement      +2.9       0          \-         \-        \-      91,381    23,846       first_placement.rst
P4    d7faf3d      placement      +2.9       0          \-         \-        \-      91,381    23,846       section 2
C3    d7faf3d      clock tree     -9.0       -15.7      +10.4/+1.0 \-        \-      97,199    24,643       routed_flow.rst
G2    d7faf3d      global route   -9.3       -15.8      +8.9/+3.6  0         \-      98,781    24,940       routed_flow.rst
D2    d7faf3d      detailed route \-         \-         \-         \-        \-      \-        \-           stopped, netlist replaced
P5    8529b2f      placement      +3.8       0          \-         \-        \-      91,355    23,827       section 4
C5    7c2ee50      clock tree     +0.3       0          +8.7/+5.0  \-        \-      97,169    24,618       section 4
G5    7c2ee50      global route   -0.1       -0.1       +8.5/-30.3 0         \-      99,277    24,971       section 4
R5    7c2ee50      detailed route \-         \-         \-         \-        1,861*  \-        \-           section 4, stopped   
P6    ea13240      placement      +3.8       0          \-         \-        \-      91,355    23,827       section 5
G6    8732ba6      global route   \-         \-         -182.6/    0         \-      100,730   \-           section 5, routed clocks
                                                        -275.5
C7    e299a00      clock tree     +0.3       0          +8.7/+5.0  \-        \-      97,160    24,618       section 5
G7    e299a00      global route   -9.5       -38.9      +12.0/-5.6 0         \-      99,271    24,970       section 5
R7    e299a00      detailed route -28.7      -128.4     +12.6/-1.1 \-        0       99,271    24,970       section 6, extracted
E7    e299a00      ECO            \-         \-         \-         \-        \-      \-        \-           section 6, RSZ-0074
E8    e299a00      ECO            \-         \-         \-         \-        \-      \-        \-           section 6, RSZ-0074
E9    e299a00      ECO            \-         \-         \-         \-        \-      \-        \-           section 6, hold only
R8    8bcc7fa      detailed route -28.7      -128.4     +12.6/-1.1 0         0       99,271    24,970       section 7, fresh build
E10   uncommitted  ECO            +8.7       0          +12.6/-1.1 \-        \-      \-        \-           section 7, stopped
E11   0a540de      ECO            +8.7       0          +12.6/+1.6 \-        \-      99,271    24,970       section 7
F11   0a540de      final          +8.7       0          +12.6/+1.6 \-        \-      99,271    24,970       section 8
SO1   0a540de      sign-off       +8.7       0          -39.7      \-        pass    99,271    \-           section 8, shift hold
E12R  5b7e01d      ECO route      -28.9      -131.5     +12.9/-1.0 \-        0       99,337    24,977       section 9, structural
E12   fb3549f      ECO            +8.4       0          +12.9/+1.5 \-        \-      99,337    24,977       section 9
F12   fb3549f      final          +8.4       0          +12.9/+1.5 \-        \-      99,337    24,977       section 9
SO2   fb3549f      sign-off       +8.4       0          +1.5       \-        pass    99,337    \-           section 9, SIGNOFF PASS
IW1   fb3549f      IR map         \-         \-         \-         \-        \-      99,337    \-           section 10
C8    8631100      clock tree     +0.9       0          +18.4/+9.9 \-        \-      \-        24,486       section 11, trial on P6
E13   8631100      ECO            +8.7       0          -51.5/     \-        \-      \-        \-           section 11, trial on R8
                                                        -26.7
P7    8d0ed90      placement      \-         \-         \-         \-        \-      \-        \-           section 12, supply pins
S2    348e87f      synthesis      \-         \-         \-         \-        \-      95,323    \-           section 12, fresh clone
P8    348e87f      placement      +3.0       0          \-         \-        \-      91,270    23,787       section 12
C9    348e87f      clock tree     +1.3       0          +13.3/+7.1 \-        \-      \-        24,457       section 12
G8    348e87f      global route   -1.3       -2.3       +12.8/+4.9 0         \-      \-        24,722       section 12
R9    348e87f      detailed route \-         \-         \-         \-        3,145*  \-        \-           section 12, stopped
P9    4d26c13      placement      +1.6       0          \-         \-        \-      91,320    23,792       section 12, run B2
C10   88cd427      clock tree     +1.0       0          +17.7/+9.9 \-        \-      \-        24,493       section 12, run B2
G9    88cd427      global route   -3.4       -4.8       +20.0/+5.5 0         \-      \-        24,753       section 12, run B2
===== ============ ============== ========== ========== ========== ========= ======= ========= ============ =======================

2 Cell count
============

The first synthesis of the full RTL (run S1, on an RTL that was changed
before it was committed) gave 95,457 cells, of which 13,820 were flops. The
RTL of commit d7faf3d gave 95,547 cells in run P4, of which 13,944 were flops,
with 22,600 um2 of cells and macros. The count is
nearly twice the estimate of 50,000, and it is set mainly by the eight lanes.
``LANES`` stays at 8, because the specification keeps two bytes per lane per
cycle and the sustained rate of eight elements per cycle needs all eight
lanes. With four lanes the rate would fall to four elements per cycle, far
below the 7.9 of the throughput goal. The count stays under the ceiling of
100,000 cells.

Run P4 repeated run P3 on a new machine with an empty build folder. Its
placed figures equal those of P3 to the picosecond, which shows that the flow
is repeatable at a pinned count of eight threads.

3 Gate simulation and register pairing
======================================

The logic checks of the sign-off command were first run on the placed
database of run P4 (``--only size,equiv,rtl,structure,crossings,gatesim``).
Size, equivalence with the synthesized netlist and crossings passed. Three
checks failed.

- Structure listed one constant output and four unread inputs. Each is fixed
  by the interface (bit 31 of every scalar record, descriptor bits 19:17 and
  HTRANS[0]), and they are now listed with their reasons.
- Gate simulation failed every run from two of three random starts and from
  all ones. The first AHB-Lite transfer never completed.
- The comparison with the RTL found 1,804 of 14,204 registers whose next
  states differed.

The hang was in the bridge and also showed in RTL simulation from random
starts (Verilator, ``--x-initial unique``), in 2 of 7 seeds. A status line
could power up against its phase, the core half's busy flag kept its power-up
value through reset in two of its three phases, and the two halves could each
wait for the other's line. Each status line now follows its phase, reset
clears the busy flag in every phase, and a half that waits 32 of its cycles
for the far line to fall starts a new episode. The power-on reset is now
specified as 64 fabric cycles. The RTL then passed 300 of 300 runs from random
starts (rmsnorm, reset_core and reset_fabric, seeds 1 to 100).

Most of the register differences came from memories that synthesis had
widened (the descriptor queue's four 64-bit entries became two 114-bit
words), so that register names no longer paired with the RTL. Synthesis now
maps every array to registers word by word before the generic passes. On a
trial netlist the differences fell to 848, all in the bridge's fabric half.
Its phase register had been recoded to one-hot, and the recoded register hung
gate simulation from two random starts that the RTL leaves. Synthesis now
keeps the RTL's state encoding (``-nofsm``).

The table below gives the logic checks on each netlist.

=============== ================= ================= =================
Check           P4 netlist        First trial       Commit 8529b2f
=============== ================= ================= =================
size            pass (95,538)     \-                \-
equiv           pass              pass              pass
rtl             1,804 differ      848 differ        18 differ
gatesim         0 of 24 items     0 of 24 items     24 of 24 items
=============== ================= ================= =================

The netlist of commit 8529b2f was checked on its floorplan database, before
its scan chains were stitched. Its 18 remaining differences all come through
two RTL registers that load only the constant 1 (bit 29 of the END record and
bit 0 of the last admitted mask), which synthesis replaces by ties. They are
now listed under ``[[retimed]]`` with that reason, and the comparison has not
been run again since.

4 Placement of the final netlist
================================

Run P5 placed the netlist of commit 8529b2f, with the bridge fix, arrays
mapped word by word and state encodings kept. It met setup at placement by
3.8 ps at SS and 142.2 ps at FF, with ideal clocks, and 16 of 91,355 cells
were SLVT. The loop report on that database (parasitics estimated from
placement, ideal clocks) gave the worst path of each loop below.

================================== =========== ======= =========== =======
Loop                               Setup SS    Cells   Hold FF     Cells
================================== =========== ======= =========== =======
sum (``sum_max`` to ``sum_value``) +31.4 ps    22      +47.0 ps    3
running maximum (``max_running``)  +94.7 ps    22      +60.2 ps    5
================================== =========== ======= =========== =======

The worst loop hold path was +27.9 ps at FF, from each ``reach_low`` bit to
itself through three cells.

The clock tree of run C5 used the stage as revised on the earlier netlist
(runs C1 to C3 in routed_flow.rst): a root buffer beside each clock port,
balanced levels, ICGx3 gates, SLVT tree buffers, the SRAM clocks hung on the
register tree and a hold margin of 5 ps. It met setup by 0.3 ps at SS and hold
by 8.7 ps (SS) and 5.0 ps (FF). Global route G5 had no overflow (18.2% of
the resources used, M2 at 33.2% and M7 at 1.0%) and no antenna violation.
After repair on routed parasitics, setup was 0.1 ps short at SS and one hold
endpoint failed by 30.3 ps at FF::

   u_scalar_unit.u_multiplier.operand_a[11]_reg/D (SDFHx1_ASAP7_75t_L)  348.33  318.01  -30.32 (VIOLATED)
   u_scalar_unit.u_multiplier.operand_a[14]_reg/D (SDFHx1_ASAP7_75t_L)  340.52  340.91    0.39 (MET)

The registers of the scalar multiplier are clocked about 71 ps after the mean
at SS, because one tree buffer drives 33 fF of wire to its leaf buffer. The
ECO stage adds hold buffers and delay cells at such endpoints.

Detailed route R5 ran at 12 threads. Its first pass took 36.7 minutes and
ended with 31,960 violations, and it used up to 36 GB. The run was stopped
in its fourth pass, once the power grid had been revised, so no routed
database, extraction, GDS or view exists for the final netlist. The DRC column gives the router's count in
its fourth pass (1,861 at 40% of it), marked with an asterisk because the
run was stopped. Run R5 also carries the first power grid,
which the study in power_grid.rst (runs I0 to I3) replaced afterwards, so the
next routed run starts again from the power grid stage.

5 Revised grid and clock layers
===============================

Run P6 placed the netlist of commit 8529b2f again on an empty build folder
of a new machine, with the power grid of commit ea13240. Synthesis gave the
same 95,858 cells, and placement gave the figures of run P5 to the
picosecond (+3.8 ps SS, +142.2 ps FF, 91,355 cells, 23,827 um2). The clock
tree (runs C6 and C7, the same stage twice) gave the figures of run C5.

Global route G6 took clock nets on M4 to M7, as before. It ended with no
overflow, but the router had first cleared 1,228 overflows, most of them in
one column of routing cells at x = 146.5 um, where the upper nets of the
sixteen gated rope-word trees start together. The router holds only the
upper tree nets to the clock layers, and with M4 to M7 their only vertical
layers are M5, cut by the grid's straps every 2.7 um, and M7, taken there by
the grid's columns. Clearing that column sent 91 nets round detours of more
than twice their half-perimeter plus 40 um, among them leaf clock nets of
the rope words on M2 and M3::

   net                                                   route (um)   half-perimeter (um)
   clknet_4_2__leaf_u_rope_slot.u_word_clock_gate[6]     394.2        66.1
   clknet_4_2__leaf_u_rope_slot.u_word_clock_gate[15]    384.8        70.7

The latest register clock at SS rose from 358.7 ps after the tree to
696.4 ps, a rope-word clock pin had a slew of 1,173 ps, and hold repair
started at -399.6 ps on the scan path between two rope words. Detailed
route D6 of that database was stopped in its first pass.

The same global route of the tree database, run alone with clock nets on
M3 to M7 and on M2 to M7, left no clock net detoured and 18 and 17 signal
nets; the latest register clock at SS was 400.3 and 394.1 ps. Clock nets now
take M3 to M7, which keeps them off M2 with its cell pins. Run G7, with that
setting and the rest unchanged, had no overflow, 20.1% of the resources in
use, setup -9.5 ps at SS (-38.9 ps in all) and hold +12.0 ps (SS) and
-5.6 ps (FF) after repair. Its latest register clock is 414.2 ps at SS
against a mean of 315.8 ps.

The logic checks of the sign-off command were run on the placed database of
run P6 (``--only size,equiv,rtl,structure,crossings`` and ``--only
gatesim``, each with its own output folder). Size, structure (7 of 7 items),
equivalence (6 of 6) and crossings (6 of 6) passed, and gate simulation
passed 24 of 24 runs. The comparison with the RTL first found 394 of 14,065
registers differing, all behind 14 RTL registers without a partner: the two
constant registers already listed and bits 5 and 6 of
``u_sequencer.stage_softmax_mask`` in stages 1 to 6. That pipeline loads the
same ``take_mask`` as ``stage_rope_mask`` and shifts with it, so synthesis
keeps the rope copy alone. With it listed under ``[[retimed]]`` the check
passed 7 of 7 items, with 421 of 43,137 compare points resting on 20,000
random cycles. The function checks (lock, design, bench, coverage, mutants)
passed again at commit e299a00, with the RTL of commit 15cda62 and its
figures: 7.986 elements per cycle, 97.3% of lines and 97.8% of branches,
mutants 90% (27 of 30) and 95% (19 of 20) with the same four survivors.

6 Detailed route of the final netlist
=====================================

Detailed route R7 took the database of run G7 at 12 threads. The router
needed eight passes and 2 h 19 min, and used up to 38.3 GB. Its violation
count after each pass was 37,224 (33 minutes), 6,084 (48 minutes), 4,289,
178, 13, 6, 6 and 0. Most of the first pass's violations were on M2 (10,809
end-of-line keep-outs, 6,911 rechecks and 2,846 shorts), where the cell pins
are reached. The routed block has 591,639 um of signal wire (M2 146,292 um,
M3 196,594 um) and 1,050,600 vias, and no violation by the router's count.

On the parasitics that the routing stage extracted (one RC set for both
corners), setup was 28.7 ps short at SS (-128.4 ps over 14 endpoints) and
hold was +12.6 ps at SS and -1.1 ps at FF::

   u_softmax_stats.u_macro/wd_in[22] (fakeram_256x64) 1261.21 1289.94  -28.73 (VIOLATED)
   u_softmax_stats.u_macro/wd_in[30] (fakeram_256x64) 1261.21 1276.03  -14.82 (VIOLATED)
   u_in_stage.skid_data[14]_reg/D (SDFHx1_ASAP7_75t_L) 1230.67 1239.21   -8.54 (VIOLATED)
   u_scalar_unit.u_multiplier.stage1_rows[1]_reg/SI (SDFHx1_ASAP7_75t_L)  271.65  270.58   -1.07 (VIOLATED)

Setup was thus 19 ps worse than at global route (-9.5 ps in run G7), and
the worst endpoints are the write data pins of the softmax statistics SRAM. The ECO stage (run E7) then
inserted 2 hold buffers, swapped 11 flops to their SLVT twins and stopped
in setup repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_softmax_state.head\[0\]_reg/QN' and net '_000425_' at grid (182115, 66975): found route to 1

The stage was then changed to repair hold and setup in two incremental
rounds, each closed by its own global route, so that a net changed by the
hold repair has a route before the setup repair. Run E8, which also routed
the block globally afresh before the rounds, stopped on the same net with
the same error, so the guides of the routed database were not the cause and
the fresh global route was taken out again. What makes the resizer's tree of
that one net fail was not found. In run E9 setup repair falls back to
placement estimates when it stops so; on those estimates it found no setup
violation, so the ECO repaired hold alone (2 buffers) and left the 28.7 ps
setup miss of the extracted block in place. Its incremental detailed route
of the whole block had passed 60% of its first pass with 182 violations
after 23 minutes when it was stopped, so run E9 has no routed result, and
the final stage, GDS, views and sign-off run did not start.

7 ECO by threshold voltage
==========================

The resizer's setup repair stopped with RSZ-0074 on the routed database
(runs E7 to E9), and a repair that adds or moves cells needs a new detailed
route of the whole block. The ECO stage therefore repairs by threshold
voltage first. The LVT, SLVT and RVT flavours of a cell share its layout
and pins, so a swap moves no cell and changes no wire, and the parasitics
that the routing stage extracted stay those of the layout. Each pass takes
the worst path into every failing endpoint, with scan_en free:

- setup: the cell with the largest stage delay that has an SLVT twin goes
  from LVT to SLVT;
- hold: the cell with the most setup slack that has a slower twin goes from
  SLVT to LVT, or from LVT to RVT where the RVT Liberty is read (buffers and
  inverters only);
- a swap is undone if the other check through the cell falls below its
  margin and got worse.

Run E10 (the stage as it then stood) swapped
18 cells from LVT to SLVT in two setup passes: seven HB4xp67 hold buffers of
the tree stage, three buffers of the placement repair and eight logic
cells. On the routing stage's SPEF this gave, with scan_en free::

   before the ECO:       slow setup -28.7  hold +12.6   fast setup +189.0  hold -1.07
   after the Vt swaps:   slow setup  +8.7  hold +12.6   fast setup +189.0  hold -1.07

The hold round swapped nothing. The three hold misses were
``u_scalar_unit.u_multiplier.stage1_rows[1]_reg/SI`` (-1.07 ps, from
``stage1_rows[130]_reg``), ``u_lane[5].u_first_multiplier.stage1_product[11]_reg/SI``
(-0.06 ps) and ``u_rowbuf2.u_macro/addr_in[7]`` (-0.02 ps). The first two are
scan links from one flop's QN straight to the next flop's SI, with no cell
between, clocked from different leaves; the third passes an AND2x2 and an
AOI21x1, for which no RVT Liberty is read. Single swaps tried by hand on the
first miss: the capture flop from LVT to SLVT made it worse (-2.77 ps), and
the launch leaf's buffer ``clkbuf_leaf_229_core_clk_root_regs`` (BUFx8) from
SLVT to LVT mended it (+2.51 ps) at a cost of 10 ps of setup at that
endpoint (846 to 836 ps). The stage's fallback then put in two hold buffers
and started an incremental detailed route of the whole block, which stood at
90% of its first pass with 199 violations after 50 minutes at 8 threads and
40 GB. The machine was replaced during that route, so run E10 has no routed
result.

The stage was changed in two ways for the next run:

- a third round tries the clock leaf of each remaining hold miss: the
  driver of the launch leaf one flavour slower, or that of the capture leaf
  one flavour faster. A leaf clocks many registers, so a swap is kept only
  if the total hold deficit under the 2 ps margin shrinks and no corner's
  worst setup slack falls below both its old value and 0;
- hold buffers, and the new route that they need, are kept for hold below
  0 ps after the swaps. An endpoint left between 0 and the 2 ps margin
  stays as it is.

The build folder of runs R7 to E10 was lost with the machine, so run R8
built the block again from synthesis with the flow files of commit 8bcc7fa,
which for synthesis to detailed routing equal those of runs P6, C7, G7 and
R7. Every figure that was compared came out the same: 0.3 ps setup after the
tree, -9.5 ps (-38.9 ps total) after global route with no overflow, the
violation counts of the eight routing passes (37,224 down to 0) and the
-28.7 ps and -128.4 ps of the extracted block. The route took 2 h 33 min at
12 threads this time, with a peak of 38.9 GB, while other work ran beside it.

Run E11, the stage of commit 0a540de on the database of run R8, made the
same 18 setup swaps as run E10 and then four clock-leaf swaps, all on the
launch side and all from SLVT to LVT::

   clkbuf_leaf_229_core_clk_root_regs                      BUFx8   deficit 9.05 -> 5.98 ps
   clkbuf_leaf_29_lane_clk[6]                              BUFx8           5.98 -> 4.25 ps
   clkbuf_leaf_133_core_clk_root_regs                      BUFx8           4.25 -> 2.46 ps
   clkbuf_4_6__f_u_rope_slot.u_word_clock_gate[13].gated_clk  BUFx12       2.46 -> 1.00 ps

The deficit is the sum over endpoints of what they lack of the 2 ps margin,
with scan_en free. A second pass found no further swap that passed the
checks, and three endpoints stayed between 0 and 2 ps, so no hold buffer
was added and the block was not routed again. On the routing stage's SPEF,
with scan_en free::

   after the ECO:        slow setup  +8.7  hold +12.6   fast setup +189.0  hold +1.55

The worst setup endpoints are now the store data registers of the sequencer
(``u_sequencer.store_data[118]_reg/D``, +8.68 ps). The swaps are listed in
reports/10_eco_vt_swaps.txt of the build folder. The stage took 7 minutes.

8 Final stage and sign-off run
==============================

Run F11, the final stage on the database of run E11, extracted the block
again and found the same slack as the ECO stage (+8.7 ps setup at SS,
+1.6 ps hold at FF), 2,999 SLVT cells of 99,271 (3.0%), 17 M7 bands clear in
the GDS, and a static IR drop of 2.06% on VDD and 2.05% on VSS by OpenROAD's
analysis with its default activity (223 mW). The worst drop lies in a row
of logic at about (87.6, 61.3) um. On the clock-tree database, with the
same analysis, it had been 1.56% and 1.60% (216 mW).

Sign-off run SO1 is ``make signoff SIGNOFF_RECORD=--record``, which after
the final stage ran the views, the IR report, ``signoff run`` and the own
checks side by side; ``signoff run`` took 74 minutes at 8 cores. Every
check of the command passed or failed only on its stale row in
signoff/pending, except three:

- slack: in shift mode, hold misses at 5 of 28,764 endpoints, -39.7 ps at
  SS, -27.9 ps at TT and -22.3 ps at FF. The worst path runs from
  ``scan_in[1]`` straight to ``u_lane[2].u_exp2.stage2_carry[1]_reg/SI``,
  whose clock passes the lane clock gate and arrives at 316 ps, against
  268 ps at the port register that the input delay refers to. Func mode met
  setup and hold at SS, TT and FF;
- clocks: the clock slew at TT is 65.7 ps at 10 of 13,816 register clock
  pins (worst ``u_rowbuf0.read_data[120]_reg/CLK``) against 60 ps;
- electrical: 59 ports meet logic without a buffer.

The sign-off's own extraction and timing gave +8.677 ps setup, the same as
the flow's. Its IR check, at the workload's power of 86.9 mW at TT, gave
0.54% on VDD and 0.48% on VSS. DRC ran on 99 of the die's 494 windows. The
own checks passed on the routed files: scan shift (16 chains, 256 bits
each), four-state, SLVT 3.02%, utilization 54.21% at a die aspect of 1.390,
port skew (data_in up to 35.6 ps from the mean at SS, listed under
``[[timing.offset]]``) and the loop report (+21.0 ps setup at SS), and each
failure case failed as expected. The ``ir`` step failed on the flow's own
estimate above.

9 Structural ECO and second sign-off run
========================================

Sign-off run SO1 left three misses that a threshold-voltage swap cannot
mend, since each needs a cell that is added or moved. The ECO stage was
therefore split in two rounds (commit 5b7e01d):

- a structural round, flow/eco_route.tcl, on the routed database of run R8
  and its SPEF: a BUFx4 at each input port whose net meets any cell other
  than a buffer, inverter or delay cell; each leaf clock driver whose
  registers see more than 58 ps of clock slew at SS moved to the middle of
  its loads, when it lies more than 8 um from there; and HB4 delay cells in
  front of each endpoint reached from a port with hold below the stage's
  2 ps margin, one at a time, until its hold slack reaches 10 ps. The new
  and moved cells alone are legalized, the nets on them lose their wires,
  and the block is routed again, then extracted;
- the threshold-voltage round of section 7, flow/eco.tcl, on that SPEF.
  Its fallback to hold buffers and a new route, which never finished in
  any run, was taken out.

Both rounds time the func constraints without the two hold exceptions on
the scan ports (the file is written to the build folder as
eco_timing.sdc), with scan_en free, so that the hold of the scan ports
counts as in shift mode, which sets the same minimum delays at the same mean
clock arrival.

The 58 ps at SS stands for the typical limit of 60 ps: on the routed block
of run R8 the worst register clock pin read 69.8 ps at SS (flow) and 65.7 ps
at TT (sign-off run SO1), so the slow figure is about 6% above the typical
one, and 58 ps leaves about 3% more.

Run E12R, the structural round on the database of run R8, put 59 buffers at
input ports (the count that run SO1 gave), moved seven leaf drivers by 30
to 52 um (six of the gated rope-word trees and ``clkbuf_7_2__f_core_clk_root_regs``,
which drove ``u_rowbuf0.read_data[120]_reg`` from 42 um away), and added
seven HB4 delay cells at the first flops of scan chains. 73 cells were
legalized and 71 nets lost their wires. The detailed route of the whole
block at 12 threads took 1 h 06 min with a peak of 42.5 GB, and its
violations went 603, 220, 214 and 0 over four passes. The whole round took
79 minutes. On its extraction, with scan_en free::

   before (R8):           slow setup -28.7  hold -51.5   fast setup +189.0  hold -26.7
   after the round:       slow setup -28.9  hold +12.9   fast setup +189.3  hold  -1.04
   worst register clock slew at SS: 69.8 ps before, 54.9 ps after

The hold figures before the round count the shift-mode port hold that the
func constraints leave out. Each HB4 gives about 173 ps at SS, so one cell
was enough at every pin.

The threshold-voltage round (run E12, the first try of which stopped with
DPL-0050 because one inverter swapped to RVT found no RVT fill; commit
fb3549f adds RVT fill) swapped 18 cells from LVT to SLVT for setup, one
inverter from LVT to RVT for hold, and six launch clock-leaf buffers from
SLVT to LVT, four of them the same as in run E11::

   after the ECO (E12):   slow setup  +8.4  hold +12.9   fast setup +189.3  hold  +1.52

Design area stayed at 24,977 um2 (54% utilization in OpenROAD's count).

Run F12, the final stage on the database of run E12, gave the same slack
on its own extraction, 2,997 SLVT cells of 99,337 (3.02%; one RVT
inverter), 17 M7 bands clear in the GDS, and a static drop by OpenROAD's
analysis at SS and 0.63 V with default activity (223 mW) of 2.06% on VDD
and 2.05% on VSS, at the same row of logic near (87.6, 61.3) um as in run
F11.

Sign-off run SO2 is ``make signoff SIGNOFF_RECORD=--record`` at commit
fb3549f, with the rows of the three misses of run SO1 taken out of
signoff/pending. ``signoff run`` ended in SIGNOFF PASS: 28 checks passed,
and frozen, antenna, rebuilt, levels, faults and record had nothing to
judge. Its figures:

- slack: func and shift mode pass at SS, TT and FF; setup +8.39 ps (func,
  SS, ``u_host.u_csr.mem_req_reg`` to ``u_sequencer.store_data[118]_reg``),
  hold +1.52 ps at FF, +7.7 ps at TT and +12.9 ps at SS, all on scan links
  between registers, in both modes. Shift-mode hold from ``scan_in`` no
  longer appears among the worst;
- clocks: clock slew at TT 51.9 ps at worst
  (``u_rope_slot.g_word[12].value[117]_reg/CLK``), 0 of 13,816 pins over
  60 ps; port skew 18.7 ps (core_clk) and 1.8 ps (fabric_clk) at SS;
- electrical: no slew or capacitance over its limit, and no port meets
  logic without a buffer;
- ir: 0.52% on VDD and 0.48% on VSS at the workload's activity; power
  86.9 mW at TT;
- drc on 99 of the 494 windows, LVS by metal tracing, routing (0 violations,
  0 opens), coverage 97.3% of lines and 97.8% of branches, mutants 90% and
  95%, goals 7.986 elements per cycle.

The own checks passed on the routed files (scan shift through 16 chains,
four-state, SLVT 3.02%, utilization 54.23% at a die aspect of 1.390, port
skew with data_in up to 35.8 ps from the mean at SS, loop report +21.1 ps
setup at SS), and every failure case failed as expected. The ``ir`` step
failed on the flow's own estimate and was counted open through its row
own:ir, so ``make signoff`` reported 5 steps passed, 1 open and 0 failed.
A run of ``make signoff SIGNOFF_STEPS="ir no-such-step"`` afterwards
reported 1 passed, 1 open and 1 failed and ended with an error, so a step
that fails without its row is not counted open. During run SO2 the failing
``ir`` step had left no status file, because the recipe's shell stopped on
the failure before writing it, so an older status file of a step could
have stood in its place. The status files are now removed before the steps
start, and a failing step writes its own (the run above used that recipe).

10 IR map at the workload's activity
====================================

Run IW1 is ``make ir-workload`` with IR_ODB and IR_POWER naming the routed
database of run F12 and the power file of sign-off run SO2
(power/instances.tsv, one row for each instance, 61.9 mW at TT in all).
flow/ir_workload.tcl solves both rails at the SS supply of 0.63 V, fed over
the M9 pins, with the final stage's M8 and M9 resistances. The SRAMs take
the specification's full-rate figures (3 mW for each 256x128 macro, 2 mW for
the others, 25.0 mW in all) in place of the file's rows, which come from the
kit's abstract SRAM Liberty and give every macro 2.82 mW whatever its size.
The logic takes the file's 36.5 mW unchanged, although it was computed at TT
and 0.7 V.

The first try read the Liberty of both corners as the other stages do, and
gave 21.1% on VDD although the solver reported the file's 61.5 mW. A run
that set only the SRAM figures, as the final stage does, gave 20.8% at a
reported 5.69 W. The grid analysis adds OpenSTA's own power of every cell
that has Liberty to the power that ``set_pdnsim_inst_power`` gives it, and
reports only the latter. Without the SDC's clocks OpenSTA put 5.69 W on the
block, and that power set the drop in both runs. The script now reads no
Liberty, as the sign-off's ir check does, so the file's figures alone reach
the grid. The final stage's own analysis reads the Liberty and the SDC, so
its SRAMs carried their Liberty power on top of the specification's figures.
That analysis was not repeated.

Run IW1 reported::

   Total power: 61.48 mW
   VDD       3.76 mV   0.597 %
   VSS       3.37 mV   0.535 %

The worst VDD drop is at the clock buffers in the channel west of
``u_rowbuf0`` near (7.7, 134.7) um, and the worst VSS drop is in the channel
between two SRAMs near (150.0, 136.6) um. The map is runs/roraima_vpu_ir.png.
The analyses compare as follows.

========================== ================ ================ ================ ================
Figure                     F12, final stage IW1, first try   IW1              SO2, ir check
========================== ================ ================ ================ ================
Activity                   OpenSTA default  workload and     workload         workload
                                            OpenSTA default
Power at the grid (mW)     223              about 5,750      61.5             86.9
Supply (V)                 0.63             0.63             0.63             0.70
M8 and M9 (ohm per square) 0.336, 0.356     0.336, 0.356     0.336, 0.356     0.401, 0.401
Worst drop VDD             13.00 mV, 2.06%  133.0 mV, 21.1%  3.76 mV, 0.60%   3.65 mV, 0.52%
Worst drop VSS             12.90 mV, 2.05%  132.0 mV, 21.0%  3.37 mV, 0.53%   3.34 mV, 0.48%
========================== ================ ================ ================ ================

The run took about 7 minutes at 4 threads with a peak of 4.1 GB. ``make
ir-workload-bad`` ran the script once without a power file and once with a
file that lacks the 115 rows of the accumulator, and each run stopped with
its cause, for example::

   IR WORKLOAD ERROR: 115 instances of the database have no row, first u_accumulator.max_raised_reg, ...

Not checked: the logic power was not recomputed at SS, where the dynamic
part at 0.63 V would be lower and the leakage at 100 C higher. The SRAM
figures are the specification's, not a model's. The M8 and M9 values are
the flow's, not the kit's. Current density was not judged, and no dynamic
drop was analysed.

11 Each fix at its own stage
============================

Sign-off run SO2 passed on a block whose ECO carried three structural
fixes (port buffers, moved leaf clock drivers, scan-input delay cells) and
routed the whole block again for them. Each fix now sits at the stage of
its cause, and the ECO keeps only threshold-voltage swaps on the routed
database. The worst setup path of SO2 was fixed in the RTL (commit
98cbf35): one request register of ``vpu_csr`` set the enable of all 128
bits of ``u_sequencer.store_data`` through a buffer tree of 57, 51 and 39
loads, and four copies of the register now each enable one 32-bit group.

============================ ============================ ==================================
Fix                          Before (SO2)                 Now
============================ ============================ ==================================
input port buffers           ECO, 59 ports, whole reroute global placement, every input
                                                          that meets logic
leaf clock drivers           ECO, 7 drivers moved 30 to   tree stage, each driver over 8 um
                             52 um, whole reroute         from its registers' middle
scan-input hold in shift     ECO, 7 HB4 cells, whole      tree and global-route repair,
mode                         reroute                      with the hold exceptions of the
                                                          scan ports left out
scan links across leaves     hold repair only             chains reordered leaf by leaf
                                                          after the tree
hold margin                  5 ps at tree and global      10 ps at both
                             route
clock slew at TT             ECO target of 58 ps at SS    TT timed at the tree stage and
                             (6% ratio)                   the ECO
============================ ============================ ==================================

Two margins were sized from the databases of runs G7 to R8 and F12 with
scripts/stage_figures.tcl and scripts/stage_compare.py:

- Hold. Of the 7,228 endpoints with less than 20 ps of hold slack at global
  route (scan_en free, the scan ports timed as in shift mode), detailed
  routing lowered the slack of 1% by more than 3.7 ps. The largest losses
  were 25.0, 15.8, 14.6 and 10.1 ps, all on the first flops of scan chains,
  whose long scan_in nets had no repair at the time, and the largest on a
  repaired register path was 7.7 ps
  (``u_scalar_unit.u_multiplier.stage2_carry[8]_reg/SI``). Both repairs
  therefore keep 10 ps.
- Clock slew. At the typical corner the routed slew of run F12 exceeded the
  tree stage's estimate by 13.1 ps at most and 3.6 ps at the 99th
  percentile, over all 13,816 register clock pins. The leaves whose drivers
  the ECO of run E12R had moved lost up to 52 ps, so the comparison
  overstates no gain. The tree stage gives a larger driver to any leaf over
  46 ps.

The changed stages were first tried on the databases of the previous
netlist (commit 8529b2f). Run C8 is the tree stage of commit 8631100 on the
placed database of run P6. It moved 85 leaf drivers (the farthest by
52.0 um), reordered the chains so that links between clock leaves fell from
8,759 to 2,222, estimated 37.7 ps of clock slew at TT, and inserted 1,191
hold buffers at 1,441 endpoints. It ended at +0.9 ps setup at SS and +9.9 ps
hold at FF, with 24,486 um2 of design area (run C7: 24,618 um2). Run E13 is
the ECO of that commit on the routed database of run R8. It read 65.7 ps of
clock slew at TT at ``u_rowbuf0.read_data[120]_reg/CLK``, the figure that
sign-off run SO1 gave for that database, made the 18 setup swaps and 4
clock-leaf swaps of run E11, and kept the scan-input hold misses of that
database, which no swap can mend.

12 Clean rebuilds
=================

The block was built from a fresh clone of commit 348e87f with an empty
build folder and an empty HOME, at the pinned thread counts (8, and 12 for
detailed routing): ``make place`` and then ``make final``. A first fresh
build at commit 8d0ed90 (run P7) had stopped in global placement::

   Error: global_place.tcl, 85 530 supply pins are unconnected: port_buffer_12411711/VDD ...

``global_connect`` passes over cells marked do not touch, and the new port
buffers were marked before their supplies were joined. Commit 348e87f joins
them first, and the build started again from an empty folder.

Synthesis (run S2) gave 95,332 cells, 9 of them macros, and 11,336.4 um2 of
standard cells after the synthesis buffers were removed, so the floorplan
sized the core at 256.446 x 183.330 um and the die at 260.766 x 187.490 um
(48,891 um2). Placement (run P8) put a buffer at 265 input ports and met
setup at SS by 3.0 ps, with 23,787 um2 of design area. The tree stage (run
C9) moved 97 leaf drivers (the farthest by 50.0 um), cut the links between
clock leaves from 8,825 to 2,214, estimated 41.5 ps of clock slew at TT (no
leaf needed a larger driver), inserted 1,253 hold buffers and ended at
+1.3 ps setup (SS) and +7.1 ps hold (FF). Global route (run G8) had no
overflow, and after repair reached -1.3 ps setup at SS (-2.3 ps in all) and
+12.8 ps (SS) and +4.9 ps (FF) of hold, with 351 more hold buffers and
24,722 um2 of design area (52.6% of the core). The previous build had
reached -9.5 ps (-38.9 ps) at the same stage (run G7).

Detailed route R9 did not converge. Its violation count after each pass
was::

   43,167   9,119   7,906   3,675   3,308   3,222   3,145

against 37,224, 6,084, 4,289, 178, 13, 6, 6 and 0 in run R8. After the
sixth pass nearly all were on M4, V4 and M5 (880 rect-only and 300 shorts on
M4, 220 shorts on V4, 774 shorts and 324 end-of-line keep-outs on M5), and
the router had warned of the SRAM pins from its start::

   [WARNING DRT-0418] Term u_rowbuf0.u_macro/rd_out[9] has no pins on routing grid
   [WARNING DRT-0418] message limit (1000) reached. This message will no longer print.

Run R8 printed no such warning. The SRAM pins lie on M4 at the macros' west
edge on a 48 nm pitch, and the macro row stands against the core's north
edge. The new core is 1.89 um taller, which is not a whole number of M4
pitches, so every SRAM pin fell between two M4 tracks. The outline of run
P6 had put them on the tracks by chance. The run was stopped after 3 h 12
min.

Commit 4d26c13 lowers each macro onto the track grid of its pins' layer
(by at most 47 nm), and ``check_macro_tracks`` now stops the floorplan and
the detailed placement on any macro pin between tracks. On the placed
database of run P8 it reports::

   Error: raised_macro.tcl, 7 2146 macro pins lie between tracks, first u_gain0.u_macro/M4 ...

and on the floorplan of commit 4d26c13 it passes. ``make
check-macro-tracks-bad``, run in CI, raises one SRAM by half a pitch on the
placed database and requires the check to pass before and to fail after.

The clean build was then started again from a fresh clone of commit
4d26c13 with an empty build folder (run B2). Its floorplan put every macro
pin on a track, and placement buffered 265 input ports. Its tree stage
stopped::

   Error: cts.tcl, 307 invalid command name "NULL"

The resizing loop looked the leaf net up in odb by its STA name, which odb
does not know, and in run C9 no leaf had needed it. On this tree five gated
rope-word leaves (``clknet_4_13__leaf`` of words 0, 1, 2, 3 and 5) read
49.7 to 57.2 ps at TT against the 46 ps target, each already driven by a
BUFx12, with nine registers over up to 51 um. Commit 88cd427 takes the
driver from STA and splits such a leaf along its longer side: a copy of its
driver, fed from the same net, takes the far half of the loads, and each
driver stands in the middle of its own. On the tree database of run B2 that
split the five leaves and brought the worst register clock slew at TT to
45.8 ps. The clone was brought to commit 88cd427, which changed only
flow/cts.tcl, and ``make final`` went on from the tree stage, so each stage
of run B2 is built once from committed files.

Placement (run P9) met setup at SS by 1.6 ps with 91,320 cells, 13 of them
SLVT. The tree stage (run C10) moved 102 leaf drivers (the farthest by
54.7 um), cut the links between clock leaves from 8,846 to 2,344, split the
five leaves above, inserted 1,491 hold buffers and ended at +1.0 ps setup
(SS) and +9.9 ps hold (FF), with 45.8 ps of estimated clock slew at TT.
Global route (run G9) had no overflow (19.32% of the resources in use) and
after repair reached -3.4 ps setup at SS (-4.8 ps in all), +20.0 ps (SS)
and +5.5 ps (FF) of hold with 212 more hold buffers, and 24,753 um2 of
design area (52.7% of the core). Detailed route R10 then started, and its
pin access printed no DRT-0418 warning. Its first pass took 41 minutes and
ended with 36,126 violations, most of them on M2 and M3 (run R8: 37,224;
run R9: 43,167). It had not finished when the
session closed, so this record has no routed figures of the changed
design, and no sign-off run of it was made.
