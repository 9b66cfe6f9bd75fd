# ---------------------------------------------------------------------------
# port_skew.tcl    Clock arrival at the port registers by interface
# ---------------------------------------------------------------------------

# Inputs come from the environment: SKEW_DATABASE, SKEW_CORNER (slow or
# fast), SKEW_REPORT, SKEW_SPEF, which is empty where no extracted
# parasitics exist, and SKEW_EDIT, an optional script applied to the
# database as read.

source flow/settings.tcl
source scripts/timing_setup.tcl

set database $::env(SKEW_DATABASE)
set report   $::env(SKEW_REPORT)
set corner   $::env(SKEW_CORNER)
set spef     $::env(SKEW_SPEF)
set edit     $::env(SKEW_EDIT)
set sdc      constraints/$design.func.sdc

set interface_groups {
    data_in      core_clk   {in_valid in_ready in_data[*]}
    data_out     core_clk   {out_valid out_ready out_data[*]}
    scalar_out   core_clk   {scal_valid scal_ready scal_data[*]}
    descriptors  core_clk   {desc_valid desc_ready desc_data[*]}
    ahb          fabric_clk {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                             ahb_hwdata[*] ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata[*]}
}

foreach file [concat $database $sdc $spef $edit] {
    if {![file exists $file]} { error "$file is missing" }
}

# ---------------------------------------------------------------------------
# Libraries and design
# ---------------------------------------------------------------------------

read_design $database $corner
if {$edit ne ""} {
    source $edit
    set database "$database, edited by $edit"
}
lassign [time_design $database $sdc $spef] clocks parasitics
sta::worst_slack_cmd max

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

set register_cells [dict create]
foreach cell [all_registers -cells] { dict set register_cells [get_full_name $cell] $cell }

proc port_registers {ports} {
    global register_cells
    set found [dict create]
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -flat -endpoints_only]
        } else {
            set pins [get_fanin -to $port -flat -startpoints_only]
        }
        foreach pin $pins {
            set instance [$pin instance]
            if {$instance eq "NULL"} continue
            set name [get_full_name $instance]
            if {[dict exists $register_cells $name]} { dict set found $name [dict get $register_cells $name] }
        }
    }
    return [dict values $found]
}

# Midway between the early and late arrival of the rising edge. An ideal
# clock has no latency, although the pin still carries the arrival over the
# unbuffered net.
proc clock_latency {cell clock} {
    global clocks
    set pin [get_pins -of_objects $cell -filter "is_clock"]
    if {[llength $pin] != 1} { error "[get_full_name $cell] has [llength $pin] clock pins" }
    set names [lmap found [get_property $pin clocks] { get_name $found }]
    if {$names ne [list $clock]} { error "[get_full_name $pin] is clocked by {$names}, not $clock" }
    if {$clocks eq "ideal"} { return 0.0 }
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL"} { error "no clock arrives at [get_full_name $pin]" }
        lappend times [sta::time_sta_ui [$path arrival]]
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set file [open $report w]
puts $file "Clock arrival at the port registers of $design at the $corner corner ([dict get $lib_corners $corner] Liberty)"
puts $file ""
puts $file [format "%-12s %s" database $database]
puts $file [format "%-12s %s" constraints $sdc]
puts $file [format "%-12s %s" parasitics $parasitics]
puts $file [format "%-12s %s" clocks $clocks]
puts $file ""
if {$clocks eq "ideal"} {
    puts $file "The clock tree is not built, so every register sees the ideal clock and the skew is zero."
} else {
    puts $file "Each insertion delay is midway between the early and late arrival of the rising edge."
}
puts $file ""
puts $file "== Port registers"
puts $file ""
puts $file [format "%-12s %-11s %9s %9s %9s %9s %9s %9s" group clock registers "min ps" "max ps" "mean ps" "skew ps" "offset ps"]

set failed 0
set farthest_rows {}
foreach {group clock patterns} $interface_groups {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
        puts "SKEW $corner $group: no port matches $patterns"
        set failed 1
        continue
    }
    set cells [port_registers $ports]
    if {![llength $cells]} {
        puts "SKEW $corner $group: no port register found"
        set failed 1
        continue
    }
    set mean [mean_clock_arrival $clock]
    set latencies [lmap cell $cells { clock_latency $cell $clock }]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set offsets [lmap latency $latencies { expr {abs($latency - $mean)} }]
    set offset [tcl::mathfunc::max {*}$offsets]
    set farthest [lsearch -real $offsets $offset]
    lappend farthest_rows [format "%-12s %-56s %12.1f %9.1f" $group [get_full_name [lindex $cells $farthest]] \
                               [lindex $latencies $farthest] $offset]
    puts $file [format "%-12s %-11s %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $group $clock [llength $cells] \
                    $low $high $mean [expr {$high - $low}] $offset]
    puts "SKEW $corner $group $clock: [llength $cells] registers, insertion [format %.1f $low] to [format %.1f $high] ps,\
          skew [format %.1f [expr {$high - $low}]] ps, [format %.1f $offset] ps from the mean [format %.1f $mean] ps"
}
puts $file ""
puts $file "The offset is the largest distance of a port register from the mean arrival of its clock over all registers."
puts $file ""
puts $file "== Farthest register of each group"
puts $file ""
puts $file [format "%-12s %-56s %12s %9s" group register "insertion ps" "offset ps"]
foreach row $farthest_rows { puts $file $row }
close $file

puts "SKEW $corner: $clocks clocks, parasitics $parasitics, report $report"
if {$failed} {
    puts "SKEW $corner FAIL"
    exit 1
}
puts "SKEW $corner PASS"
