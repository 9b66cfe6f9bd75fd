# ---------------------------------------------------------------------------
# cts.tcl    Clock trees, SRAM clocks and timing repair
# ---------------------------------------------------------------------------

set with_typical 1
source flow/load.tcl
source flow/settings_backend.tcl
source flow/scan.tcl
source flow/scan_reorder.tcl
read_checkpoint 6_detail_place $shift_hold_exceptions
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
# Clock gates
# ---------------------------------------------------------------------------

# The RTL's x1 gates gave each gated tree a 140 ps edge at SS. The tree
# builder balanced them at one corner only, and at FF the rope words were
# clocked 70 ps ahead of the free registers, which hold repair could not
# make up on the scan paths.
set resized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_rtl} continue
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    incr resized
}
puts "clock gates resized to $clock_gate_cell: $resized"

# ---------------------------------------------------------------------------
# Root buffers at the clock ports
# ---------------------------------------------------------------------------

# The tree builder puts its first buffers at the middle of the sinks, so the
# port's own driver would carry the wire from the south edge. That cost
# about 100 ps of insertion, and it split the gated and free trees right at
# the port, where they share nothing for pessimism removal. Each clock port
# therefore gets its own root buffer, placed on the row next to its pin.
set core [$block getCoreArea]
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_port_buffer] clkbuf_port_$port]
    set root [odb::dbNet_create $block ${port}_root]
    $root setSigType CLOCK
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $root
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $root
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# ---------------------------------------------------------------------------
# Trees for core_clk and fabric_clk
# ---------------------------------------------------------------------------

# Levels are balanced across the clock gates, which otherwise clocked the
# gated lanes about 50 ps ahead of the free registers.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -balance_levels -repair_clock_nets

# ---------------------------------------------------------------------------
# Leaf drivers among their registers
# ---------------------------------------------------------------------------

# The builder leaves some leaf drivers tens of microns from their
# registers, most of them in the gated trees, and the long output wire
# slows the clock edge at every register of the leaf. Each such driver
# moves to the middle of its loads, which keeps the number of stages, and
# its input wire grows instead.
set moved 0
set farthest 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set xs {}
    set ys {}
    set registers 0
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$load getMaster] getName]]} { incr registers }
        set box [$load getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {!$registers} continue
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set box [$inst getBBox]
    set distance [expr {double(abs([$box xMin] + [$box getDX] / 2 - $x) + abs([$box yMin] + [$box getDY] / 2 - $y)) / $dbu}]
    if {$distance <= $clock_leaf_move_um} continue
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
    set farthest [expr {max($farthest, $distance)}]
    incr moved
}
puts "leaf drivers moved to their registers: $moved, the farthest by [format %.1f $farthest] um"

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

# Each SRAM gets a buffer of its own beside the nearest leaf buffer. The
# buffer stands at the leaf and not at the pin, because a long wire ahead
# of it clocked the SRAMs about 100 ps after their flops. It is driven from
# the net one level above the leaf, because the leaves next to the SRAMs
# are among the latest of the tree, and an early SRAM clock eases the 50 ps
# hold of its inputs.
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
    set source [[$nearest findITerm A] getNet]
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $clock_buffers} {
            set source [[[$iterm getInst] findITerm A] getNet]
        }
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[$nearest getLocation]
    $buffer setPlacementStatus PLACED
    puts "[[$pin getInst] getName]/$macro_clock_pin beside [$nearest getName], [format %.1f [expr {double($best) / $dbu}]] um away"
    incr index
}
# ---------------------------------------------------------------------------
# Late clock for the data-in handshake registers
# ---------------------------------------------------------------------------

