# ---------------------------------------------------------------------------
# view_abstract.tcl    LEF abstract, netlist, SPEF and SDC views
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/settings_backend.tcl
set ::clock_tree_built 1
read_checkpoint final
set_propagated_clock [all_clocks]

set view_dir $build_dir/views
file mkdir $view_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------

# The reserved bands are taken out of this session's copy of the block, so
# that the abstract leaves them open to the top level. Obstructions are
# drawn around the shapes, because a whole-layer obstruction would close
# the bands on M7.
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    lappend bands [list [$box xMin] [$box xMax]]
    odb::dbObstruction_destroy $obstruction
}
if {![llength $bands]} { error "no reserved $reserved_layer bands in the final database" }

set lef $view_dir/$design.lef
write_abstract_lef -bloat_factor $abstract_bloat $lef

# Every obstruction on the layer must lie clear of the bands
set handle [open $lef]
set text [read $handle]
close $handle
set blocked 0
set current ""
foreach line [split $text \n] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> current]} continue
    if {$current ne $reserved_layer} continue
    if {![regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1]} continue
    foreach band $bands {
        set left  [expr {double([lindex $band 0]) / $dbu}]
        set right [expr {double([lindex $band 1]) / $dbu}]
        if {min($x0, $x1) < $right && max($x0, $x1) > $left} { incr blocked }
    }
}
if {$blocked} { error "$blocked $reserved_layer shapes of the abstract lie in the reserved bands" }
puts "$lef: [llength $bands] $reserved_layer bands open"

# ---------------------------------------------------------------------------
# Netlist, SPEF and SDC
# ---------------------------------------------------------------------------

file copy -force $build_dir/final.v $view_dir/$design.v
file copy -force $build_dir/final.spef $view_dir/$design.spef
write_sdc -no_timestamp $view_dir/$design.sdc
