# ---------------------------------------------------------------------------
# cts.tcl    Clock trees, SRAM clocks and timing repair
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/settings_backend.tcl
read_checkpoint 6_detail_place
set_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------

# The tree builder puts the SRAMs on a macro tree of their own, which clocks
# them well ahead of their flops. They are taken off here and put back on
# the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $macro_clock_pin]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "[$inst getName] has no connected $macro_clock_pin pin" }
    lappend macro_clocks $pin [[$pin getNet] getName]
    $pin disconnect
}
puts "SRAM clock pins taken off: [expr {[llength $macro_clocks] / 2}]"

# ---------------------------------------------------------------------------
# Trees for core_clk and fabric_clk
# ---------------------------------------------------------------------------

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -repair_clock_nets

# ---------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ---------------------------------------------------------------------------

# True where a clock net reaches its port through buffers alone
proc ungated {net port} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq $port}] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || [string match ICG* [[$driver getMaster] getName]]} { return 0 }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

# Leaf buffers of the ungated trees, by root port
set macro_ports [lsort -unique [dict values $macro_clocks]]
set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set drives_flops 0
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set drives_flops 1
            break
        }
    }
    if {!$drives_flops} continue
    set input [[$inst findITerm A] getNet]
    foreach port $macro_ports {
        if {[ungated $input $port]} { dict lappend leaves $port $inst }
    }
}

# Each SRAM gets a buffer of its own beside the nearest leaf buffer, driven
# from the same net, so that it is clocked with the flops around it. The
# buffer stands at the leaf and not at the pin, because a long wire ahead
# of it clocked the SRAMs about 100 ps after their flops.
set index 0
foreach {pin port} $macro_clocks {
    if {![dict exists $leaves $port]} { error "no leaf buffer of the $port tree was found" }
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach leaf [dict get $leaves $port] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[$nearest getLocation]
    $buffer setPlacementStatus PLACED
    puts "[[$pin getInst] getName]/$macro_clock_pin beside [$nearest getName], [format %.1f [expr {double($best) / $dbu}]] um away"
    incr index
}
global_connect
detailed_placement

# ---------------------------------------------------------------------------
# Constraints on the built tree
# ---------------------------------------------------------------------------

# Port delays now count from the mean register arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
check_constraints
estimate_parasitics -placement
report_stage 7_cts_before_repair

# ---------------------------------------------------------------------------
# Timing repair at both corners
# ---------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin_ps

# Hold is repaired with scan_en free, so that the shift paths from QN to SI
# get their buffers too. The functional case is set again afterwards.
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $repair_buffer_share
set_case_analysis 0 [get_ports $scan_enable_port]

global_connect
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------

check_placement -verbose
check_supply_pins
report_stage 7_cts

utl::redirectFileBegin $build_dir/reports/7_cts_clock.rpt
foreach corner [dict keys $lib_corners] {
    puts "$corner hold: worst slack [format %.1f [sta::worst_slack -min -scene $corner]] ps"
}
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay min -group_path_count 5 -format end
utl::redirectFileEnd

write_checkpoint 7_cts
