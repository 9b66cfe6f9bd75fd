# ---------------------------------------------------------------------------
# settings_backend.tcl    Settings of the clock tree, routing and views
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The platform's clock wire estimate is 51 ohm/um, the tree's own M5 has 19
set clock_wire_layer    M5

# SLVT tree buffers, because the 5% derates cost every path between
# branches a tenth of the insertion delay
set clock_buffers       {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer   BUFx12_ASAP7_75t_SL
set clock_ports         {core_clk fabric_clk}
set clock_port_buffer   BUFx12_ASAP7_75t_SL
set clock_gate_rtl      ICGx1_ASAP7_75t_L
set clock_gate_cell     ICGx3_ASAP7_75t_L
set macro_clock_pin     clk

# A leaf driver farther than this from the middle of its registers is
# moved there, because its long output wire slows their clock edge
set clock_leaf_move_um  8.0

# Useful skew on the registers behind in_valid
set late_clock_registers {u_in_stage.open_beats* u_in_stage.in_ready_reg}
set late_clock_buffer    BUFx2_ASAP7_75t_L
set late_clock_stages    2

# Where the leaf of these registers lands early, two stages leave them short
# of the offset that the in_valid path needs, so stages are added until
# every one sits this far after the mean register arrival at the slow
# corner. The tree stage times the clock from placement, and global routing
# then slows the long tree nets by about 20 ps more than the short chains,
# so the offset is 20 ps over the 35 ps that the path needs.
set late_clock_offset_ps 55
set late_clock_passes    3

# Hold repair. Detailed routing moved the hold slack of repaired register
# paths by up to 7.7 ps against the global route (99% of endpoints under
# 20 ps moved less than 3.7 ps), so both repairs keep 10 ps.
set hold_margin_ps      10
set scan_enable_clocks  {core_clk fabric_clk}
set hold_delay_cells    {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set repair_buffer_share 40

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Clock nets from M3 up. The global router holds only the upper tree nets to
# the clock range, and with M4 to M7 their only vertical layers are M5, cut
# by the grid's straps, and M7, taken by the grid's columns and the reserved
# bands. The sixteen gated rope-word trees all start at one spot, so their
# upper nets met in one column and overflowed it; clearing that overflow
# sent leaf clock nets round detours of up to 390 um on M2 and M3, which
# clocked rope words 390 ps late. With M3 open to clocks, no clock net was
# detoured and the latest register clock fell from 696 to 400 ps at SS (the
# global route of the tree database alone, before repair).
set min_clock_layer         M3

set congestion_iterations   50

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

set route_end_iteration     64
set filler_cells            {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------

# Repair runs only when the routed slack at either corner is below these
set eco_setup_margin_ps     0
set eco_hold_margin_ps      2

# ---------------------------------------------------------------------------
# Final
# ---------------------------------------------------------------------------

set extraction_rules        $platform_dir/rcx_patterns.rules
set cell_gds                [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
                                  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds \
                                  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds]
set gds_layer_map           $platform_dir/KLayout/asap7.lyt
set reserved_gds_layer      70/0

# Extraction values for the M8 and M9 straps, which the platform leaves at zero
set strap_resistance        {M8 8.4e-3 M9 8.9e-3}
set strap_capacitance       1e-10

# Static drop at the slow corner supply
set supply_voltage          0.63
set macro_power_mw          {fakeram_256x128 3.0 fakeram_256x64 2.0 fakeram7_128x64 2.0}
set ir_drop_limit_pct       2.0

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

set abstract_bloat          1

# ---------------------------------------------------------------------------
# Clock arrival report
# ---------------------------------------------------------------------------

# Register and SRAM clock arrivals against the mean of the registers, by
# clock and corner, as the port budgets of the SDC measure them
proc report_clock_arrivals {name} {
    global build_dir
    set macros [::clock_arrival::macros]
    set report [open $build_dir/reports/${name}_arrivals.rpt w]
    dict for {clock pins} [::clock_arrival::latencies] {
        set registers {}
        set memories {}
        dict for {pin corners} $pins {
            set master [[[$pin instance] cell] name]
            dict for {corner time} $corners {
                if {$master in $macros} {
                    dict lappend memories $corner [list [sta::get_full_name $pin] $time]
                } else {
                    dict lappend registers $corner $time
                }
            }
        }
        dict for {corner times} $registers {
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $report [format "%-10s %-5s registers %5d  mean %6.1f  min %6.1f  max %6.1f ps" $clock $corner \
                [llength $times] [expr {1e12 * $mean}] [expr {1e12 * [tcl::mathfunc::min {*}$times]}] \
                [expr {1e12 * [tcl::mathfunc::max {*}$times]}]]
            if {![dict exists $memories $corner]} continue
            foreach memory [dict get $memories $corner] {
                lassign $memory pin time
                puts $report [format "%-10s %-5s   %-28s %6.1f ps, %+6.1f from the mean" $clock $corner $pin \
                    [expr {1e12 * $time}] [expr {1e12 * ($time - $mean)}]]
            }
        }
    }
    close $report
}

# ---------------------------------------------------------------------------
# scan_en for hold repair
# ---------------------------------------------------------------------------

# Hold is repaired with scan_en free, so that the shift paths count. The
# port also gets the shift mode's least input delay, so that its own tree
# to the SE pins is held. The delay can't be removed again (its reference
# pin forbids it), so it is set once a session and the functional case
# analysis makes the port constant afterwards.
proc free_scan_enable {} {
    global scan_enable_port scan_enable_clocks
    unset_case_analysis [get_ports $scan_enable_port]
    if {[info exists ::scan_enable_delayed]} return
    set add {}
    foreach clock $scan_enable_clocks {
        set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $scan_enable_port] {*}$add
        set add -add_delay
    }
    set ::scan_enable_delayed 1
}


# ---------------------------------------------------------------------------
# Clock slew at one corner
# ---------------------------------------------------------------------------

# The typical corner carries the clock slew limit of 60 ps. The tree stage
# holds its estimate below a target with room for routing, and the ECO
# keeps every swap under the limit itself. On the block of run F12 the
# routed slew at a register clock pin exceeded the tree stage's estimate
# by 13.1 ps at most, which set a target of 46 ps. On the routed block of
# run F13 five gated rope-word leaves came out at 1.7 to 2.0 times their
# estimate of 25.3 to 40.1 ps (the median leaf at 1.02 times), and one
# reached 72.2 ps. The leaves estimated at 25 ps or less routed to
# 35.5 ps at most, and twice 25 ps still leaves the limit 10 ps, hence
# 25 ps, in up to three passes of sizing and splitting.
set clock_slew_limit_ps     60.0
set clock_slew_target_ps    25.0
set clock_slew_passes       3
set clock_slew_corner       typical

proc clock_pin_slew {pin corner} {
    set scenes [sta::find_scenes $corner]
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set slew [$vertex slew_scenes_string $edge $scenes max 0 3]
            if {![string is double -strict $slew]} { error "no $corner slew at [get_full_name $pin]: '$slew'" }
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

# Register clock pins by the net that clocks them, SRAMs left out
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters} continue
        dict lappend pins [get_full_name [get_nets -of_objects $pin]] $pin
    }
    return $pins
}

