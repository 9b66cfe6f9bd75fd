# ---------------------------------------------------------------------------
# scan.tcl    Scan flop swap and chain stitching on the database
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock domains
# ---------------------------------------------------------------------------

# Follows a clock pin back through buffers and clock gates to its port.
# Results are kept by net, because thousands of flops share a clock net.
proc clock_root {iterm} {
    global clock_root_cache
    set net [$iterm getNet]
    set visited {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists clock_root_cache($name)]} { break }
        lappend visited $name
        set root ""
        foreach bterm [$net getBTerms] { set root [$bterm getName] }
        if {$root ne ""} {
            set clock_root_cache($name) $root
            break
        }
        set next "NULL"
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} continue
            foreach input [[$candidate getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} { set next [$input getNet] }
            }
            break
        }
        if {$next eq "NULL"} {
            set clock_root_cache($name) ""
            break
        }
        set net $next
    }
    if {$net eq "NULL"} { return "" }
    set root $clock_root_cache([$net getName])
    foreach name $visited { set clock_root_cache($name) $root }
    return $root
}

# A flop whose D cone reaches an asynchronous port or a flop of another
# domain within a few gates is the first stage of a crossing.
proc receives_crossing {flop clock} {
    global asynchronous_ports
    set frontier [list [[$flop findITerm D] getNet]]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] in $asynchronous_ports} { return 1 }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[[$driver getMaster] isBlock]} continue
                set clock_pin [$driver findITerm CLK]
                if {$clock_pin ne "NULL"} {
                    if {[clock_root $clock_pin] ne $clock} { return 1 }
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} { lappend next [$input getNet] }
                }
            }
        }
        set frontier $next
    }
    return 0
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

proc swap_scan_flops {} {
    global scan_swap scan_enable_port
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $scan_swap $plain]} continue
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_swap $plain]] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
        }
        [$flop findITerm SE] connect $enable_net
        incr count
    }
    return $count
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

proc centre_x {inst} { return [lindex [$inst getLocation] 0] }
proc centre_y {inst} { return [lindex [$inst getLocation] 1] }

# North along the west half of a strip and back south along the east half,
# so that every chain starts and ends at the south edge with its ports.
proc strip_order {flops} {
    set by_x [lsort -command {apply {{a b} { expr {[centre_x $a] - [centre_x $b]} }}} $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lrange $by_x 0 [expr {$half - 1}]]
    set east [lrange $by_x $half end]
    set north [lsort -command {apply {{a b} { expr {[centre_y $a] - [centre_y $b]} }}} $west]
    set south [lsort -command {apply {{a b} { expr {[centre_y $b] - [centre_y $a]} }}} $east]
    return [concat $north $south]
}

# Drivers left without loads after the scan outputs are rewired
proc remove_dead_drivers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            set loads [llength [$input getBTerms]]
            foreach load [$input getITerms] { incr loads }
            if {$loads == 0} {
                remove_dead_drivers $input
                odb::dbNet_destroy $input
            }
        }
    }
}

proc stitch_scan_chains {} {
    global scan_swap scan_chains scan_in_port scan_out_port scan_out_buffer
    set block [ord::get_db_block]
    set scan_masters [dict values $scan_swap]

    set domains {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} continue
        dict lappend domains [clock_root [$inst findITerm CLK]] $inst
    }
    foreach clock [dict keys $domains] {
        if {![dict exists $scan_chains $clock]} { error "scan flops clocked from '$clock', which has no chains" }
    }

    set chain 0
    set lengths {}
    dict for {clock count} $scan_chains {
        if {![dict exists $domains $clock]} { error "no scan flops in the $clock domain" }
        set flops [lsort -command {apply {{a b} { expr {[centre_x $a] - [centre_x $b]} }}} [dict get $domains $clock]]
        set total [llength $flops]
        for {set strip 0} {$strip < $count} {incr strip} {
            set first [expr {$strip * $total / $count}]
            set last [expr {($strip + 1) * $total / $count - 1}]
            set order [strip_order [lrange $flops $first $last]]

            # The chain must not end on the first stage of a synchronizer
            for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
                if {![receives_crossing [lindex $order $index] $clock]} break
            }
            if {$index < 0} { error "chain $chain has only crossing receivers" }
            set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

            set previous [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
            foreach flop $order {
                [$flop findITerm SI] connect $previous
                set previous [[$flop findITerm QN] getNet]
            }

            set port_net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
            remove_dead_drivers $port_net
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $port_net
            $buffer setLocation {*}[[lindex $order end] getLocation]
            $buffer setPlacementStatus PLACED

            lappend lengths "$clock:[llength $order]"
            incr chain
        }
    }
    return $lengths
}
