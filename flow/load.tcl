# ---------------------------------------------------------------------------
# load.tcl    Libraries and checks shared by the OpenROAD stages
# ---------------------------------------------------------------------------

source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
set flow_sdc  $::env(FLOW_SDC)
file mkdir $build_dir/reports
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl

# ---------------------------------------------------------------------------
# Liberty by corner
# ---------------------------------------------------------------------------

# The clock-tree and ECO stages also time the typical corner, where the
# clock slew limit applies
if {[info exists with_typical] && $with_typical} {
    set lib_corners [dict merge $lib_corners $typical_corner]
}

define_corners {*}[dict keys $lib_corners]
dict for {corner code} $lib_corners {
    foreach vt [list $vt_primary $vt_repair] {
        foreach group $lib_groups {
            read_liberty -corner $corner [liberty_file $group $vt $code]
        }
    }
    read_liberty -corner $corner [liberty_file INVBUF $vt_driver $code]
    foreach master $macro_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}

# ---------------------------------------------------------------------------
# Checkpoints
# ---------------------------------------------------------------------------

proc read_checkpoint {name {leave_out {}}} {
    global build_dir
    read_db $build_dir/$name.odb
    read_constraints $leave_out
}

proc write_checkpoint {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

proc set_layers {} {
    global platform_dir min_routing_layer max_routing_layer min_clock_layer routing_adjustment
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    set_routing_layers -clock $min_clock_layer-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
}

# Each port group keeps to its own stretch of its edge
proc place_pins_by_side {} {
    global pin_groups pin_layer_horizontal pin_layer_vertical core_margin
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set die_width  [expr {double([$die dx]) / $dbu}]
    set die_height [expr {double([$die dy]) / $dbu}]
    set port_names [lmap bterm [$block getBTerms] { $bterm getName }]
    foreach {group spec} $pin_groups {
        lassign $spec side span patterns
        set names {}
        foreach pattern $patterns {
            set found [lsearch -all -inline -glob $port_names $pattern]
            if {![llength $found]} { error "pin group $group: no port matches $pattern" }
            lappend names {*}$found
        }
        lassign $span from to
        switch $side {
            west  { set region "left:[expr {$from * $die_height}]-[expr {$to * $die_height}]" }
            east  { set region "right:[expr {$from * $die_height}]-[expr {$to * $die_height}]" }
            south { set region "bottom:[expr {$from * $die_width}]-[expr {$to * $die_width}]" }
            north { set region "top:[expr {$from * $die_width}]-[expr {$to * $die_width}]" }
            default { error "pin group $group: unknown side $side" }
        }
        set_io_pin_constraint -pin_names $names -region $region
    }
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        -corner_avoidance [expr {2 * $core_margin}] -min_distance 0.192
}

# ---------------------------------------------------------------------------
# Checks that stop a stage
# ---------------------------------------------------------------------------

# The functional constraints leave hold on the scan ports to the shift
# mode, which sets the same minimum delays at the same mean clock arrival.
# Hold repair times both at once: it reads the functional constraints
# without these two lines, with scan_en free. The lines must be read
# first in a session, since a later read_sdc adds and never removes.
set shift_hold_exceptions {
    {set_false_path -hold -from [get_ports {scan_in[*]}]}
    {set_false_path -hold -to [get_ports {scan_out[*]}]}
}

# OpenSTA only warns on a name that matches nothing, so the warnings are
# caught here and stop the stage. A line to leave out that the file does
# not hold stops the stage too, so that a changed file is not timed in
# silence.
proc read_constraints {{leave_out {}}} {
    global flow_sdc build_dir
    set sdc $flow_sdc
    if {[llength $leave_out]} {
        set file [open $flow_sdc]
        set lines [split [read $file] \n]
        close $file
        foreach line $leave_out {
            set found [lsearch -exact $lines $line]
            if {$found < 0} { error "$flow_sdc has no line '$line' to leave out" }
            set lines [lreplace $lines $found $found "# left out for hold repair: $line"]
        }
        set sdc $build_dir/hold_timing.sdc
        set file [open $sdc w]
        puts $file "# Generated by flow/load.tcl from $flow_sdc: hold on the scan ports timed as in shift mode"
        puts -nonewline $file [join $lines \n]
        close $file
    }
    utl::teeStringBegin
    read_sdc $sdc
    set log [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^.*not found.*$} $log]
    if {[llength $unmatched]} {
        error "$sdc names objects that do not exist:\n[join $unmatched \n]"
    }
}

