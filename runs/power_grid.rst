..
   ---------------------------------------------------------------------------
   power_grid.rst    Power grid runs against the static IR drop limit
   ---------------------------------------------------------------------------

=================================
Roraima-VPU power grid runs
=================================

1 Result
========

The specification allows a static drop of 2% on each rail. With the grid of
flow/pdn.tcl as it stood, the flow's own analysis on the placed database of
run P5 read 7.60% on VDD and 8.25% on VSS. Four grids were built on copies
of that database (runs I0 to I3), each after the old grid and its M9 pins
had been removed, and analysed exactly as flow/final.tcl does it: SS at
0.63 V, OpenSTA's default activity, the SRAM powers of the specification
(3 mW for each 256x128 macro, 2 mW for the others) and 8.4e-3 and 8.9e-3
for M8 and M9. Every run used three threads. Run I3 read 1.56% and 1.59%
and is now the grid of the flow.

The runs are compared in the table below. Track shares count, for each
strap, the tracks that a minimum-width wire at minimum spacing can no longer
use, as a share of all tracks of that layer. The M7 share is that of the
two thirds of the M7 tracks that the block keeps, weighted by length for
the short stacks of run I0.

=========================== ========== ========== ========== ==========
Figure                      I0         I1         I2         I3
=========================== ========== ========== ========== ==========
M5 width / pitch (um)       0.12 / 5.4 0.12 / 5.4 0.216 /    0.216 /
                                                  5.4        2.7
M6 width / pitch (um)       0.288 /    0.288 /    0.416 /    0.544 /
                            5.4        5.4        5.4        5.4
M7 columns of 0.544 um      32, cut to 68, full   68, full   68, full
                            M8 windows height     height     height
M5 track share              7.1%       7.1%       10.7%      21.3%
M6 track share              14.2%      14.2%      19.0%      23.7%
M7 track share of the block about 2%   25%        25%        25%
Worst drop VDD (mV)         47.9       24.4       17.8       9.85
Worst drop VDD (%)          7.60       3.87       2.83       1.56
Worst drop VSS (mV)         52.0       26.0       20.2       10.0
Worst drop VSS (%)          8.25       4.13       3.21       1.59
Average drop VDD (mV)       7.53       2.96       2.21       1.51
Cell pins over 2%, VDD      12,161     1,273      215        0
=========================== ========== ========== ========== ==========

M8 (1.6 um at 10.8 um) and M9 (1.6 um at 21.6 um, fed over its pins) were
the same in every run. The grid analysis gave a total power of 182 mW,
against 192 mW in the earlier estimate on the globally routed database of
an older netlist, which read 6.2%.

2 Cause
=======

The voltage map of run I0 put the worst drop at the east edge, among the
scalar unit's multiplier registers near (255, 143)::

   I0  Worstcase IR drop: 4.79e-02 V   Percentage drop  : 7.60 %   (VDD)
   I0  Worstcase IR drop: 5.20e-02 V   Percentage drop  : 8.25 %   (VSS)

The M7 columns stood only in the 16 gaps between the 17 reserved bands, so
the last column of each net was at x = 243 um. The cells east of the last
band, 13 um away, were fed sideways through M6 across that band. Elsewhere
each M6 strap met M7 once every 15.36 um, and only every second one did,
because the columns were cut back to the windows under the M8 straps. A
second spot of 32 mV near (87, 61) lay in dense logic far from any macro.

Run I1 kept the columns at full height, put two pairs in every gap and one
pair in each edge strip outside the outer bands. That halved the drop, but
the east edge still read 24 mV with a column 1 um away, so the rest lay
below M6. Wider M5 and M6 (run I2) took another 27% off. Halving the M5 pitch
(run I3) doubled the M2 to M5 via stacks and halved the M1 and M2 rail
spans between them, and gave the largest step of the three::

   I3  Worstcase IR drop: 9.85e-03 V   Percentage drop  : 1.56 %   (VDD)
   I3  Worstcase IR drop: 1.00e-02 V   Percentage drop  : 1.59 %   (VSS)

3 Fix
=====

flow/pdn.tcl now places two VDD and VSS column pairs in every gap between
the bands and one pair in each edge strip, 0.45 um clear of the outer
bands, and no longer trims them. flow/settings.tcl holds the new M5 and M6
widths, the M5 pitch and the column spacing and clearance. No M7 shape or
via lies inside a band in any of the runs. The flow's own pdn.tcl, run on a
copy of the floorplan database of run P5, builds the same 68 M7 columns,
188 M5 straps and 68 M6 straps as run I3 and passes its supply and grid
checks. scripts/check_floorplan.py passes on the placed database of run I3::

   floorplan check: 80 passed, 0 failed

On the stage 3 database alone it fails only the scan chain items, because
the chains are stitched in global placement.

With an M5 width of 0.216 um, pdngen drops 192 of the M4 to M5 via pairs on
two SRAMs (PDN-0195), at the M5 straps that lie on the macros' west edges
(x = 56.8 and 175.6 um). Every supply shape still connects (PSM-0040), and
the other M5 straps feed those macros.

4 Not checked
=============

The figures are the flow's own estimates. They rest on OpenSTA's default
activity, not on the workload's, on a placed database without a clock tree,
and on the typical-only SRAM models, so they are estimates. No signal wires
competed for M5 to M7, and the new grid has not been through global or
detailed routing, so its effect on congestion, above all the 25% of the
block's M7 tracks that the full-height columns take, is not known. The
sign-off IR check, which takes the kit's resistances, was not run, and
neither were DRC and the via spacing checks on the new M5 and M6 widths.
