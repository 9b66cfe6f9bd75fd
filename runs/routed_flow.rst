..
   ---------------------------------------------------------------------------
   routed_flow.rst    Clock tree, routing, ECO and final runs
   ---------------------------------------------------------------------------

=========================================
Roraima-VPU clock tree and routed runs
=========================================

1 Result
========

The placed database of run P4 was taken through the clock tree (stage 7),
global routing (stage 8), detailed routing (stage 9), the ECO stage (stage 10)
and the final stage on 2026-12-20. Every stage ran with eight threads, the
func mode constraints and the slow (SS) and fast (FF) corners loaded together.
Figures that involve an SRAM rest on its typical-only model and are estimates.

The clock tree took three runs (C1 to C3) and global routing two (G1, G2)
before the settings below were fixed. The runs that decided something are
compared in the table below. Setup is the worst slack at SS in func mode,
hold is the worst slack with scan_en held at 0, and both are the flow's own
figures on estimated parasitics.

===================================== ========== ========== ========== ==========
Figure                                C1         C2         C3         G2
===================================== ========== ========== ========== ==========
Mean clock arrival, SS (ps)           391.6      375.2      290.4      \-
Arrival spread at the flops, SS (ps)  62.2       63.8       57.7       \-
Setup WNS before repair, SS (ps)      -88.5      -57.3      -33.9      -38.7
Setup WNS after repair, SS (ps)       -47.6      -44.8      -9.0       -9.3
Setup TNS after repair, SS (ps)       -91.7      -86.0      -15.7      -15.8
Endpoints failing setup               2          2          2          2
Hold endpoints before repair          11,417     11,226     2,646      239
Hold buffers inserted                 stopped    12,192     2,438      188
Hold WNS after repair, SS / FF (ps)   \-         -25.0 /    +10.4 /    +8.9 /
                                                 -39.9      +1.0       +3.6
Cells, taps left out                  \-         107,024    97,199     98,781
SLVT cells                            \-         \-         3,093      3,191
Design area (um2), utilization        \-         \-         24,643,    24,940,
                                                            54%        54%
Stage time (min)                      stopped    13         10         22
===================================== ========== ========== ========== ==========

2 Clock tree
============

2.1 Port driver and split trees (C1)
------------------------------------

The tree builder placed its first buffers at the middle of the sinks, so the
port's own driver carried the wire from the south edge. It also put the 24
clock gates on a tree of their own, split from the register tree right at
the port::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 24 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 7896 sinks.

        2   24.5  199.5  101.1  101.1 ^ core_clk (in)
        1    1.9   21.3   55.6  156.7 ^ clkbuf_regs_0_core_clk/Y (BUFx12_ASAP7_75t_L)
                                 0.0 1316.4   clock reconvergence pessimism

The port took 101 ps with a 200 ps edge, and a path between a gated lane and
a free register shared no buffer, so the 5% derates were charged on the whole
insertion delay of about 390 ps. The worst path after repair was the beat
counter behind ``in_valid``, which is SLVT throughout. A root buffer now
stands on the row next to each clock port, and ``-balance_levels`` was added.

2.2 Clock gates and hold (C2)
-----------------------------

With the root buffers the port took 6 ps and the mean arrival fell by 16 ps,
but the RTL's ICGx1 gates drove their trees with a 140 ps edge at SS. The
builder balanced at one corner, and at FF the rope words were clocked 72 ps
ahead of the free registers next to them in the scan chains::

     179.7 ^ u_rope_slot.g_word[4].value[55]_reg/CLK (SDFHx1_ASAP7_75t_L)
     252.0 ^ u_gain1.read_data[33]_reg/CLK (SDFHx1_ASAP7_75t_L)
   [INFO RSZ-0032] Inserted 12192 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Most of the 12,192 buffers came from the 20 ps hold margin, which put a
buffer on nearly every scan connection. The following changes were made for
C3, all in the tree stage:

* the 24 clock gates are resized to ICGx3 before the tree is built,
* the tree is built from SLVT buffers, since the derates cost every path
  between branches a tenth of the insertion delay,
