# ---------------------------------------------------------------------------
# detail_route.tcl    Detailed routing, filler cells and checks
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/settings_backend.tcl
set ::clock_tree_built 1
read_checkpoint 8_global_route
set_propagated_clock [all_clocks]
set_layers

# Detailed routing is most of the run and scales past eight threads. The
# count is pinned, because the router's result depends on it.
set_thread_count 12

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/9_route_drc.rpt \
    -droute_end_iter $route_end_iteration -drc_report_iter_step 10 -verbose 1

# Violations left at the last pass do not stop the flow: the block goes on
# to the ECO, final and sign-off stages, whose routing and DRC checks fail
# on them. The count is written where the sign-off records read it.
set violations [drt::detailed_route_num_drvs]
puts "routing violations: $violations"
set report [open $build_dir/reports/9_route_violations.txt w]
puts $report $violations
close $report
if {$violations > 0} {
    puts "WARNING: $violations routing violations remain, see reports/9_route_drc.rpt"
}

# ---------------------------------------------------------------------------
# Filler cells and supplies
# ---------------------------------------------------------------------------

# Gaps next to SLVT cells take SLVT fill, because the placer keeps the
# implants apart (DPL-0050 with LVT fill alone)
set fill_cells [concat $filler_cells [lmap cell $filler_cells { string map {_75t_L _75t_SL} $cell }]]
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

check_routed
report_design_area
write_checkpoint 9_detail_route

# ---------------------------------------------------------------------------
# Extraction and timing
# ---------------------------------------------------------------------------

# After the checkpoint, because extraction drops the router's patches from
# the session. The ECO stage reads this SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/9_detail_route.spef
foreach corner [dict keys $lib_corners] {
    read_spef -corner $corner $build_dir/9_detail_route.spef
}
report_stage 9_detail_route

utl::redirectFileBegin $build_dir/reports/9_detail_route_hold.rpt
foreach corner [dict keys $lib_corners] {
    puts "$corner hold: worst slack [format %.1f [sta::worst_slack -min -scene $corner]] ps,\
          total negative slack [format %.1f [sta::total_negative_slack -min -scene $corner]] ps"
}
report_checks -path_delay min -group_path_count 5 -format end
utl::redirectFileEnd
