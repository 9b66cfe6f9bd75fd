# ---------------------------------------------------------------------------
# view_liberty.tcl    Liberty timing model of the block, one corner
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/settings_backend.tcl

set build_dir $::env(BUILD_DIR)
set view_dir  $build_dir/views
set corner    $::env(VIEW_CORNER)
file mkdir $view_dir
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl

# ---------------------------------------------------------------------------
# One corner
# ---------------------------------------------------------------------------

# Only this corner is loaded. With both in one session, the fast model was
# given the slow clock-to-output, which hides hold misses at the top.
if {![dict exists $lib_corners $corner]} { error "VIEW_CORNER must be one of [dict keys $lib_corners]" }
set code [dict get $lib_corners $corner]
define_corners $corner
foreach vt [list $vt_primary $vt_repair] {
    foreach group $lib_groups {
        read_liberty [liberty_file $group $vt $code]
    }
}
read_liberty [liberty_file INVBUF $vt_driver $code]
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}

read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# ---------------------------------------------------------------------------
# Constraints without port drivers
# ---------------------------------------------------------------------------

# The model counts a driving cell on the clock port into every arc, so the
# SDC is read here without set_driving_cell.
set source [open $::env(FLOW_SDC)]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} { error "$::env(FLOW_SDC) has no set_driving_cell to leave out" }
set model_sdc $build_dir/final.model_$corner.sdc
set target [open $model_sdc w]
puts $target [join $kept \n]
close $target

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

write_timing_model -scene $corner -library_name ${design}_$code -cell_name $design \
    $view_dir/${design}_$code.lib