* the hold margin is 5 ps, and the HB delay cells are freed for hold repair
  alone, and
* the registers behind ``in_valid`` (``open_beats`` and ``in_ready_reg``) are
  clocked through two BUFx2 cells after their leaf buffer.

2.3 Result (C3)
---------------

The mean arrival fell to 290 ps at SS and 192 ps at FF. The late registers
lie 26 to 29 ps after the mean at SS and 15 to 17 ps at FF, within the 50 ps
port skew limit. The SRAM clocks, which now hang one level above the leaf
buffer next to them, lie between 10 ps before and 30 ps after the mean at SS
(between 3 ps before and 36 ps after at FF). Repair left two endpoints, which
are still the beat counter::

       0* |  ...  |  -33.913 |    -3725.4 |     -794.7 |    110 | u_lane\[1\].stage1\[30\]_reg/D
    final |  ...  |   -9.000 |    -3386.6 |      -15.7 |      2 | u_in_stage.open_beats\[10\]_reg/D

After the tree stage the block held 97,199 instances (taps included), of
which 3,093 (3.2%) were SLVT. The stage took 10 minutes.

3 Global route
==============

Run G1 stopped at pin access, when the router reported the scan enable as
one net::

   [WARNING DRT-0120] Large net scan_en has 13969 pins which may impact routing performance.

The functional constraints hold scan_en at 0, so the electrical repair of
placement left it unbuffered. The global route stage now buffers it before
routing, with the case lifted and SLVT barred (1,271 buffers). For hold
repair scan_en also gets the shift mode's least input delay, so that its own
tree to the SE pins is held.

In run G2 the router met its capacity with no overflow, as shown below::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              943755        308633           32.70%             0 /  0 /  0
   M3             1272314        321925           25.30%             0 /  0 /  0
   M4              982299        185116           18.85%             0 /  0 /  0
   M5             1059296         73138            6.90%             0 /  0 /  0
   M6              784269        102274           13.04%             0 /  0 /  0
   M7              573092          9687            1.69%             0 /  0 /  0
   Total          5615025       1000773           17.82%             0 /  0 /  0

check_antennas found no violation, since the technology LEF has no antenna
rules. Setup repair on routed parasitics took the worst slack from -38.7 to
-9.3 ps, and 188 hold buffers took hold to +8.9 ps (SS) and +3.6 ps (FF). The
stage took 22 minutes.

4 Detailed route
================

Run D1 stopped at once, because this OpenROAD no longer takes the layer
range as arguments of the router::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The range now comes from ``set_routing_layers`` alone, as set for the other
stages. Run D2 was stopped on purpose 19 minutes into the router's first pass,
after the RTL and synthesis had changed, so its netlist was obsolete. Its
last lines were::

    Completing 30% with 5527 violations.
    elapsed time = 00:19:05, memory = 24997.42 (MB).

Detailed routing of this block needs about 25 GB, so only one such run fits
on the machine at a time. No routed database of this netlist exists, and no
DRC count, extracted timing or GDS of it was made.

5 Stages exercised before routing
=================================

The ECO, final and view stages were run on a copy of the G2 database in a
scratch folder, with the router and, where the database has no wires, the
extraction and grid analysis replaced by stand-ins. The parasitics were the
placement estimate of G2, written as SPEF. The ECO stage found work to do and
ran every step of its repair::

   before the ECO: slow {setup -8.48 hold 12.31} fast {setup 119.52 hold -33.18}
   [INFO RSZ-0032] Inserted 662 hold buffers.
   flops swapped to SLVT: 7
   [ERROR DPL-0050] No fillers found for SLVTN.

Fill beside SLVT cells must be SLVT fill, since the placer keeps the implants
apart. The routing and ECO stages now place fill of both flavors, and the
final stage leaves both out of the SLVT count and the netlist. With both
flavors, 683,166 fill cells were placed on that database (12,216 of them
SLVT), and check_placement was clean. After the fix the final stage wrote the
database, DEF, netlist, picture and GDS, and found the 17 reserved M7 bands
free of metal::

   SLVT: 3191 of 98781 cells (3.2%)
   17 M7 bands clear
   build/backend/test/final.gds: 136 cells

