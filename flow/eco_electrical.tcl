# ---------------------------------------------------------------------------
# eco_electrical.tcl    Slew and capacitance repair on the routed block
# ---------------------------------------------------------------------------

# The electrical repairs of placement and global route judge estimated
# wires. Here the routed block is timed on its extracted SPEF, and a pin
# still over a slew or capacitance limit at any corner is repaired by
# buffers and sizing, in one incremental round of placement and routing
# in which only the new and resized cells move and only their nets are
# routed again. With nothing over a limit the routed database and its SPEF
# pass through unchanged.

# The typical corner is judged too, as sign-off does
set with_typical 1
source flow/load.tcl
source flow/settings_backend.tcl
set ::clock_tree_built 1
read_db $build_dir/9_detail_route.odb
foreach corner [dict keys $lib_corners] {
    read_spef -corner $corner $build_dir/9_detail_route.spef
}
read_constraints
set_propagated_clock [all_clocks]
set_layers
set_dont_use $dont_use

set block [ord::get_db_block]

proc electrical_misses {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

set before [electrical_misses]
puts "routed block: [lindex $before 0] pins over the slew limit, [lindex $before 1] over the capacitance limit"
utl::redirectFileBegin $build_dir/reports/10_electrical_before.rpt
report_check_types -max_slew -max_capacitance -violators
utl::redirectFileEnd

if {[lindex $before 0] == 0 && [lindex $before 1] == 0} {
    file copy -force $build_dir/9_detail_route.spef $build_dir/10_eco_electrical.spef
    write_checkpoint 10_eco_electrical
    puts "electrical ECO not needed"
    exit
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# The parasitics of the nets already routed are the extracted ones, so the
# margin only has to cover the wires of the new nets, which are estimated
set eco_slew_margin 10
set eco_cap_margin  10

set fill_cells [concat $filler_cells [lmap cell $filler_cells { string map {_75t_L _75t_SL} $cell }]]
remove_fillers

# Cells by name with their master, to find the new and resized ones
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_max_fanout $repair_max_fanout [current_design]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use

set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "cells added or resized: [llength $changed]"
if {[llength $changed] == 0} { error "the repair changed no cell, yet [lindex $before 0] slew misses remain" }

# Only the new and resized cells move
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Every net of a changed cell is routed again
set rerouted {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "nets routed again: [dict size $rerouted]"
global_route -end_incremental -congestion_report_file $build_dir/reports/10_congestion_electrical.rpt

if {[check_antennas -report_file $build_dir/reports/10_antennas.rpt]} {
    error "antenna violations after the electrical ECO"
}

# Same thread count as the routing stage
set_thread_count 12
detailed_route -output_drc $build_dir/reports/10_route_drc.rpt \
    -droute_end_iter $route_end_iteration -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "routing violations after the electrical ECO: $violations"
set report [open $build_dir/reports/10_route_violations.txt w]
puts $report $violations
close $report
if {$violations > 0} {
    puts "WARNING: $violations routing violations remain, see reports/10_route_drc.rpt"
}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins
check_routed
write_checkpoint 10_eco_electrical

# After the checkpoint, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/10_eco_electrical.spef
foreach corner [dict keys $lib_corners] {
    read_spef -corner $corner $build_dir/10_eco_electrical.spef
}
set after [electrical_misses]
puts "after the electrical ECO: [lindex $after 0] pins over the slew limit, [lindex $after 1] over the capacitance limit"
utl::redirectFileBegin $build_dir/reports/10_electrical_after.rpt
report_check_types -max_slew -max_capacitance -violators
utl::redirectFileEnd
report_stage 10_eco_electrical
