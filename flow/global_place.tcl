# ---------------------------------------------------------------------------
# global_place.tcl    Global placement, pins and scan stitching
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/scan.tcl
read_checkpoint 4_taps
set_layers
set_dont_use $dont_use

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# A coarse pass without pins, so that each group is placed by its logic
global_placement -skip_io -overflow $pin_pass_overflow -density $place_density
place_pins_by_side

# Routability mode is off. Its inflation found no better placement in ten
# rounds on this block and doubled the run time of the stage.
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

puts "scan chains: [stitch_scan_chains]"
global_connect
check_constraints

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------

# SLVT is kept for timing repair, so the buffers of this step are LVT
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
estimate_parasitics -placement
repair_design
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use
global_connect
check_supply_pins

report_stage 5_global_place
write_checkpoint 5_global_place
