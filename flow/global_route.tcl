# ---------------------------------------------------------------------------
# global_route.tcl    Global routing and repair on routed parasitics
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/settings_backend.tcl
set ::clock_tree_built 1
read_checkpoint 7_cts $shift_hold_exceptions
set_propagated_clock [all_clocks]
set_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Reserved M7 bands
# ---------------------------------------------------------------------------

# The bands are routing blockages from the floorplan. Each must still span
# the die, and there must be as many as the floorplan laid out.
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set die [$block getDieArea]
set bands 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
        error "$reserved_layer band at x [$box xMin] does not span the die"
    }
    incr bands
}
set expected [expr {max(1, round([$die dx] / double([$block getDbUnitsPerMicron]) / $reserved_pitch))}]
if {$bands != $expected} { error "$bands reserved $reserved_layer bands found, $expected expected" }
puts "$reserved_layer bands kept: $bands"

# ---------------------------------------------------------------------------
# scan_en fanout
# ---------------------------------------------------------------------------

# The functional constraints hold scan_en at 0, so the electrical repair of
# placement left its port buffer driving every scan enable pin. The net is
# buffered here with the case lifted, in LVT, ahead of routing.
free_scan_enable
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
estimate_parasitics -placement
repair_electrical
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
global_connect

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# The router stops with an error on overflow, which fails the stage
pin_access
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $build_dir/reports/8_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 8_global_route_before_repair

# ---------------------------------------------------------------------------
# Repair on routed parasitics
# ---------------------------------------------------------------------------

repair_electrical
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/8_congestion_repair_design.rpt

estimate_parasitics -global_routing
# Setup repair here keeps the buffers of the electrical repair: removing
# one moves its loads onto the buffer before it, which then breaks the
# slew or fanout limit (run F16: place10119 went from 66 to 104 loads, and
# 81 to 100 pins were over the slew limit on the routed SPEF). The
# electrical repair then runs again for what sizing and cloning changed,
# and a second setup repair takes back what its buffers cost: in the first
# run with the fanout limit, a BUFx2 that it put on 32 loads took a path
# from +0.1 to -78 ps.
repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal
puts "after setup repair: worst setup slack [format %.1f [sta::worst_slack -max]] ps"
repair_electrical
puts "after electrical repair: worst setup slack [format %.1f [sta::worst_slack -max]] ps"
repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal
puts "after the second setup repair: worst setup slack [format %.1f [sta::worst_slack -max]] ps"

# Shift paths are repaired with scan_en free, in LVT, as in the tree stage
free_scan_enable
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use [get_lib_cells $hold_delay_cells]
set scan_inputs [advance_scan_inputs $scan_input_hold_extra_ps]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $repair_buffer_share
restore_scan_input_delays $scan_inputs $scan_input_hold_extra_ps
puts "after hold repair: worst setup slack [format %.1f [sta::worst_slack -max]] ps"
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use
set_case_analysis 0 [get_ports $scan_enable_port]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/8_congestion_repair_timing.rpt
global_connect

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# The technology LEF has no antenna rules and the library no diode, so the
# check stands in for repair. It must still find nothing.
if {[check_antennas -report_file $build_dir/reports/8_antennas.rpt]} {
    error "antenna violations after global route"
}

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
check_placement -verbose
check_supply_pins
report_stage 8_global_route
report_clock_arrivals 8_global_route

utl::redirectFileBegin $build_dir/reports/8_global_route_hold.rpt
foreach corner [dict keys $lib_corners] {
    puts "$corner hold: worst slack [format %.1f [sta::worst_slack -min -scene $corner]] ps"
}
report_checks -path_delay min -group_path_count 5 -format end
utl::redirectFileEnd

write_checkpoint 8_global_route