# in_valid arrives 550 ps after the mean register clock and passes twelve
# SLVT gates to the beat counter and in_ready. The derates on the tree
# cost that path about 40 ps, which sizing cannot win back, so these
# registers are clocked later through a short buffer chain. Their own
# outputs have over 90 ps to spare, and the chain keeps them within the
# port skew limit.
set late {}
foreach inst [$block getInsts] {
    foreach pattern $late_clock_registers {
        if {[string match $pattern [$inst getName]]} {
            set pin [$inst findITerm CLK]
            dict lappend late [[$pin getNet] getName] $pin
        }
    }
}
if {![dict size $late]} { error "no register matches $late_clock_registers" }
set index 0
dict for {name pins} $late {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set source [$block findNet $name]
    for {set stage 0} {$stage < $late_clock_stages} {incr stage} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $late_clock_buffer] clkbuf_late_${index}_$stage]
        set net [odb::dbNet_create $block clknet_late_${index}_$stage]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set source $net
    }
    foreach pin $pins {
        $pin disconnect
        $pin connect $source
    }
    puts "[llength $pins] registers on $name clocked through $late_clock_stages $late_clock_buffer"
    incr index
}

# ---------------------------------------------------------------------------
# Scan chains by clock leaf
# ---------------------------------------------------------------------------

puts "scan chains reordered: [reorder_scan_chains]"

global_connect
detailed_placement
write_checkpoint 7_cts_tree

# ---------------------------------------------------------------------------
# Constraints on the built tree
# ---------------------------------------------------------------------------

# Port delays now count from the mean register arrival
set ::clock_tree_built 1
read_constraints $shift_hold_exceptions
set_propagated_clock [all_clocks]
check_constraints
estimate_parasitics -placement
report_stage 7_cts_before_repair
report_clock_arrivals 7_cts_before_repair

# ---------------------------------------------------------------------------
# Late clock offset
# ---------------------------------------------------------------------------

proc late_clock_short {} {
    global late_clock_registers late_clock_offset_ps
    lassign [::clock_arrival::measure core_clk] clock pins means
    set mean [dict get $means slow]
    set short {}
    set least {}
    dict for {pin corners} $pins {
        set inst [sta::get_full_name [$pin instance]]
        set late 0
        foreach pattern $late_clock_registers {
            if {[string match $pattern $inst]} { set late 1 }
        }
        if {!$late} continue
        set offset [expr {1e12 * ([dict get $corners slow] - $mean)}]
        if {$least eq "" || $offset < $least} { set least $offset }
        if {$offset < $late_clock_offset_ps} { lappend short [sta::sta_to_db_inst [$pin instance]] }
    }
    return [list $least $short]
}

set block [ord::get_db_block]
set added 0
for {set pass 1} {$pass <= $late_clock_passes} {incr pass} {
    lassign [late_clock_short] least short
    puts "late clock pass $pass: least offset [format %.1f $least] ps, [llength $short] registers short of $late_clock_offset_ps ps"
    if {![llength $short]} break
    set chains {}
    foreach inst $short {
        set pin [$inst findITerm CLK]
        dict lappend chains [[$pin getNet] getName] $pin
    }
    dict for {name pins} $chains {
        set source [$block findNet $name]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $late_clock_buffer] clkbuf_late_extra_$added]
        set net [odb::dbNet_create $block clknet_late_extra_$added]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        foreach pin $pins {
            lassign [[$pin getInst] getLocation] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
        $buffer setPlacementStatus PLACED
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
        }
        incr added
    }
    detailed_placement
    estimate_parasitics -placement
}
lassign [late_clock_short] least short
if {[llength $short]} {
    puts "late clock: [llength $short] registers still short, least offset [format %.1f $least] ps"
}
puts "late clock stages added: $added"

# ---------------------------------------------------------------------------
# Clock slew at the typical corner
# ---------------------------------------------------------------------------

