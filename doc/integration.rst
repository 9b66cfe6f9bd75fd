..
   ---------------------------------------------------------------------------
   integration.rst    Roraima-VPU integration notes for the chip
   ---------------------------------------------------------------------------

=============================
Roraima-VPU integration notes
=============================

1 Design
========

``roraima_vpu`` is the normalization, rotary-embedding and softmax vector unit
of the LLM decode accelerator, hardened as one flat ASAP7 block with nine SRAM
macros. The chip places sixteen of these blocks, one for each LPDDR5X-8000 x16
channel, and connects them to the NoC routers, the matrix engine, the
descriptor source and the AHB-Lite fabric. Its function and ports are given in
the Roraima-VPU vector unit specification and in the Roraima-VPU interface.

The figures in this document come from two runs. Run F18 is the final stage of
build B7, which wrote the routed database, the DEF, the GDS and the netlist,
and the views were written from it. Sign-off run SO8 is ``make signoff`` on
that database, with ``signoff run --record``, and gave SIGNOFF PASS, and
release run RL3 judged it with ``--release`` and gave SIGNOFF PASS (release
1.2). Release 1.0 (commit a10406d, run F14 of the RTL before the bridge and
softmax mends) had the same outline. The tables marked in the source as
generated are written from the build folder by scripts/integration_tables.py
(``make integration-doc FLOW_RUN=... SIGNOFF_RUN=...``), which refuses reports
that belong to another database. The few figures typed by hand name their run.

1.1 Views
---------

``make handoff`` collects the views below into the views folder of the build
(build/roraima_vpu/views). It runs after ``make signoff``, because the notes
are checked against the reports of the sign-off command and of the own
checks. The files that the target copies or writes itself are redone only
when the content of their inputs changes, and the target stops when an input
is missing. Only the files listed here, and checksummed in SHA256SUMS, belong
to the hand-off.

=========================== ============================================================
File                        Content
=========================== ============================================================
roraima_vpu.gds             layout, with the SRAMs as empty cells
roraima_vpu.lef             abstract, with the reserved M7 bands open
roraima_vpu_SS.lib          timing model at SS, 0.63 V, 100 C
roraima_vpu_FF.lib          timing model at FF, 0.77 V, 0 C
roraima_vpu.v               netlist without fill and tap cells
roraima_vpu_SS.spef         parasitics for the SS corner
roraima_vpu_FF.spef         parasitics for the FF corner, the same as for SS (section 9)
roraima_vpu_func.sdc        constraints of the functional mode
roraima_vpu_shift.sdc       constraints of the scan shift mode
roraima_vpu_ir.png          static IR drop map at the workload's activity
roraima_vpu_pins.csv        position, layer and size of each pin
roraima_vpu_integration.rst these notes, checked against the build
SHA256SUMS                  checksums of the files above
=========================== ============================================================

The SDC files are written by OpenSTA from the final database and its SPEF.
Their port delays refer to the clock pin of the register whose arrival is
nearest the mean at SS and FF together (section 5), so they serve timing of
the block itself, with its netlist and SPEF. The sign-off chooses that
register again at each corner. On the database of run F12 (the previous
netlist) the two choices were less than 0.7 ps apart at either corner. On
run F13 the flow's and the sign-off's references in shift mode at FF were
clocked 3.0 ps apart (179.3 and 182.3 ps), which was not measured for the
views' own choice. The top level times the block
through its Liberty models, which are written from the functional mode.

2 Outline and pins
==================

2.1 Outline
-----------

.. begin generated outline: run F18, sign-off run RL3

The outline of the final DEF of run F18 is given below. Positions in this
document are in um from the lower-left corner of the die, with the block
unrotated (R0).

=========== =========================================================
Item        Value
=========== =========================================================
Die         260.766 x 187.650 um
Core        256.446 x 183.330 um, lower-left corner at (2.160, 2.160)
Core margin 2.160 um on each side
Signal pins 487, 294 on M4 (west and east) and 193 on M5 (south)
Supply pins VDD (12 straps on M9) and VSS (12 straps on M9)
=========== =========================================================

