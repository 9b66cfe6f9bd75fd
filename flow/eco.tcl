# ---------------------------------------------------------------------------
# eco.tcl    Timing ECO on the routed database
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/settings_backend.tcl
set ::clock_tree_built 1
read_checkpoint 9_detail_route
set_propagated_clock [all_clocks]
set_layers
set_dont_use $dont_use

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Extracted parasitics
# ---------------------------------------------------------------------------

# The SPEF comes from the routing stage, which extracted it after writing
# its database. Extraction in this session would drop the router's patches.
foreach corner [dict keys $lib_corners] {
    read_spef -corner $corner $build_dir/9_detail_route.spef
}
report_stage 10_eco_before_repair

proc worst_slacks {} {
    set found {}
    foreach corner [dict keys $::lib_corners] {
        dict set found $corner setup [sta::worst_slack -max -scene $corner]
        dict set found $corner hold  [sta::worst_slack -min -scene $corner]
    }
    return $found
}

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
# Repair
# ---------------------------------------------------------------------------

# Nets are compared by their pins before and after, so that every net that
# the repair touched loses its wires and is routed again.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Only new and resized cells move in legalization
proc legalize_new_cells {masters_before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters_before $name]} continue
        if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

proc masters {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [[$inst getMaster] getName]
    }
    return $found
}

# The resizer builds each net that it changes from that net's global route.
# Hold and setup are repaired in two incremental rounds, each closed by its
# own global route, so that nets changed by the first have routes in the
# second. Only nets whose pins change lose their detailed wires.
if {$needed} {
    remove_fillers
    set pins_before [net_pins]

    # Round 1: hold. Hold buffers are kept out of SLVT, which is capped and
    # left to setup.
    set masters_before [masters]
    global_route -start_incremental
    free_scan_enable
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    unset_dont_use [get_lib_cells $hold_delay_cells]
    repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent $repair_buffer_share

    # Repair can leave an endpoint (RSZ-0064) whose driver also feeds
    # setup-critical loads. Such a pin gets delay cells of its own, one at a
    # time, while its own setup slack covers about twice the hold deficit,
    # since the cell is slower at SS than at FF.
    set hold_cell         HB2xp67_ASAP7_75t_L
    set hold_cells_at_pin 4

    # The pins are taken before any edit, since an edit frees the paths.
    set hold_pins {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $eco_hold_margin_ps \
                          -group_path_count 1000 -endpoint_path_count 1] {
        lappend hold_pins [$path_end pin]
    }
    set delayed 0
    foreach pin $hold_pins {
        set name [get_full_name $pin]
        for {set step 0} {$step < $hold_cells_at_pin} {incr step} {
            set deficit [expr {$eco_hold_margin_ps - [get_property $pin slack_min]}]
            if {$deficit <= 0} break
            if {[get_property $pin slack_max] < $eco_setup_margin_ps + 2.5 * $deficit} {
                puts "hold at $name: [format %.1f $deficit] ps short, no setup slack for a delay cell"
                break
            }
            if {[catch {insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
                            -buffer_name eco_hold_$delayed -net_name eco_hold_net_$delayed} message]} {
                puts "hold at $name: no delay cell ($message)"
                break
            }
            incr delayed
        }
    }
    puts "delay cells at hold endpoints: $delayed"
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $dont_use
    set_case_analysis 0 [get_ports $scan_enable_port]
    legalize_new_cells $masters_before
    global_route -end_incremental -congestion_report_file $build_dir/reports/10_eco_congestion_hold.rpt

    # Round 2: setup. Flops are not sized (SDF* is not used by repair), so
    # a flop at a failing setup endpoint takes its SLVT twin, which has the
    # same layout and a shorter setup time.
    set masters_before [masters]
    global_route -start_incremental
    if {[catch {repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_pin_swap} message]} {
        # RSZ-0074 on a net whose global route does not reach all its pins
        # (runs E7 to E9): setup is repaired on placement estimates instead
        puts "setup repair on global routes stopped: $message"
        estimate_parasitics -placement
        repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_pin_swap
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regsub {^(SDF\S+)_L$} $master {\1_SL} twin]} continue
        set pin [sta::find_pin "[$inst getName]/D"]
        if {$pin eq "" || $pin eq "NULL"} continue
        if {[get_property $pin slack_max] >= $eco_setup_margin_ps} continue
        $inst swapMaster [[ord::get_db] findMaster $twin]
        incr swapped
    }
    puts "flops swapped to SLVT: $swapped"
    legalize_new_cells $masters_before

    # Every net whose pins changed in either round loses its wires
    set pins_after [net_pins]
    set rerouted 0
    dict for {name pins} $pins_after {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "nets to route again: $rerouted"
    global_route -end_incremental -congestion_report_file $build_dir/reports/10_eco_congestion.rpt
    global_connect

    # The router can stop on a pin without an access point (DRT-1231) on
    # a net that the repair did not touch. That net loses its wires and
    # the route is run again.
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
    set violations [drt::detailed_route_num_drvs]
    puts "routing violations after the ECO: $violations"
    # As in the routing stage, violations are reported and left to the
    # sign-off's routing and DRC checks.
    set report [open $build_dir/reports/10_eco_route_violations.txt w]
    puts $report $violations
    close $report
    if {$violations > 0} {
        puts "WARNING: $violations routing violations remain, see reports/10_eco_route_drc.rpt"
    }

    # SLVT fill beside SLVT cells, as in the routing stage
    filler_placement [concat $filler_cells [lmap cell $filler_cells { string map {_75t_L _75t_SL} $cell }]]
    global_connect
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check_placement -verbose
check_supply_pins
write_checkpoint 10_eco
puts "ECO [expr {$needed ? "applied" : "not needed"}]"
