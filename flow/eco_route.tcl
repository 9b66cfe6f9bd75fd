# ---------------------------------------------------------------------------
# eco_route.tcl    Structural ECO on the routed database, and its new route
# ---------------------------------------------------------------------------

# Three repairs that add or move cells, found by the sign-off run of the
# routed block: a buffer at each input port that meets logic, leaf clock
# drivers moved to their registers where the clock slew is high, and delay
# cells where the scan inputs miss hold in shift mode. Their nets are then
# routed again. Threshold-voltage repair follows in eco.tcl, on the
# parasitics extracted here.

source flow/load.tcl
source flow/settings_backend.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
read_db $build_dir/9_detail_route.odb
read_eco_constraints
set_propagated_clock [all_clocks]
set_layers
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach corner [dict keys $lib_corners] {
    read_spef -corner $corner $build_dir/9_detail_route.spef
}

# Buffer at a port that meets logic. Buffers, inverters and delay cells
# count as buffers already.
set port_buffer_cell      BUFx4_ASAP7_75t_L
set port_buffer_pattern   {^(BUF|INV|HB)}
# Register clock pins above this slew at the slow corner move their leaf
# driver. The typical limit is 60 ps; on the routed block of run R8 the
# worst pin read 69.8 ps at SS and 65.7 ps at TT, so 58 ps at SS leaves
# about 9% for the ratio between the corners.
set eco_clock_slew_ps     58.0
# A leaf driver moves to the middle of its loads only when it lies farther
# than this from them
set eco_clock_move_um     8.0
# Shift-mode hold at the scan inputs is repaired to this margin. New nets
# have no parasitics until routed, which makes the estimate early.
set eco_port_hold_ps      10.0
set eco_port_hold_cell    HB4xp67_ASAP7_75t_L
set eco_port_hold_cells   8

free_scan_enable
puts "before the structural ECO: [worst_slacks]"
puts "worst register clock slew at SS: [worst_clock_pin_slew]"

global_route -start_incremental

# Cells whose placement may change in legalization
set movable {}

# ---------------------------------------------------------------------------
# Buffers at the input ports
# ---------------------------------------------------------------------------

proc port_location {bterm} {
    global block dbu
    set core [$block getCoreArea]
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        # Inside the core by two microns
        set x [expr {max([$core xMin] + 2 * $dbu, min([$core xMax] - 2 * $dbu, $x))}]
        set y [expr {max([$core yMin] + 2 * $dbu, min([$core yMax] - 2 * $dbu, $y))}]
        return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    error "port [$bterm getName] has no pin shape"
}