# Worst register clock-pin slew at a corner, with its pin
proc worst_clock_pin_slew {corner} {
    set worst 0.0
    set where ""
    dict for {net pins} [register_clock_pins] {
        foreach pin $pins {
            set slew [clock_pin_slew $pin $corner]
            if {$slew > $worst} {
                set worst $slew
                set where [get_full_name $pin]
            }
        }
    }
    return [list [format %.1f $worst] $where]
}

# ---------------------------------------------------------------------------
# Hold margin of the scan inputs
# ---------------------------------------------------------------------------

# A chain's first link runs from its port buffer at the west end of the
# south edge to the chain's first flop, which can stand 150 um away. In
# run F13 the link of chain 7 left the global-route stage's repair with at
# least 10.0 ps of hold slack at FF and ended at -8.8 ps on the routed
# block, further than the repair margin allows for. Hold repair therefore
# times the scan inputs this much earlier than the constraints do, and
# sets the constraints' delays back after the repair.
set scan_input_hold_extra_ps 20

# The scan inputs' input delay lines as the session holds them, written
# out by the timer, by port
proc scan_input_delay_lines {} {
    global build_dir scan_in_port
    set file $build_dir/scan_input_delays.sdc
    write_sdc -no_timestamp $file
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    file delete $file
    set found {}
    foreach line $lines {
        if {![string match "set_input_delay *" $line]} continue
        if {![regexp "\\\[get_ports \\{($scan_in_port\\\[\\d+\\\])\\}\\\]\$" $line -> port]} continue
        dict lappend found $port $line
    }
    set ports [llength [get_ports "$scan_in_port\[*\]"]]
    if {[dict size $found] != $ports} { error "input delays found on [dict size $found] of $ports scan inputs" }
    return $found
}

# Worst hold slack of the paths from the scan inputs, in ps
proc worst_scan_input_hold {} {
    global scan_in_port
    set worst ""
    foreach port [get_ports "$scan_in_port\[*\]"] {
        foreach path [find_timing_paths -from $port -path_delay min] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    if {$worst eq ""} { error "no hold path from the scan inputs is timed" }
    return $worst
}

# Moves the minimum delay of each scan input earlier by extra ps, against
# the same clock and reference pin, and checks that the worst scan input
# hold slack moved by as much. Returns what restore_scan_input_delays needs.
proc advance_scan_inputs {extra} {
    set lines [scan_input_delay_lines]
    set before [worst_scan_input_hold]
    dict for {port entries} $lines {
        foreach line $entries {
            if {![regexp {^set_input_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports} \
                    $line -> delay clock flags reference]} {
                error "unparsed input delay: $line"
            }
            if {[string match "*-max*" $flags] || [string match "*-clock_fall*" $flags] || [string match "*-rise*" $flags] || [string match "*-fall*" $flags]} {
                error "input delay of $port is not one value for min and max: $line"
            }
            set_input_delay -clock $clock -reference_pin [get_pins $reference] -min [expr {$delay - $extra}] [get_ports $port]
        }
    }
    set after [worst_scan_input_hold]
    if {abs($after - ($before - $extra)) > 0.5} {
        error "scan input hold moved from [format %.1f $before] to [format %.1f $after] ps, not by -$extra ps"
    }
    puts "scan inputs timed $extra ps early for hold repair: worst slack [format %.1f $before] ps as constrained"
    return [list $lines $before]
}

# Sets the scan inputs' delays back and checks that the constraints read
# as before
proc restore_scan_input_delays {saved extra} {
    lassign $saved lines before
    set repaired [worst_scan_input_hold]
    dict for {port entries} $lines {
        foreach line $entries {
            regexp {^set_input_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> delay clock reference
            set_input_delay -clock $clock -reference_pin [get_pins $reference] -min $delay [get_ports $port]
        }
    }
    if {[scan_input_delay_lines] ne $lines} { error "the scan inputs' input delays differ from the constraints after the hold repair" }
    set after [worst_scan_input_hold]
    if {abs($after - ($repaired + $extra)) > 0.5} {
        error "scan input hold moved from [format %.1f $repaired] to [format %.1f $after] ps when set back, not by +$extra ps"
    }
    puts "scan inputs set back: worst hold slack [format %.1f $after] ps as constrained, [format %.1f $before] ps before the repair"
}
