# ---------------------------------------------------------------------------
# detail_place.tcl    Legal placement and setup repair
# ---------------------------------------------------------------------------

source flow/load.tcl
read_checkpoint 5_global_place
set_layers
set_dont_use $dont_use

detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Setup repair
# ---------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin_ps
global_connect
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check_placement -verbose
check_macros
check_macro_tracks
check_constraints
check_supply_pins

# SLVT is capped by the specification, as a share of all cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set share [expr {double($slvt) / $cells}]
puts "SLVT: $slvt of $cells cells ([format %.1f [expr {100 * $share}]]%)"
if {$share > $slvt_cell_limit} { error "SLVT share [format %.3f $share] is over $slvt_cell_limit" }

report_stage 6_detail_place
write_checkpoint 6_detail_place
write_def $build_dir/6_detail_place.def
