# ---------------------------------------------------------------------------
# floorplan_report.tcl    Floorplan and scan facts of a database as JSON
# ---------------------------------------------------------------------------

foreach file $::env(FLOORPLAN_SETTINGS) { source $file }
source flow/scan.tcl
read_db $::env(FLOORPLAN_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { return [expr {double($value) / $::dbu}] }
proc quoted {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }
proc box {rect} {
    return "\[[microns [$rect xMin]], [microns [$rect yMin]], [microns [$rect xMax]], [microns [$rect yMax]]\]"
}
proc object {pairs} {
    set fields {}
    foreach {key value} $pairs { lappend fields "[quoted $key]: $value" }
    return "{[join $fields {, }]}"
}
proc array_of {items} { return "\[[join $items {, }]\]" }

set die  [$block getDieArea]
set core [$block getCoreArea]

# ---------------------------------------------------------------------------
# Areas
# ---------------------------------------------------------------------------

set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

# ---------------------------------------------------------------------------
# Macros and their clearance to the rows
# ---------------------------------------------------------------------------

set rows [lmap row [$block getRows] { $row getBBox }]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    set clearance {west 1e9 east 1e9 south 1e9 north 1e9}
    foreach row $rows {
        set overlap_y [expr {[$row yMin] < [$bbox yMax] && [$bbox yMin] < [$row yMax]}]
        set overlap_x [expr {[$row xMin] < [$bbox xMax] && [$bbox xMin] < [$row xMax]}]
        if {$overlap_x && $overlap_y} {
            foreach side {west east south north} { dict set clearance $side 0.0 }
            continue
        }
        if {$overlap_y && [$row xMax] <= [$bbox xMin]} {
            dict set clearance west [expr {min([dict get $clearance west], [microns [expr {[$bbox xMin] - [$row xMax]}]])}]
        }
        if {$overlap_y && [$row xMin] >= [$bbox xMax]} {
            dict set clearance east [expr {min([dict get $clearance east], [microns [expr {[$row xMin] - [$bbox xMax]}]])}]
        }
        if {$overlap_x && [$row yMax] <= [$bbox yMin]} {
            dict set clearance south [expr {min([dict get $clearance south], [microns [expr {[$bbox yMin] - [$row yMax]}]])}]
        }
        if {$overlap_x && [$row yMin] >= [$bbox yMax]} {
            dict set clearance north [expr {min([dict get $clearance north], [microns [expr {[$row yMin] - [$bbox yMax]}]])}]
        }
    }
    lappend macros [object [list \
        name      [quoted [$inst getName]] \
        master    [quoted [[$inst getMaster] getName]] \
        orient    [quoted [$inst getOrient]] \
        fixed     [expr {[$inst isFixed] ? "true" : "false"}] \
        box       [box $bbox] \
        clearance [object $clearance]]]
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set side inside
            if {[$shape xMin] <= [$die xMin]} { set side west }
            if {[$shape xMax] >= [$die xMax]} { set side east }
            if {[$shape yMin] <= [$die yMin]} { set side south }
            if {[$shape yMax] >= [$die yMax]} { set side north }
            lappend pins [object [list \
                name   [quoted [$bterm getName]] \
                signal [quoted [$bterm getSigType]] \
                layer  [quoted [[$shape getTechLayer] getName]] \
                side   [quoted $side]]]
        }
    }
}

# ---------------------------------------------------------------------------
# Scan chains, traced from each scan input
# ---------------------------------------------------------------------------

set scan_masters [dict values $scan_swap]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { incr scan_flops }
}

# The next scan input or port seen from a net, through repair buffers
proc scan_successor {net} {
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} { return [list flop [$iterm getInst]] }
                set inst [$iterm getInst]
                set output [$inst findITerm Y]
                if {$pin eq "A" && $output ne "NULL" && [llength [$inst getITerms]] <= 4} {
                    lappend next [$output getNet]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { return [list port [$bterm getName]] }
            }
        }
        set frontier $next
    }
    return {}
}

set chains {}
for {set index 0} {[$block findBTerm "$scan_in_port\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
    set clocks {}
    set length 0
    set last ""
    set output ""
    while {$length <= $scan_flops} {
        lassign [scan_successor $net] kind found
        if {$kind ne "flop"} {
            if {$kind eq "port"} { set output $found }
            break
        }
        dict incr clocks [clock_root [$found findITerm CLK]]
        set last $found
        incr length
        set net [[$found findITerm QN] getNet]
    }
    set crossing_end false
    if {$last ne "" && [dict size $clocks] == 1 && [receives_crossing $last [lindex [dict keys $clocks] 0]]} {
        set crossing_end true
    }
    lappend chains [object [list \
        input        [quoted "$scan_in_port\[$index\]"] \
        output       [quoted $output] \
        length       $length \
        clocks       [object $clocks] \
        crossing_end $crossing_end]]
}

# ---------------------------------------------------------------------------
# Reserved bands and tracks
# ---------------------------------------------------------------------------

set layer [$tech findLayer $reserved_layer]
set bands {}
set band_boxes {}
foreach obstruction [$block getObstructions] {
    set rect [$obstruction getBBox]
    if {[$rect getTechLayer] ne $layer} continue
    lappend bands [box $rect]
    lappend band_boxes [list [$rect xMin] [$rect xMax]]
}
set tracks [[$block findTrackGrid $layer] getGridX]
set reserved_tracks 0
foreach track $tracks {
    foreach band $band_boxes {
        if {$track > [lindex $band 0] && $track < [lindex $band 1]} { incr reserved_tracks; break }
    }
}

# ---------------------------------------------------------------------------
# Settings that the plan fixes
# ---------------------------------------------------------------------------

set groups {}
foreach {group spec} $pin_groups {
    lassign $spec side span patterns
    lappend groups $group [object [list side [quoted $side] patterns [array_of [lmap pattern $patterns { quoted $pattern }]]]]
}
set columns [array_of [lmap column $macro_columns { array_of [lmap name $column { quoted $name }] }]]
set settings [object [list \
    utilization        $utilization \
    aspect_ratio       $aspect_ratio \
    macro_orientation  [quoted $macro_orientation] \
    macro_channel      $macro_channel \
    macro_halo         $macro_halo \
    macro_columns      $columns \
    min_routing_layer  [quoted $min_routing_layer] \
    max_routing_layer  [quoted $max_routing_layer] \
    reserved_layer     [quoted $reserved_layer] \
    reserved_fraction  $reserved_fraction \
    scan_chains        [object $scan_chains] \
    pin_groups         [object $groups]]]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [object [list \
    die             [box $die] \
    core            [box $core] \
    cell_area       $cell_area \
    tap_area        $tap_area \
    macro_area      $macro_area \
    cells           $cells \
    macros          [array_of $macros] \
    pins            [array_of $pins] \
    scan_flops      $scan_flops \
    chains          [array_of $chains] \
    reserved_bands  [array_of $bands] \
    reserved_tracks $reserved_tracks \
    tracks          [llength $tracks] \
    settings        $settings]]

set handle [open $::env(FLOORPLAN_REPORT) w]
puts $handle $report
close $handle