# A leaf whose registers see more than the target gets the next larger
# driver. A leaf that has the largest already is split along its longer
# side: a copy of its driver, fed from the same net, takes the far half of
# the loads, and each driver stands in the middle of its own. The builder
# gave some gated rope-word leaves nine registers over 50 um. A leaf is
# judged again after each pass, since one split may not be enough.
proc middle_of {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                 [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}] \
                 [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
                 [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc place_at_middle {inst iterms} {
    lassign [middle_of $iterms] x y
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
}

puts "worst register clock slew at $clock_slew_corner before sizing: [worst_clock_pin_slew $clock_slew_corner]"
set resized 0
set split 0
for {set pass 1} {$pass <= $clock_slew_passes} {incr pass} {
    set changed 0
    dict for {net pins} [register_clock_pins] {
        set worst 0.0
        foreach pin $pins { set worst [expr {max($worst, [clock_pin_slew $pin $clock_slew_corner])}] }
        if {$worst <= $clock_slew_target_ps} continue
        set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]
        if {![llength $driver_pin]} continue
        set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
        set size [lsearch $clock_buffers [[$driver getMaster] getName]]
        if {$size < 0} {
            puts "clock leaf $net: [format %.1f $worst] ps at $clock_slew_corner, driven by [[$driver getMaster] getName]"
            continue
        }
        if {$size < [llength $clock_buffers] - 1} {
            $driver swapMaster [[ord::get_db] findMaster [lindex $clock_buffers [expr {$size + 1}]]]
            incr resized
            incr changed
            continue
        }
        set output [[$driver findITerm Y] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] < 2} continue
        lassign [middle_of $loads] x y width height
        set loads [lsort -command [list apply {{vertical a b} {
            set box_a [[$a getInst] getBBox]
            set box_b [[$b getInst] getBBox]
            expr {$vertical ? [$box_a yMin] - [$box_b yMin] : [$box_a xMin] - [$box_b xMin]}
        }} [expr {$height > $width}]] $loads]
        set half [expr {[llength $loads] / 2}]
        set twin [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split$split]
        set twin_net [odb::dbNet_create $block [$output getName]_split$split]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect [[$driver findITerm A] getNet]
        [$twin findITerm Y] connect $twin_net
        foreach iterm [lrange $loads $half end] {
            $iterm disconnect
            $iterm connect $twin_net
        }
        place_at_middle $driver [lrange $loads 0 [expr {$half - 1}]]
        place_at_middle $twin [lrange $loads $half end]
        puts "clock leaf $net: [format %.1f $worst] ps at $clock_slew_corner, split in two of [llength $loads] loads"
        incr split
        incr changed
    }
    if {!$changed} break
    global_connect
    detailed_placement
    estimate_parasitics -placement
    puts "clock slew pass $pass: $changed leaves resized or split"
}
puts "leaf drivers resized for clock slew: $resized, leaves split: $split"
puts "worst register clock slew at $clock_slew_corner: [worst_clock_pin_slew $clock_slew_corner]"

# ---------------------------------------------------------------------------
# Timing repair at both corners
# ---------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin_ps

# Hold is repaired with scan_en free, so that the shift paths from QN to SI
# get their buffers too, and those from the scan inputs. The functional
# case is set again afterwards. SLVT is left to setup repair, since its
# share is capped. The delay cells are freed for hold alone, where one
# replaces several buffers.
free_scan_enable
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use [get_lib_cells $hold_delay_cells]
set scan_inputs [advance_scan_inputs $scan_input_hold_extra_ps]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $repair_buffer_share
restore_scan_input_delays $scan_inputs $scan_input_hold_extra_ps
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use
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
report_clock_arrivals 7_cts
puts "worst register clock slew at $clock_slew_corner after repair: [worst_clock_pin_slew $clock_slew_corner]"

utl::redirectFileBegin $build_dir/reports/7_cts_clock.rpt
foreach corner [dict keys $lib_corners] {
    puts "$corner hold: worst slack [format %.1f [sta::worst_slack -min -scene $corner]] ps"
}
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay min -group_path_count 5 -format end
utl::redirectFileEnd

write_checkpoint 7_cts
