# ---------------------------------------------------------------------------
# ir_workload.tcl    Static IR map at the workload's activity
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/settings_backend.tcl
set_thread_count $threads

set ir_dir $::env(IR_DIR)
file mkdir $ir_dir

# No Liberty is read, because the grid analysis adds OpenSTA's own power of
# every Liberty cell to the power set here, so only the file's figures
# reach the grid.
read_db $::env(IR_ODB)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Workload power by instance
# ---------------------------------------------------------------------------

# The sign-off's power step writes one row per leaf instance, fill and taps
# included, at the typical corner
set power_file $::env(IR_POWER)
if {![file readable $power_file]} { error "IR WORKLOAD ERROR: no power file $power_file" }
set handle [open $power_file]
set header "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
if {[gets $handle] ne $header} { error "IR WORKLOAD ERROR: $power_file does not start with the header: $header" }

set line_number 1
while {[gets $handle line] >= 0} {
    incr line_number
    set fields [split $line \t]
    lassign $fields name cell
    set watts [lindex $fields 5]
    if {[llength $fields] != 6 || ![string is double -strict $watts] || $watts < 0} {
        error "IR WORKLOAD ERROR: $power_file line $line_number cannot be read: $line"
    }
    if {[info exists row_cell($name)]} { error "IR WORKLOAD ERROR: $power_file names $name twice" }
    set row_cell($name) $cell
    set row_watts($name) $watts
}
close $handle

# ---------------------------------------------------------------------------
# Power on the database's instances
# ---------------------------------------------------------------------------

# The file's SRAM rows come from the kit's abstract Liberty, which gives every
# size the same power, so the specification's full-rate figure replaces them.
set missing {}
set mismatched {}
set logic_watts 0.0
set macro_watts 0.0
set file_macro_watts 0.0
set instances 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![info exists row_cell($name)]} {
        lappend missing $name
        continue
    }
    if {$row_cell($name) ne $master} { lappend mismatched "$name is $master, the power file has $row_cell($name)" }
    set watts $row_watts($name)
    if {[dict exists $macro_power_mw $master]} {
        set file_macro_watts [expr {$file_macro_watts + $watts}]
        set watts [expr {1e-3 * [dict get $macro_power_mw $master]}]
        set macro_watts [expr {$macro_watts + $watts}]
    } else {
        set logic_watts [expr {$logic_watts + $watts}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    incr instances
    unset row_cell($name) row_watts($name)
}

set extra [array names row_cell]
set problems {}
if {[llength $missing]} {
    lappend problems "[llength $missing] instances of the database have no row, first [join [lrange $missing 0 4] {, }]"
}
if {[llength $extra]} {
    lappend problems "[llength $extra] rows name no instance of the database, first [join [lrange $extra 0 4] {, }]"
}
if {[llength $mismatched]} {
    lappend problems "[llength $mismatched] instances have another cell in the power file, first [join [lrange $mismatched 0 2] {; }]"
}
if {[llength $problems]} {
    error [join [lmap problem $problems { string cat "IR WORKLOAD ERROR: " $problem }] \n]
}
set total_watts [expr {$logic_watts + $macro_watts}]

# ---------------------------------------------------------------------------
# Static IR drop
# ---------------------------------------------------------------------------

# Same grid model as the final stage: its M8 and M9 values, SS supply, and
# the M9 pins as sources. The strap values are in the Liberty units of the
# other stages, which are set here by hand.
set_cmd_units -resistance kOhm -distance um
dict for {layer resistance} $strap_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $strap_capacitance
}

set ir_lines {}
foreach {net voltage} [list $power_net $supply_voltage $ground_net 0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    utl::teeStringBegin
    analyze_power_grid -net $net -voltage_file $ir_dir/$net.voltage.csv \
        -error_file $ir_dir/$net.errors.rpt
    set log [utl::teeStringEnd]
    if {![regexp {Worstcase IR drop:\s*([-0-9.eE+]+)} $log -> drop]} {
        error "IR WORKLOAD ERROR: no worst-case IR drop in the analysis of $net"
    }
    if {![regexp {Total power\s*:\s*([-0-9.eE+]+)} $log -> solved_watts]} {
        error "IR WORKLOAD ERROR: no total power in the analysis of $net"
    }

    # The solver sums the power that it was given, as a check on the set-up
    if {abs($solved_watts - $total_watts) > 0.01 * $total_watts} {
        error "IR WORKLOAD ERROR: $net was solved at [format %.2f [expr {1e3 * $solved_watts}]] mW,\
               not the [format %.2f [expr {1e3 * $total_watts}]] mW of the power file"
    }
    # The sign-off's ir check owns the limit, so the share is only reported
    set percent [expr {100.0 * $drop / $supply_voltage}]
    lappend ir_lines [format "%-4s  %8.2f mV  %6.3f %%  %.0f%% of the %.1f %% budget" \
        $net [expr {1e3 * $drop}] $percent [expr {100.0 * $percent / $ir_drop_limit_pct}] $ir_drop_limit_pct]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set macro_list {}
dict for {master milliwatts} $macro_power_mw { lappend macro_list "$master $milliwatts" }
set report [open $ir_dir/ir_workload.rpt w]
puts $report "Static IR drop at [format %.2f $supply_voltage] V (SS supply), fed over the M9 pins"
puts $report [format "Activity: workload, %.1f mW, SRAMs at full rate" [expr {1e3 * $total_watts}]]
puts $report "Database: $::env(IR_ODB)"
puts $report "Power file: $power_file, $instances instances"
puts $report [format "Logic power: %.2f mW (file, applied at %.2f V)" [expr {1e3 * $logic_watts}] $supply_voltage]
puts $report [format "SRAM power: %.2f mW at full rate ([join $macro_list {, }] mW), in place of the file's %.2f mW" \
    [expr {1e3 * $macro_watts}] [expr {1e3 * $file_macro_watts}]]
puts $report [format "Total power: %.2f mW" [expr {1e3 * $total_watts}]]
puts $report [join $ir_lines \n]
close $report
puts [join $ir_lines \n]
