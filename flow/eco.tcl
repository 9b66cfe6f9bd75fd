# ---------------------------------------------------------------------------
# eco.tcl    Threshold-voltage ECO on the routed block
# ---------------------------------------------------------------------------

set with_typical 1
source flow/load.tcl
source flow/settings_backend.tcl
set ::clock_tree_built 1
read_db $build_dir/10_eco_electrical.odb

# ---------------------------------------------------------------------------
# Extracted parasitics
# ---------------------------------------------------------------------------

# The SPEF comes from the electrical ECO, which extracted it after writing
# its database (or copied the routing stage's when it changed nothing).
# Extraction in this session would drop the router's patches.
# It is read ahead of the constraints, because their port delays count from
# the register nearest the mean clock arrival, which only the routed
# parasitics place where sign-off does.
foreach corner [dict keys $lib_corners] {
    read_spef -corner $corner $build_dir/10_eco_electrical.spef
}
read_constraints $shift_hold_exceptions
set_propagated_clock [all_clocks]
set_layers
set_dont_use $dont_use

set block [ord::get_db_block]

proc worst_slacks {} {
    set found {}
    foreach corner [dict keys $::lib_corners] {
        dict set found $corner setup [sta::worst_slack -max -scene $corner]
        dict set found $corner hold  [sta::worst_slack -min -scene $corner]
    }
    return $found
}

report_stage 10_eco_before_repair
puts "worst register clock slew at $clock_slew_corner before the ECO: [worst_clock_pin_slew $clock_slew_corner]"

# Hold is judged with scan_en free, so that the shift paths count too
free_scan_enable
set before [worst_slacks]
set_case_analysis 0 [get_ports $scan_enable_port]
puts "before the ECO: $before"

set needed 0
dict for {corner slacks} $before {
    if {[dict get $slacks setup] < $eco_setup_margin_ps || [dict get $slacks hold] < $eco_hold_margin_ps} {
        set needed 1
    }
}

# ---------------------------------------------------------------------------
# Repair by threshold voltage
# ---------------------------------------------------------------------------

# The Vt flavours of a cell share its layout and pins, so a swap changes
# no placement and no wire, and the extracted parasitics stay exact. Setup
# is repaired first by LVT to SLVT on the failing paths, then hold by
# SLVT to LVT, or LVT to RVT for the buffers whose RVT Liberty is read.
# Each swap is kept only if the other check through the cell still holds.

set swaps {}
set swap_limit 400
# Cells already swapped or refused, by name
set refused {}

proc vt_twin {master from to} {
    if {![regsub "_75t_${from}\$" $master "_75t_${to}" twin]} { return "" }
    if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
    if {[llength [get_lib_cells -quiet */$twin]] == 0} { return "" }
    return $twin
}

# Worst slack of the given kind over the cell's pins other than its clock
proc cell_slack {instance kind} {
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[get_property $pin is_register_clock]} continue
        set slack [get_property $pin $kind]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Port buffers are marked do not touch so that no repair removes them. A
# Vt twin keeps the buffer, so the mark is lifted for the swap alone.
proc swap_cell {inst twin} {
    set kept [$inst isDoNotTouch]
    if {$kept} { $inst setDoNotTouch 0 }
    $inst swapMaster [[ord::get_db] findMaster $twin]
    if {$kept} { $inst setDoNotTouch 1 }
}

# Cells on a path (timing instances) with the delay of each stage
proc path_stages {path} {
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set instance [$pin instance]
        if {$instance ne "NULL" && $previous ne "" && [get_property $pin direction] eq "output"} {
            lappend stages [list $instance [expr {$arrival - $previous}]]
        }
        set previous $arrival
    }
    return $stages
}