The LEF abstract and the FF Liberty model, in a session of its own, were then
written from that final database. The abstract was 34 MB, since it drew every
shape of the block as an obstruction. It now covers each occupied layer
whole, as the flow's own abstract of a hardened block does, and cuts the M7
cover back to the 18 stretches between the bands. The file is 77 kB, and its
M7 obstructions leave all 17 bands open.

6 Static IR drop
================

The grid analysis of the final stage was run on the G2 database alone, since
the grid does not depend on the signal routing. It took the SS corner at
0.63 V, the vectorless activity of OpenSTA (192 mW in all) and the SRAM powers
of the specification, with the grid fed over its M9 pins::

   Total power      : 1.92e-01 W
   Worstcase IR drop: 3.91e-02 V
   Percentage drop  : 6.21 %

The drop was 39.1 mV (6.21%) on each rail, three times the limit of 2%. The
table below gives the worst drop in each 20 um tile, in percent of the supply.
It follows the density of the logic, and it exceeds 2% over the dense lower
half of the core and east of the SRAM row.

==== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
y    x 0   20    40    60    80    100   120   140   160   180   200   220   240
==== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
180  0.7   0.7   0.7   0.8   0.8   0.8   0.6   0.8   0.9   0.6   0.2   \-    0.1
160  0.7   0.7   0.9   1.3   0.8   0.8   0.9   1.3   1.4   1.4   0.8   \-    1.2
140  0.9   0.7   1.1   1.1   1.0   0.9   1.0   1.1   1.6   2.4   5.1   6.2   5.0
120  1.7   1.0   1.3   1.2   1.0   1.2   1.0   1.2   1.8   2.4   6.2   5.6   5.8
100  1.6   1.0   1.4   1.6   1.3   1.4   1.1   1.3   1.6   1.7   1.7   2.4   2.6
80   1.1   1.8   2.0   2.8   2.8   2.7   1.8   1.3   1.4   2.0   2.0   1.7   2.0
60   1.9   2.0   2.0   3.7   4.8   3.7   2.7   1.3   1.4   1.8   1.7   1.7   2.1
40   2.4   3.0   2.7   3.3   5.0   4.0   3.6   3.6   2.3   1.3   1.1   0.9   0.7
20   0.8   2.1   3.1   2.9   4.5   3.3   3.5   2.9   1.3   1.3   1.3   1.0   0.3
0    0.2   0.3   1.8   2.4   2.5   1.4   1.1   1.0   1.1   1.1   1.0   0.8   0.2
==== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

To find where the drop arises, the analysis of VDD was repeated twice with
some layers made nearly ideal. The results are compared in the table below.

================================== ============ ============ =============
Layers made ideal                  Worst (mV)   Worst (%)    Mean (mV)
================================== ============ ============ =============
none (the grid as built)           39.1         6.21         8.0
M7 to M9, V6 to V9                 32.4         5.14         4.9
M5 to M9, V5 to V9                 15.9         2.52         0.7
================================== ============ ============ =============

With M5 and up ideal, only seven cells in one row at (216, 140) stayed over
2%. Most of the drop therefore lies in M5 and M6, which the grid above feeds
only where an M7 stack stands under an M8 strap, once in 15.2 um across and
10.8 um up for each rail. The stacks are cut to the M8 windows, so half of the
M6 straps of each rail get their current through M5 (0.12 um wide).

These figures rest on vectorless activity at SS and are not the sign-off
figure, which takes the workload's activity at the typical corner.

7 Run T1 of the changed netlist
===============================