.. end generated outline

The nine SRAMs stand in a row along the north edge, which has no pins. The
pin sides follow the data flow: data in on the west edge, data out and scalar
out on the east edge, and descriptors, AHB-Lite, clocks, reset and scan on the
south edge.

2.2 Pins
--------

.. begin generated pins: run F18, sign-off run RL3

The pins of the final DEF of run F18 are listed below by edge, one row for
each port in order along the edge. Positions are pin centres, in y on the west
and east edges and in x on the south and north edges, and a bus gives the span
of its bits.

The west edge holds the following ports on M4.

======== === ==== =================
Port     Dir Bits Position (um)
======== === ==== =================
in_data  in  128  66.732 to 133.356
in_ready out 1    144.876
in_valid in  1    154.092
======== === ==== =================

The east edge holds the following ports on M4.

========== === ==== ================
Port       Dir Bits Position (um)
========== === ==== ================
scal_data  out 32   4.332 to 66.924
out_data   out 128  12.204 to 44.076
out_ready  in  1    50.220
out_valid  out 1    50.412
scal_ready in  1    66.156
scal_valid out 1    66.348
========== === ==== ================

The south edge holds the following ports on M5.

============= === ==== ==================
Port          Dir Bits Position (um)
============= === ==== ==================
scan_in       in  16   5.292 to 8.364
scan_en       in  1    5.868
scan_out      out 16   54.444 to 57.324
desc_data     in  64   62.700 to 140.652
desc_valid    in  1    128.940
desc_ready    out 1    129.132
core_clk      in  1    146.220
fabric_clk    in  1    146.412
core_rst_n    in  1    161.580
ahb_hrdata    out 32   166.956 to 198.636
ahb_hwdata    in  32   167.340 to 175.788
ahb_htrans    in  2    176.172 to 210.924
ahb_haddr     in  16   180.396 to 212.076
ahb_hwrite    in  1    185.004
ahb_hsize     in  3    209.964 to 211.500
ahb_hready    in  1    210.732
ahb_hsel      in  1    211.116
ahb_hreadyout out 1    211.884
ahb_hresp     out 1    212.268
ahb_hresetn   in  1    212.460
============= === ==== ==================

Each signal pin is a rectangle of 0.084 x 0.024 um on M4 and 0.024 x 0.084 um
on M5, drawn inward from the die edge. Neighbouring pins on an edge are at
least 0.192 um apart, centre to centre.

The bits of 10 of the 11 buses are not in index order along the edge, because
the pins were placed for the shortest wires inside the block. The top level
takes the position of each bit from the pin list of the hand-off or from the
LEF.

.. end generated pins

3 Routing and supply over the block
===================================

3.1 Reserved M7 bands
---------------------

Signals of the block route on M2 to M7, and M8 and M9 carry its supply grid.
One third of the M7 tracks over the block is left to the top level for the
channel buses, in vertical bands at an even pitch.

.. begin generated bands: run F18, sign-off run RL3

The final DEF of run F18 holds the following routing blockages on M7, each the
full height of the die. The LEF abstract of the same run leaves these bands
open and obstructs the rest of M7.

====================== =========================
Item                   Value
====================== =========================
Bands                  17
Width                  5.120 um, 80 tracks
Pitch                  15.360 um, 240 tracks
First band             x = 4.912 to 10.032 um
Last band              x = 250.672 to 255.792 um
M7 tracks in the bands 1,360 of 4,074 (33.4%)
====================== =========================

Band k, for k = 0 to 16, spans x = 4.912 + 15.360k to 10.032 + 15.360k um. The
M7 tracks lie at x = 0.016 + 0.064n um.

.. end generated bands

A top-level wire in a band must lie wholly inside it. It crosses the block on
M7 alone and changes layer outside the outline, because M6 below and M8
above belong to the block. The block's own M7 (signal wires and the VDD and
VSS columns of its grid) keeps to the two thirds between the bands, and the
final stage checks that no M7 shape of the block lies in a band of the GDS.