# Signal nets with two or more pins and no wires
proc check_routed {} {
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    if {[llength $unrouted]} { error "[llength $unrouted] nets have no wires: [lrange $unrouted 0 9]" }
}

proc check_constraints {} {
    # no_input_delay no_output_delay multiple_clock no_clock unconstrained loops generated_clocks
    set errors [sta::check_timing_cmd 0 0 0 1 1 1 0]
    if {[llength $errors]} {
        set lines {}
        foreach found $errors { lappend lines [join [lrange $found 0 20] "\n  "] }
        error "timing checks failed:\n[join $lines \n]"
    }
}

proc check_supply_pins {} {
    set missing {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend missing [$inst getName]/[[$iterm getMTerm] getName] }
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] supply pins are unconnected: [lrange $missing 0 9]"
    }
}

# Macros must be fixed, inside the core, on the manufacturing grid, in the
# planned orientation and clear of each other.
proc check_macros {} {
    global macro_orientation
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set problems {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} { lappend problems "$name is not fixed" }
        if {[$inst getOrient] ne $macro_orientation} { lappend problems "$name is [$inst getOrient]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend problems "$name is off the manufacturing grid" }
        foreach {other x0 y0 x1 y1} $boxes {
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend problems "$name overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {![llength $boxes]} { lappend problems "no macro is placed" }
    if {[llength $problems]} { error "illegal macro placement:\n[join $problems \n]" }
}

# Track grid of a layer across its preferred direction: first track, pitch
proc track_grid {layer} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    return [list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}

# Signal pins of a macro master as {layer offset}, the offset being the pin
# centre across its layer's direction, from the macro's origin in R0
proc macro_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    lappend pins [list $layer [expr {([$box yMin] + [$box yMax]) / 2}]]
                } else {
                    lappend pins [list $layer [expr {([$box xMin] + [$box xMax]) / 2}]]
                }
            }
        }
    }
    return $pins
}

# Every signal pin of every macro must lie on a track of its layer, or the
# router finds no access point for it
proc check_macro_tracks {} {
    set off_track {}
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        incr count
        lassign [$inst getLocation] origin_x origin_y
        foreach pin [macro_pins [$inst getMaster]] {
            lassign $pin layer offset
            lassign [track_grid $layer] first pitch
            set origin [expr {[$layer getDirection] eq "HORIZONTAL" ? $origin_y : $origin_x}]
            if {($origin + $offset - $first) % $pitch} { lappend off_track [$inst getName]/[$layer getName] }
        }
    }
    if {[llength $off_track]} {
        error "[llength $off_track] macro pins lie between tracks, first [lrange [lsort -unique $off_track] 0 4]"
    }
    puts "macro pins on their tracks: $count macros"
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

proc report_stage {name} {
    global build_dir
    set file $build_dir/reports/$name.rpt
    utl::redirectFileBegin $file
    foreach corner [dict keys $::lib_corners] {
        set worst [sta::worst_slack -max -scene $corner]
        set total [sta::total_negative_slack -max -scene $corner]
        puts "$corner setup: worst slack [format %.1f $worst] ps, total negative slack [format %.1f $total] ps"
    }
    report_checks -path_delay max -group_path_count 5 -format end -scenes slow
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 -scenes slow
    report_design_area
    utl::redirectFileEnd
}
