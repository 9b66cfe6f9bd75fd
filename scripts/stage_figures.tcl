# ---------------------------------------------------------------------------
# stage_figures.tcl    Hold slack or clock slew of one stage, by pin
# ---------------------------------------------------------------------------

# Environment: STAGE_DB (database), STAGE_PARASITICS (a SPEF, or
# "placement" or "global_routing" for the estimates), FIGURE ("hold" for
# the hold slack of every endpoint under 80 ps, scan_en free and the scan
# ports timed as in shift mode; "clock_slew" for the typical-corner slew
# at every register clock pin) and FIGURE_OUT.

set with_typical 1
source flow/load.tcl
source flow/settings_backend.tcl
set ::clock_tree_built 1
read_db $::env(STAGE_DB)
read_constraints $shift_hold_exceptions
set_propagated_clock [all_clocks]
set_layers
set_wire_rc -clock -layer $clock_wire_layer

set parasitics $::env(STAGE_PARASITICS)
switch $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default {
        foreach corner [dict keys $lib_corners] { read_spef -corner $corner $parasitics }
    }
}

set out [open $::env(FIGURE_OUT) w]
switch $::env(FIGURE) {
    hold {
        free_scan_enable
        foreach path [find_timing_paths -path_delay min -slack_max 80 -group_path_count 200000 -endpoint_path_count 1] {
            puts $out "[get_full_name [$path pin]] [get_property $path slack]"
        }
    }
    clock_slew {
        dict for {net pins} [register_clock_pins] {
            foreach pin $pins { puts $out "[get_full_name $pin] [clock_pin_slew $pin $clock_slew_corner]" }
        }
    }
    default { error "unknown FIGURE $::env(FIGURE)" }
}
close $out