The block was extracted and timed without any top-level wire in the bands, so
the coupling of the channel buses to the block's M6 and M8 is in neither the
SPEF nor the Liberty models. No crosstalk analysis was run.

3.2 Supply pins
---------------

The block has one supply domain, VDD and VSS, with no power switch. It is fed
through its M9 straps alone, and the SRAMs are fed inside the block.

.. begin generated supply: run F18, sign-off run RL3

The supply pins of the final DEF of run F18 are the vertical straps below.

=== ===== ====== ========== ========== ================= ================
Net Layer Straps Width (um) Pitch (um) Centres x (um)    Span y (um)
=== ===== ====== ========== ========== ================= ================
VDD M9    12     1.600      21.600     18.360 to 255.960 2.151 to 185.499
VSS M9    12     1.600      21.600     7.560 to 245.160  1.217 to 185.499
=== ===== ====== ========== ========== ================= ================

.. end generated supply

The LEF obstructs M8 and M9 over the whole block, so the top-level grid lands
on the straps from the layer above (Pad) through V9 vias, or with M9 straps of
its own laid on those of the block. The IR figures of section 7 hold each
strap at the supply along its whole length, so all straps of both nets must
be connected, at the pitch of the top-level grid along its length.

4 Clocks
========

The block has two clocks, each entering at a pin on the south edge and driving
a tree of its own from a root buffer beside the pin. The clocks are listed
below with the functional range that the block supports.

============ ========== =========================== =========== ================================================
Clock        Functional Supported range             Scan shift  Use
============ ========== =========================== =========== ================================================
core_clk     1.0 GHz    up to 1.0 GHz               100 MHz     all registers but the AHB-Lite front end
fabric_clk   400 MHz    3/8 of core_clk to 400 MHz  100 MHz     AHB-Lite slave and the fabric half of the bridge
============ ========== =========================== =========== ================================================

The two clocks are asynchronous to each other. The block crosses between them
in its own bridge, so the top level needs no phase relation between them.
Their frequencies must keep to the ranges above, and with ``core_clk`` at
1.0 GHz ``fabric_clk`` must run at 375 MHz or more (Roraima-VPU vector unit
specification, section 6.1). ``fabric_clk`` may stop between AHB-Lite
transfers while neither reset is asserted. The 8 ``fabric_clk`` cycles after a
core reset (section 6) count only cycles in which the clock runs.

.. begin generated clocks: run F18, sign-off run RL3

The port skew check of run F18 measured the clock arrival at the port
registers of each interface, with extracted parasitics and propagated clocks,
as given below.

=========== ========== ========= ============== ==============
Interface   Clock      Registers SS (ps)        FF (ps)
=========== ========== ========= ============== ==============
data_in     core_clk   270       255.5 to 359.6 178.3 to 239.1
data_out    core_clk   151       278.1 to 285.8 190.7 to 197.9
scalar_out  core_clk   532       275.6 to 287.4 189.9 to 199.0
descriptors core_clk   260       279.1 to 286.2 193.8 to 199.9
ahb         fabric_clk 95        84.1 to 90.3   54.1 to 61.0
=========== ========== ========= ============== ==============

The port budgets count from the mean clock arrival over all registers of each
clock, which sign-off run RL3 gives below.

========== ======= ======= =======
Clock      SS (ps) TT (ps) FF (ps)
========== ======= ======= =======
core_clk   288.9   229.2   196.8
fabric_clk 87.5    68.5    58.1
========== ======= ======= =======

The Liberty models of run F18 give the least and the greatest clock latency
inside the block below, for the rising edge at the clock pin
(min_clock_tree_path and max_clock_tree_path). A top-level clock tree takes
them as the insertion delay of the block.

========== =========== =========== =========== ===========
Clock      SS min (ps) SS max (ps) FF min (ps) FF max (ps)
========== =========== =========== =========== ===========
core_clk   243.6       357.0       172.0       243.3
fabric_clk 74.2        84.0        49.5        58.4
========== =========== =========== =========== ===========

The data_in port registers reach up to 70.8 ps from the mean at SS and 42.3 ps
at FF (run F18), which is set by the registers that are clocked late on
purpose.