set buffered {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    if {$name in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set logic 0
    foreach iterm [$net getITerms] {
        if {![regexp $port_buffer_pattern [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
    }
    if {!$logic} continue
    set index [llength $buffered]
    insert_buffer -buffer_cell $port_buffer_cell -net [sta::find_net [$net getName]] \
        -location [port_location $bterm] -buffer_name eco_port_buffer_$index -net_name eco_port_net_$index
    # The buffer's names get a number appended, so the buffer is found
    # from the port
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} { error "port $name still meets [llength $iterms] pins after its buffer" }
    lappend buffered $name
    lappend movable [[[lindex $iterms 0] getInst] getName]
}
puts "buffers at input ports: [llength $buffered] ([lrange $buffered 0 9] ...)"

# ---------------------------------------------------------------------------
# Leaf clock drivers
# ---------------------------------------------------------------------------

# A driver far from its registers gives them a slow edge. It moves to the
# middle of its loads, which keeps the number of stages and so the latency
# about the same, and its input wire grows instead.
set moved {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $eco_clock_slew_ps} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    set driver ""
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT"} { set driver [$other getInst]; continue }
        set box [[$other getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$driver eq "" || [dict exists $moved [$driver getName]]} continue
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set box [$driver getBBox]
    set distance [expr {abs([$box xMin] + [$box getDX] / 2 - $x) + abs([$box yMin] + [$box getDY] / 2 - $y)}]
    set distance [expr {double($distance) / $dbu}]
    if {$distance < $eco_clock_move_um} {
        puts "clock leaf [$net getName]: [format %.1f [get_property $pin slew_max]] ps at [get_full_name $pin], driver already within [format %.1f $distance] um"
        dict set moved [$driver getName] 0
        continue
    }
    $driver setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    $driver setPlacementStatus PLACED
    dict set moved [$driver getName] 1
    lappend movable [$driver getName]
    puts "clock leaf [$net getName]: [format %.1f [get_property $pin slew_max]] ps at [get_full_name $pin],\
          driver [$driver getName] moved [format %.1f $distance] um to the middle of its [llength $xs] loads"
}

# ---------------------------------------------------------------------------
# Shift-mode hold at the scan inputs
# ---------------------------------------------------------------------------

# Each endpoint reached from a port with hold below the stage's margin gets
# delay cells in front of its pin, one at a time, until its hold slack at
# both corners reaches eco_port_hold_ps.
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -slack_max $eco_hold_margin_ps \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    if {![$start is_top_level_port]} continue
    lappend hold_pins [get_full_name [$path_end pin]]
}
set delayed 0
foreach name $hold_pins {
    set pin [get_pins $name]
    for {set step 0} {$step < $eco_port_hold_cells} {incr step} {
        if {[get_property $pin slack_min] >= $eco_port_hold_ps} break
        insert_buffer -buffer_cell $eco_port_hold_cell -load_pins [list $pin] \
            -buffer_name eco_port_hold_$delayed -net_name eco_port_hold_net_$delayed
        incr delayed
        set pin [get_pins $name]
        set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
        if {[get_property $cell ref_name] ne $eco_port_hold_cell} { error "no delay cell drives $name" }
        lappend movable [get_full_name $cell]
    }
    puts "hold at $name: [format %.1f [get_property $pin slack_min]] ps after $step delay cells"
    if {[get_property $pin slack_min] < $eco_port_hold_ps} {
        error "hold at $name stays short after $eco_port_hold_cells delay cells"
    }
}
puts "delay cells at port hold endpoints: $delayed"
set_case_analysis 0 [get_ports $scan_enable_port]

# ---------------------------------------------------------------------------
# Legalization and route
# ---------------------------------------------------------------------------

if {![llength $movable]} {
    puts "structural ECO: nothing to change"
} else {
    remove_fillers
    # Only the new and moved cells move
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [$inst getName] in $movable} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Every net on a new or moved cell loses its wires
    set nets {}
    foreach name $movable {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    set rerouted 0
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "nets with wires removed: $rerouted"
    global_route -end_incremental -congestion_report_file $build_dir/reports/10_eco_route_congestion.rpt
    global_connect

    set_thread_count 12
    set attempts 0
    while {[catch {
        detailed_route -output_drc $build_dir/reports/10_eco_route_drc.rpt \
            -droute_end_iter $route_end_iteration -verbose 1
    } message]} {
        incr attempts
        if {$attempts > 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
            error $message
        }
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
            error $message
        }
        puts "route again without the wires of [[$iterm getNet] getName]"
        odb::dbWire_destroy [[$iterm getNet] getWire]
    }
    set_thread_count $threads
    set violations [drt::detailed_route_num_drvs]
    puts "routing violations after the structural ECO: $violations"
    set report [open $build_dir/reports/10_eco_route_violations.txt w]
    puts $report $violations
    close $report

    set fill_cells [concat $filler_cells [lmap cell $filler_cells { string map {_75t_L _75t_SL} $cell }]]
    filler_placement $fill_cells
    global_connect
}

check_placement -verbose
check_supply_pins
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { error "[llength $unrouted] nets have no wires: [lrange $unrouted 0 9]" }
write_db $build_dir/10_eco_route.odb

# ---------------------------------------------------------------------------
# Extraction, after the database, since it drops the router's patches
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/10_eco_route.spef
foreach corner [dict keys $lib_corners] {
    read_spef -corner $corner $build_dir/10_eco_route.spef
}
free_scan_enable
puts "after the structural ECO: [worst_slacks]"
puts "worst register clock slew at SS: [worst_clock_pin_slew]"
set_case_analysis 0 [get_ports $scan_enable_port]
report_stage 10_eco_route
