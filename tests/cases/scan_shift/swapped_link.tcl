# ---------------------------------------------------------------------------
# swapped_link.tcl    Scan links of chains 0 and 1 exchanged
# ---------------------------------------------------------------------------

set link_position 100

# The scan input that a net reaches, through buffers and inverters
proc scan_input_on {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set found [scan_input_on [[$inst findITerm Y] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

proc chain_link {chain position} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    for {set step 0} {$step <= $position} {incr step} {
        set link [scan_input_on $net]
        if {$link eq ""} { error "chain $chain ends before flop $position" }
        set net [[[$link getInst] findITerm QN] getNet]
    }
    return $link
}

set first [chain_link 0 $link_position]
set second [chain_link 1 $link_position]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "scan inputs exchanged: [[$first getInst] getName] and [[$second getInst] getName]"
