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

# Each occupied layer is covered whole, as for any hardened block, which
# keeps the abstract small. The M7 cover is then cut back to the stretches
# between the reserved bands, so that the bands stay open to the top level.
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    lappend bands [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
if {![llength $bands]} { error "no reserved $reserved_layer bands in the final database" }
set bands [lsort -real -index 0 $bands]

set lef $view_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

set handle [open $lef]
set lines [split [read $handle] \n]
close $handle
set kept {}
set current ""
set in_obs 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> current]} { lappend kept $line; continue }
    if {$in_obs && $current eq $reserved_layer &&
        [regexp {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> indent x0 y0 x1 y1]} {
        set left $x0
        foreach band $bands {
            lassign $band band_left band_right
            if {$band_right <= $left || $band_left >= $x1} continue
            if {$band_left > $left} { lappend kept [format "%sRECT %.3f %s %.3f %s ;" $indent $left $y0 $band_left $y1] }
            set left [expr {max($left, $band_right)}]
        }
        if {$left < $x1} { lappend kept [format "%sRECT %.3f %s %.3f %s ;" $indent $left $y0 $x1 $y1] }
        continue
    }
    if {[regexp {^\s*END\s*$} $line]} { set in_obs 0 }
    lappend kept $line
}
set handle [open $lef w]
puts -nonewline $handle [join $kept \n]
close $handle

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
        lassign $band left right
        if {min($x0, $x1) < $right && max($x0, $x1) > $left} { incr blocked }
    }
}
if {$blocked} { error "$blocked $reserved_layer shapes of the abstract lie in the reserved bands" }
puts "$lef: [llength $bands] $reserved_layer bands open"

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# SPEF and the SDC of each mode are written by the hand-off target
file copy -force $build_dir/final.v $view_dir/$design.v