.. end generated clocks

The registers behind ``in_valid`` (``u_in_stage.open_beats`` and
``u_in_stage.in_ready_reg``) are clocked through two extra BUFx2 stages by the
clock tree stage. ``in_valid`` arrives 550 ps after the mean clock and passes
twelve gates to the beat counter and to ``in_ready``, and the derates on the
tree cost that path about 40 ps that sizing could not win back. These
registers are listed as offset in the sign-off configuration, so that the port
skew check holds the other port registers to the mean. The Liberty models
carry the later launch of ``in_ready`` in its clock-to-output arc, and no
action is needed at the top level.

5 Port budgets
==============

The constraints of each mode split each port path between the block and the
top level. The functional budgets are given below.

============================= ============ ============= ============= ===============================
Interface                     Clock        Input (ps)    Output (ps)   Ports
============================= ============ ============= ============= ===============================
Data in (NoC router)          core_clk     550           550           in_valid, in_data, in_ready
Data out and scalar out       core_clk     400           400           out_*, scal_*
Descriptors                   core_clk     450           450           desc_valid, desc_data, desc_ready
AHB-Lite                      fabric_clk   1000          1000          ahb_*
============================= ============ ============= ============= ===============================

An input delay is the time from the clock edge inside the block, taken as the
mean arrival over all registers of the clock (section 4), to the data at the
pin. The block meets setup for any input within its budget, and the minimum
input delay is 0 ps for hold. An output delay is what the top level needs
after the pin, so the block drives each output at least that long before the
next edge at that mean arrival, and holds it for 0 ps after the edge. Every input is driven by a
BUFx2_ASAP7_75t_R and each output loads 5 fF. The setup and hold uncertainty
is 30 ps and 8 ps, with derates of 0.95 and 1.05 on all cells and nets and
0.90 and 1.10 on the SRAM arcs.

The remaining ports are constrained as follows.

- ``core_rst_n`` has a maximum delay of 1000 ps from the pin to its
  synchronizer and no hold check.
- In the functional mode ``scan_en`` is held at 0, and ``scan_in`` and
  ``scan_out`` have a maximum delay of 1000 ps with no hold check.
- In the scan shift mode both clocks have a period of 10 ns, ``scan_en`` is
  held at 1, and each port has a budget of 4000 ps in each direction against
  the clock of its chain or interface.
- Paths between the two clocks have a maximum delay of 1000 ps and no hold
  check, in both modes.

The Liberty models are written without the input driver, so the top level
times the block with its own drivers and wires.

6 Resets
========

The flops that are reset have a synchronous reset, because no ASAP7 scan flop
has an asynchronous one, so both clocks must run while a reset is asserted.
The resets are listed below.

============= ============= =========================================================
Reset         Clock         Behaviour
============= ============= =========================================================
core_rst_n    asynchronous  active low, synchronized by two flops, so the core domain
                            enters and leaves reset two core_clk edges after the pin.
                            The core ports are low from the third core_clk edge
                            after the fall, and a descriptor or data in beat taken
                            at that edge is lost.
ahb_hresetn   fabric_clk    active low (HRESETn), sampled like any AHB-Lite input,
                            and the slave accepts a transfer in its first cycle high
============= ============= =========================================================

At power-up both resets must be asserted together for at least 64 fabric_clk
cycles (160 ns), with both clocks running, and they may then be released in
any order and at any spacing. After that each reset may be asserted alone, in
any order, for at least three fabric_clk cycles (7.5 ns).
While the core domain is in reset, ``in_ready``, ``desc_ready``,
``out_valid`` and ``scal_valid`` are low and AHB-Lite transfers end with an
ERROR response. An AHB-Lite access that starts 8 fabric_clk cycles or more
after ``core_rst_n`` is released completes normally. While the fabric domain
is in reset, the slave drives ``ahb_hreadyout`` high and ``ahb_hresp`` low,
and the core domain keeps running. What is lost in each case is given in the
Roraima-VPU vector unit specification, section 6.2.

