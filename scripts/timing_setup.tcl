# ---------------------------------------------------------------------------
# timing_setup.tcl    Shared set-up of the own timing scripts
# ---------------------------------------------------------------------------

# Sourced by loop_report.tcl and port_skew.tcl, after flow/settings.tcl.
# read_design reads one corner's Liberty and the database; time_design then
# reads the SDC, propagates the clocks where the trees are built, and reads
# the SPEF or estimates parasitics from placement. It returns the clocks
# (ideal or propagated) and how the parasitics were obtained.

source $platform_dir/liberty_suppressions.tcl

proc read_design {database corner} {
    global lib_corners vt_primary vt_repair vt_driver lib_groups lib_dir macro_masters
    if {![dict exists $lib_corners $corner]} { error "unknown corner $corner, expected one of [dict keys $lib_corners]" }
    set code [dict get $lib_corners $corner]
    foreach vt [list $vt_primary $vt_repair] {
        foreach group $lib_groups { read_liberty [liberty_file $group $vt $code] }
    }
    read_liberty [liberty_file INVBUF $vt_driver $code]
    foreach master $macro_masters { read_liberty $lib_dir/$master.lib }
    read_db $database
}

# A clock port that reaches no register or macro directly has its tree
proc clock_tree_built {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match *CLK [[$iterm getMTerm] getName]] &&
            ![string match ICG* [$master getName]]} { return 0 }
    }
    return 1
}

proc time_design {database sdc spef} {
    global platform_dir
    set built [lsort -unique [lmap port {core_clk fabric_clk} { clock_tree_built $port }]]
    if {$built eq "1"} {
        set ::clock_tree_built 1
        set clocks propagated
    } elseif {$built eq "0"} {
        set clocks ideal
    } else {
        error "one clock has a tree and the other none"
    }
    if {$spef ne "" && $clocks eq "ideal"} { error "$database comes with parasitics but has no clock tree" }

    read_sdc $sdc
    if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

    if {$spef ne ""} {
        read_spef $spef
        return [list $clocks "extracted, $spef"]
    }
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    return [list $clocks "estimated from placement"]
}
