# ---------------------------------------------------------------------------
# view_sdc.tcl    Constraints of one mode for the final database
# ---------------------------------------------------------------------------

source flow/load.tcl

set mode $::env(VIEW_MODE)
if {[file tail $flow_sdc] ne "$design.$mode.sdc"} {
    error "FLOW_SDC is $flow_sdc, but VIEW_MODE $mode needs constraints/$design.$mode.sdc"
}

read_db $build_dir/final.odb
foreach corner [dict keys $lib_corners] {
    read_spef -corner $corner $build_dir/final.spef
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The port delays refer to the register nearest the mean clock arrival, which
# is chosen as the SDC is read. The case analysis on scan_en is held back
# until then, because OpenSTA stops the clock at the kit's ICG cells once
# their SE pin is constant, and the 24 gated trees would drop out of the mean.
set source [open $flow_sdc]
set lines [split [read $source] \n]
close $source
set cases [lsearch -all -inline -regexp $lines {^\s*set_case_analysis\s}]
if {![llength $cases]} { error "$flow_sdc sets no case analysis" }
set flow_sdc $build_dir/final.view_$mode.sdc
set target [open $flow_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_case_analysis\s}] \n]
close $target

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach line $cases { eval $line }

# ---------------------------------------------------------------------------
# View
# ---------------------------------------------------------------------------

set view_dir $build_dir/views
file mkdir $view_dir
write_sdc -no_timestamp $view_dir/${design}_$mode.sdc
puts "$view_dir/${design}_$mode.sdc written"