Run T1 took the netlist of commit 8529b2f through the same tree and
global-route stages. The tree stage met setup (+0.3 ps) and hold (+8.7 ps at
SS, +5.0 ps at FF). One group of registers in the scalar multiplier was
clocked 71 ps after the mean at SS, because a level-7 tree buffer drove a
long wire to its leaf::

        4   32.4   30.4   34.6  242.0 ^ clkbuf_5_15_0_core_clk_root_regs/Y (BUFx12_ASAP7_75t_SL)
        8   33.1   26.8   35.0  277.0 ^ clkbuf_7_60__f_core_clk_root_regs/Y (BUFx12_ASAP7_75t_SL)
       10    6.2   23.1   79.9  356.8 ^ clkbuf_leaf_397_core_clk_root_regs/Y (BUFx8_ASAP7_75t_SL)

On routed parasitics setup was repaired to -0.1 ps, but one hold endpoint was
left, because its driver also feeds loads that are critical for setup::

    final |       0 |      47 |            0 |    +0.3% | -30.644 | -30.644 | u_scalar_unit.u_multiplier.operand_a[11]_reg/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The ECO stage now gives such an endpoint delay cells of its own at the pin,
while the pin's own setup slack allows it. On the G2 database that step put
eight HB2xp67 cells at three endpoints. The tree stage has no limit on the
wire from a tree buffer to its leaf, and the next tree run should have one.

8 Settings
==========

The settings of the back-end stages as they now stand are listed below.

=============================== ================================ =============================================
Setting                         Value                            Reason
=============================== ================================ =============================================
Port buffers                    BUFx4 at every input that meets  a buffer at each port, set at global
                                logic, kept from repair          placement (runs.rst 11)
Clock buffers                   BUFx4, BUFx8, BUFx12 in SLVT     derates cost a tenth of the insertion delay
Root buffer at each clock port  BUFx12 in SLVT                   port wire and a shared root (section 2.1)
Clock gates                     ICGx3                            edge and balance at FF (section 2.2)
Tree                            ``-balance_levels``              gated against free branches
Leaf drivers                    moved to their registers when    slow edges at 30 to 52 um (runs.rst 9, 11)
                                over 8 um away
Clock slew at TT                larger leaf driver, then a split 60 ps; gated rope-word leaves routed at
                                over 25 ps (estimate), up to     up to 2.0 times the estimate
                                three passes                     (runs.rst 13, 14)
SRAM clock                      own buffer, one level above leaf SRAM input hold of 50 ps
Late registers behind in_valid  two BUFx2 after the leaf         in_valid budget of 550 ps (section 2.2)
Scan chains                     reordered leaf by leaf after     links inside a leaf need no hold buffer
                                the tree                         (runs.rst 11)
Hold margin                     10 ps at the tree and global     routing moved repaired hold by up to 7.7 ps
                                route, with HB delay cells       (runs.rst 11)
Scan input hold margin          scan inputs timed 20 ps early    a first link lost at least 18.8 ps from
                                for both hold repairs            the global route's repair to the routed
                                                                 block (runs.rst 13, 14)
Hold timing                     func, scan-port hold kept,       shift-mode port hold counted (runs.rst 9)
                                scan_en free
scan_en                         buffered before global route     13,968 pins on one net (section 3)
Router layers                   ``set_routing_layers`` only      DRT-0509 (section 4)
Clock layers                    M3 to M7                         clocks detoured on M4 to M7 (runs.rst 5)
Fill                            LVT and SLVT                     DPL-0050 (section 5)
ECO trigger                     setup below 0, hold below 2 ps   at either corner, scan_en free
ECO repair                      Vt swaps, then clock leaf swaps  no wire changes (runs.rst 7), a leaf kept
                                                                 under 60 ps at TT
=============================== ================================ =============================================

9 Not run
=========

No routed database of either netlist was finished in these runs, so the DRC
count after detailed routing, extracted timing, the ECO on a routed database,
the GDS of a routed block, the views of a routed block and the sign-off run
are open here. The ECO, final and view stages have only been run on a global
route database with stand-ins, as section 5 describes. The grid analysis is
the flow's own, at SS with vectorless activity. Sign-off's drop, at the
workload's activity, was not run.

The grid was revised afterwards on the placed database of the final netlist
(runs I0 to I3 in power_grid.rst), and the routed runs of this record carry
the first grid.
