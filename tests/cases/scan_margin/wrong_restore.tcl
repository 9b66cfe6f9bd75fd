# ---------------------------------------------------------------------------
# wrong_restore.tcl    Failure case of the scan inputs' hold margin
# ---------------------------------------------------------------------------

# The tree and global-route stages time the scan inputs early for hold
# repair and set their delays back afterwards, checking each move against
# the worst scan input hold slack. Here the delays are moved by 5 ps and
# set back as if they had been moved by 9 ps, which the check must refuse.

source flow/load.tcl
source flow/settings_backend.tcl
set ::clock_tree_built 1
read_db $::env(CHECK_ODB)
read_constraints $shift_hold_exceptions
set_propagated_clock [all_clocks]
set_layers
estimate_parasitics -placement
free_scan_enable
set saved [advance_scan_inputs 5]
restore_scan_input_delays $saved 9
puts "the scan inputs were set back without a complaint"