# kind is setup or hold. Each pass takes the worst path into every failing
# endpoint and swaps its slowest (setup) or its most setup-rich (hold) cell
# that has a twin, until no endpoint fails or no cell is left to try.
proc repair_by_vt {kind margin other_margin moves} {
    global block swaps swap_limit refused
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set other [expr {$kind eq "setup" ? "slack_min" : "slack_max"}]
    for {set pass 0} {$pass < 40} {incr pass} {
        # Paths are read out before any swap, which frees them
        set failing {}
        foreach path [find_timing_paths -path_delay $delay -slack_max $margin \
                          -group_path_count 1000 -endpoint_path_count 1] {
            if {[get_property $path slack] < $margin} { lappend failing [path_stages $path] }
        }
        if {![llength $failing]} break
        set swapped 0
        foreach stages $failing {
            if {[llength $swaps] >= $swap_limit} break
            set choices {}
            foreach stage $stages {
                lassign $stage instance stage_delay
                set inst [sta::sta_to_db_inst $instance]
                set name [$inst getName]
                if {[dict exists $refused $name]} continue
                foreach {from to} $moves {
                    set twin [vt_twin [[$inst getMaster] getName] $from $to]
                    if {$twin eq ""} continue
                    set rank [expr {$kind eq "setup" ? $stage_delay : [cell_slack $instance $other]}]
                    lappend choices [list $instance $inst $twin $rank]
                    break
                }
            }
            if {![llength $choices]} continue
            lassign [lindex [lsort -real -decreasing -index 3 $choices] 0] instance inst twin
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set before_other [cell_slack $instance $other]
            swap_cell $inst $twin
            set after_other [cell_slack $instance $other]
            if {$after_other < $other_margin && $after_other < $before_other} {
                swap_cell $inst $master
                dict set refused $name 1
                continue
            }
            # A cell swapped once is not swapped back by the other round
            dict set refused $name 1
            lappend swaps [list $kind $name $master $twin]
            incr swapped
        }
        puts "$kind by Vt, pass $pass: [llength $failing] failing endpoints, $swapped cells swapped"
        if {!$swapped} break
    }
}

# The flop-to-flop hold misses of a scan link have no data cell to slow
# down, so the clock leaf is tried: the launch leaf's driver one Vt
# slower, or the capture leaf's one Vt faster. A leaf serves many
# registers, so a swap is kept only if no corner's worst setup slack falls
# below both its old value and the margin, the total hold deficit under
# the margin shrinks, and the leaf's registers stay under the clock slew
# limit at the typical corner.
proc clock_driver {instance} {
    # A port's pin belongs to the top level, which has no clock pin
    if {[catch {sta::sta_to_db_inst $instance} inst] || $inst eq "NULL"} { return "" }
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {![get_property $pin is_register_clock]} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getIoType] eq "OUTPUT"} { return [$other getInst] }
        }
    }
    return ""
}

# Total hold deficit under the margin, and the failing paths as
# {launch capture slack}, worst first
proc hold_misses {margin} {
    set total 0.0
    set misses {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack >= $margin} continue
        set total [expr {$total + $margin - $slack}]
        lappend misses [list [[get_property $path startpoint] instance] \
                            [[get_property $path endpoint] instance] $slack]
    }
    return [list $total [lsort -real -index 2 $misses]]
}

proc leaf_slew_kept {driver} {
    set net [sta::find_net [[[$driver findITerm Y] getNet] getName]]
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set worst [expr {max($worst, [clock_pin_slew $pin $::clock_slew_corner])}]
    }
    return [expr {$worst <= $::clock_slew_limit_ps}]
}

proc setup_kept {before margin} {
    foreach corner [dict keys $::lib_corners] {
        set now [sta::worst_slack -max -scene $corner]
        set floor [expr {min([dict get $before $corner setup], $margin)}]
        if {$now < $floor} { return 0 }
    }
    return 1
}