7 Power and static IR drop
==========================

.. begin generated ir: run F18, sign-off run RL3

Sign-off run RL3 gives the static drop below at the workload's activity (88.1
mW at TT, 0.70 V), with each of the 12 M9 pin shapes of a rail held at the
supply. The specification's limit of 2% covers the block and the top level
together, so the top level may lose what the block leaves.

==== =============== ================== =====================
Rail Block           Worst at (um)      Left to the top level
==== =============== ================== =====================
VDD  0.48% (3.33 mV) (183.860, 130.512) 1.52% (10.67 mV)
VSS  0.42% (2.95 mV) (183.860, 130.128) 1.58% (11.06 mV)
==== =============== ================== =====================

.. end generated ir

The SRAMs are taken at the specification's 3 mW for each 256x128 macro and
2 mW for each other macro, and the activity comes from the workload run
without cell delays, so glitch power is left out. The figures are estimates
for that reason. The map of the drop at the same activity is
roraima_vpu_ir.png.

The map comes from the flow's own analysis at SS and 0.63 V with the
workload's power of each instance (``make ir-workload``), which gave 0.66% on
VDD and 0.51% on VSS on run F14, 0.61% and 0.56% on run F16, 0.55% and 0.50%
on run F17, and 0.45% and 0.37% on run F18. The same analysis with OpenROAD's default
activity (223 mW), well above the workload's, gave 2.06% and 2.05% on run F12
of the previous netlist. It was not run on F13, F14, F16, F17 or F18, and it stands only as
a margin figure.

8 Scan
======

The block has 16 scan chains between ``scan_in[i]`` and ``scan_out[i]``, with
no compression. Chains 0 to 14 are clocked by ``core_clk`` and chain 15 by
``fabric_clk``, so no chain crosses clocks, and the tester pulses both clocks
at 100 MHz with ``scan_en`` high. ``scan_en`` also opens the 24 clock gates of
the lanes and the slot registers. The scan pins stand at the west end of the
south edge.

.. begin generated scan: run F18, sign-off run RL3

The scan shift check of run F18 traced the chains of the final netlist as
given below. A chain with an odd number of flops inverts, since each link runs
from QN to SI.

============================================= ========== ===== =============
Chains                                        Clock      Flops scan_out
============================================= ========== ===== =============
0                                             core_clk   953   inverted
1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14 core_clk   954   as shifted in
15                                            fabric_clk 100   as shifted in
============================================= ========== ===== =============

In all 14,409 flops are stitched, and 256 bits passed through each chain in
the shift simulation.

.. end generated scan

9 Limits of the views
=====================

The views rest on the ASAP7 kit as it is, and the following was run or left
out.

- The SRAMs (``fakeram``) have typical timing views only. The constraints
  derate their arcs by 10%, and every path through an SRAM, in the sign-off
  and in the Liberty models, is an estimate.
- Liberty models exist for SS and FF, in the functional mode only. The
  typical corner was timed by the sign-off (run SO8) but has no model, and
  the scan shift mode is delivered as its SDC.
- OpenSTA disables the clock arcs of the kit's ICG cells once their SE pin
  is held at 1. A shift-mode run with the kit's Liberty therefore leaves the
  registers behind the 24 lane and slot clock gates without a clock (8,880
  unconstrained endpoints on the database of run F12). With the condition
  ``(ENA) + (!ENA * SE)`` taken off the ICG clock arcs, no endpoint was left
  unconstrained.
- The kit has one set of extraction rules, so the SS and FF SPEF files carry
  the same parasitics, and only the cells differ between the corners.
- DRC ran the kit's deck on 103 of the die's 513 windows (run SO8). The SRAMs
  have no layout in the kit and are black boxes in DRC, in LVS and in the GDS,
  where they are empty cells that the chip team must fill.
- The kit has no LVS deck. LVS traced the metal and vias of the GDS to the
  pins of the cells, with no device extracted (run SO8).
- The kit has no antenna rules, so antennas were not checked.
- The IR analysis is static. Dynamic drop, electromigration and crosstalk were
  not analysed.
