# ---------------------------------------------------------------------------
# scan_reorder.tcl    Scan chains reordered by clock leaf
# ---------------------------------------------------------------------------

# Sourced after flow/scan.tcl, whose clock_root and receives_crossing it uses

# The scan input pin that a net reaches through buffers and delay cells, or
# "" where it reaches the chain's scan_out port instead
proc next_scan_pin {net} {
    global scan_swap scan_out_port
    set scan_masters [dict values $scan_swap]
    set found {}
    set ended 0
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[string match "$scan_out_port\\\[*" [$bterm getName]]} { set ended 1 }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [$master getName] in $scan_masters} {
                lappend found $iterm
            } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [$master getName]]} {
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            }
        }
    }
    if {[llength $found] > 1} { error "[$net getName] reaches [llength $found] scan inputs" }
    if {[llength $found]} { return [lindex $found 0] }
    if {!$ended} { error "a scan chain ends at [$net getName] without reaching its scan_out port" }
    return ""
}

# The net that feeds the chain's first flop and its flops in chain order
proc chain_flops {chain} {
    global scan_in_port
    set block [ord::get_db_block]
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set head ""
    set flops {}
    while {[set iterm [next_scan_pin $net]] ne ""} {
        if {$head eq ""} { set head [$iterm getNet] }
        set flop [$iterm getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
        if {[llength $flops] > 100000} { error "scan chain $chain does not end" }
    }
    return [list $head $flops]
}

proc leaf_net {flop} { return [[[$flop findITerm CLK] getNet] getName] }

proc cross_leaf_links {flops} {
    set count 0
    foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
        if {[leaf_net $previous] ne [leaf_net $next]} { incr count }
    }
    return $count
}

# Buffers left without loads, with their nets, back to the first net that
# still has loads
proc remove_dead_buffers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} return
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Each chain keeps its flops, which are taken leaf by leaf: the leaves in
# the order of the stitch (north along the west half of the chain's strip,
# back south along the east half), and the flops of a leaf from the one
# nearest the last link on. A link between two flops of one leaf has no
# clock skew, so it needs no hold buffer.
proc reorder_scan_chains {} {
    global scan_chains scan_out_port
    set block [ord::get_db_block]
    set chains [tcl::mathop::+ {*}[dict values $scan_chains]]
    set before 0
    set after 0
    set old_nets {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lassign [chain_flops $chain] head flops
        if {![llength $flops]} { error "scan chain $chain has no flops" }
        incr before [cross_leaf_links $flops]
        set clock [clock_root [[lindex $flops 0] findITerm CLK]]

        # Leaves in stitch order, by the middle of their flops
        set leaves {}
        foreach flop $flops { dict lappend leaves [leaf_net $flop] $flop }
        set middles {}
        dict for {leaf members} $leaves {
            set xs [lmap flop $members { centre_x $flop }]
            set ys [lmap flop $members { centre_y $flop }]
            lappend middles [list $leaf [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
        set by_x [lsort -real -index 1 $middles]
        set half [expr {[llength $by_x] / 2}]
        set west [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
        set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]

        # Flops of each leaf, nearest first
        set order {}
        set here [[lindex $flops 0] getLocation]
        foreach iterm [$head getITerms] {
            if {[$iterm isOutputSignal]} { set here [[$iterm getInst] getLocation] }
        }
        foreach middle [concat $west $east] {
            set members [dict get $leaves [lindex $middle 0]]
            while {[llength $members]} {
                set best 0
                set best_distance ""
                set index 0
                foreach flop $members {
                    set gap [distance $here [$flop getLocation]]
                    if {$best_distance eq "" || $gap < $best_distance} {
                        set best $index
                        set best_distance $gap
                    }
                    incr index
                }
                set flop [lindex $members $best]
                set members [lreplace $members $best $best]
                lappend order $flop
                set here [$flop getLocation]
            }
        }

        # The chain must not end on the first stage of a synchronizer
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            if {![receives_crossing [lindex $order $index] $clock]} break
        }
        if {$index < 0} { error "chain $chain has only crossing receivers" }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        incr after [cross_leaf_links $order]

        # Relink, and remove the buffers that served the old links
        set previous $head
        foreach flop $order {
            set iterm [$flop findITerm SI]
            set old [$iterm getNet]
            if {$old ne $previous} {
                $iterm disconnect
                $iterm connect $previous
                if {$old ne "NULL"} { lappend old_nets [$old getName] }
            }
            set previous [[$flop findITerm QN] getNet]
        }
        set buffer [$block findInst scan_out_buffer_$chain]
        if {$buffer eq "NULL"} { error "scan_out_buffer_$chain is missing" }
        set input [$buffer findITerm A]
        set old [$input getNet]
        if {$old ne $previous} {
            $input disconnect
            $input connect $previous
            if {$old ne "NULL"} { lappend old_nets [$old getName] }
        }
    }
    foreach name [lsort -unique $old_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { remove_dead_buffers $net }
    }
    return "$chains chains, links between clock leaves $before before, $after after"
}