proc repair_hold_by_clock {margin setup_margin} {
    global swaps swap_limit refused
    set before [worst_slacks]
    for {set pass 0} {$pass < 10} {incr pass} {
        lassign [hold_misses $margin] deficit misses
        if {![llength $misses]} break
        set swapped 0
        foreach miss $misses {
            if {[llength $swaps] >= $swap_limit} break
            lassign $miss launch capture slack
            set tries {}
            foreach {side instance moves} [list launch $launch {SL L L R} capture $capture {R L L SL}] {
                if {$instance eq "NULL"} continue
                set driver [clock_driver $instance]
                if {$driver eq ""} continue
                lappend tries [list $side $driver $moves]
            }
            foreach try $tries {
                lassign $try side driver moves
                set name [$driver getName]
                if {[dict exists $refused $name]} continue
                set master [[$driver getMaster] getName]
                set twin ""
                foreach {from to} $moves {
                    set twin [vt_twin $master $from $to]
                    if {$twin ne ""} break
                }
                if {$twin eq ""} continue
                swap_cell $driver $twin
                set now [lindex [hold_misses $margin] 0]
                if {$now < $deficit && [setup_kept $before $setup_margin] && [leaf_slew_kept $driver]} {
                    dict set refused $name 1
                    lappend swaps [list hold-clock-$side $name $master $twin]
                    puts "hold by clock: $name $master -> $twin ($side), deficit [format %.2f $deficit] -> [format %.2f $now] ps"
                    set deficit $now
                    incr swapped
                    break
                }
                swap_cell $driver $master
                dict set refused $name 1
            }
        }
        puts "hold by clock, pass $pass: [llength $misses] failing endpoints, $swapped drivers swapped"
        if {!$swapped} break
    }
}

set vt_swapped 0
if {$needed} {
    # Both rounds see the shift paths too
    free_scan_enable
    repair_by_vt setup $eco_setup_margin_ps $eco_hold_margin_ps {L SL}
    repair_by_vt hold $eco_hold_margin_ps $eco_setup_margin_ps {SL L L R}
    repair_hold_by_clock $eco_hold_margin_ps $eco_setup_margin_ps
    set_case_analysis 0 [get_ports $scan_enable_port]
    set vt_swapped [llength $swaps]
    set file [open $build_dir/reports/10_eco_vt_swaps.txt w]
    foreach swap $swaps { puts $file [join $swap "  "] }
    close $file
    puts "cells swapped by Vt: $vt_swapped"

    free_scan_enable
    set after_vt [worst_slacks]
    set_case_analysis 0 [get_ports $scan_enable_port]
    puts "after the Vt swaps: $after_vt"
    # A miss left here is not repaired by cells: it stays for the sign-off
    # to report, and a delay cell for it would need another route
    dict for {corner slacks} $after_vt {
        foreach kind {setup hold} {
            if {[dict get $slacks $kind] < 0} {
                puts "WARNING: $kind at $corner stays at [format %.1f [dict get $slacks $kind]] ps after the swaps"
            }
        }
    }
}

# A buffer swapped to RVT for hold needs RVT fill beside it (DPL-0050)
set fill_cells [concat $filler_cells \
                    [lmap cell $filler_cells { string map {_75t_L _75t_SL} $cell }] \
                    [lmap cell $filler_cells { string map {_75t_L _75t_R} $cell }]]

if {$vt_swapped} {
    # Gaps next to cells that became SLVT take SLVT fill, as in the
    # routing stage. Fill has no signal pins, so no wire changes.
    remove_fillers
    filler_placement $fill_cells
    global_connect
}

set slew [worst_clock_pin_slew $clock_slew_corner]
puts "worst register clock slew at $clock_slew_corner after the ECO: $slew"
if {[lindex $slew 0] > $clock_slew_limit_ps} {
    puts "WARNING: register clock slew at $clock_slew_corner stays at [lindex $slew 0] ps at [lindex $slew 1]"
}
if {$needed} {
    free_scan_enable
    puts "after the ECO: [worst_slacks]"
    set_case_analysis 0 [get_ports $scan_enable_port]
    report_stage 10_eco_after_repair
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check_placement -verbose
check_supply_pins
write_checkpoint 10_eco
puts "ECO [expr {$needed ? "applied" : "not needed"}]"
