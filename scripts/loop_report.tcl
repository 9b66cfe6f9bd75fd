# ---------------------------------------------------------------------------
# loop_report.tcl    Accumulator loop paths at one corner
# ---------------------------------------------------------------------------

# Inputs come from the environment: LOOP_DATABASE, LOOP_CORNER (slow or
# fast), LOOP_REPORT, LOOP_SDC and LOOP_SPEF, which is empty where no
# extracted parasitics exist.

source flow/settings.tcl
source scripts/timing_setup.tcl

set database $::env(LOOP_DATABASE)
set corner   $::env(LOOP_CORNER)
set report   $::env(LOOP_REPORT)
set sdc      $::env(LOOP_SDC)
set spef     $::env(LOOP_SPEF)

set loop_prefix  u_accumulator.
set loop_buses   {max_running sum_value sum_max}
set path_limit   100000

foreach file [concat $database $sdc $spef] {
    if {![file exists $file]} { error "$file is missing" }
}

# ---------------------------------------------------------------------------
# Libraries and design
# ---------------------------------------------------------------------------

read_design $database $corner
lassign [time_design $database $sdc $spef] clocks parasitics

# ---------------------------------------------------------------------------
# Loop registers
# ---------------------------------------------------------------------------

set registers {}
set data_pins {}
set counts [dict create]
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![string match $loop_prefix* $name]} continue
    lappend registers $cell
    lappend data_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
    regsub {(\[\d+\])?_reg$} [string range $name [string length $loop_prefix] end] {} bus
    dict incr counts $bus
}
if {![llength $registers]} { error "no register named $loop_prefix* in $database" }
foreach bus $loop_buses {
    if {![dict exists $counts $bus]} { error "no register of $loop_prefix$bus in $database" }
}

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------

proc cell_chain {path} {
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
        set instance [[get_property $point pin] instance]
        if {$instance eq "NULL"} continue
        set name [get_full_name $instance]
        if {$name eq $previous} continue
        lappend cells "$name ([get_property $instance ref_name])"
        set previous $name
    }
    return $cells
}

set file [open $report w]
puts $file "Accumulator loop paths of $design at the $corner corner ([dict get $lib_corners $corner] Liberty)"
puts $file ""
puts $file [format "%-12s %s" database $database]
puts $file [format "%-12s %s" constraints $sdc]
puts $file [format "%-12s %s" parasitics $parasitics]
puts $file [format "%-12s %s" clocks $clocks]
puts $file [format "%-12s %s" registers "[llength $registers] ([join [lmap {bus count} $counts {string cat "$bus $count"}] {, }])"]
puts $file [format "%-12s %s" paths "the worst path into each loop register from any loop register"]

set failed 0
set bus_worst [dict create]
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from $registers -to $data_pins -path_delay $delay \
                   -group_path_count $path_limit -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set failing 0
    set rows {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack <= 0} { incr failing }
        regsub {(\[\d+\])?_reg/D$} [string range [get_full_name [get_property $path endpoint]] [string length $loop_prefix] end] {} bus
        if {![dict exists $bus_worst $bus $check] || $slack < [dict get $bus_worst $bus $check]} {
            dict set bus_worst $bus $check $slack
        }
        lappend rows [list $slack [get_full_name [get_property $path startpoint]] \
                          [get_full_name [get_property $path endpoint]] [cell_chain $path]]
    }
    set rows [lsort -real -index 0 $rows]

    puts $file ""
    puts $file "== [string totitle $check] paths"
    puts $file ""
    puts $file [format "%9s  %-44s %-44s %5s" "slack ps" startpoint endpoint cells]
    foreach row $rows {
        lassign $row slack start end chain
        puts $file [format "%9.1f  %-44s %-44s %5d" $slack $start $end [llength $chain]]
    }
    puts $file ""
    puts $file "== [string totitle $check] cell chains"
    foreach row $rows {
        lassign $row slack start end chain
        puts $file ""
        puts $file [format "%.1f ps  %s -> %s" $slack $start $end]
        foreach cell $chain { puts $file "    $cell" }
    }

    if {![llength $paths]} {
        puts "LOOP $corner $check: no path between the loop registers"
        set failed 1
    } else {
        puts "LOOP $corner $check: [llength $paths] endpoints, worst slack [format %.1f $worst] ps, $failing not positive"
        if {$failing} { set failed 1 }
    }
}

puts $file ""
puts $file "== Worst slack by register"
puts $file ""
puts $file [format "%-14s %9s %9s" register "setup ps" "hold ps"]
foreach bus [lsort [dict keys $bus_worst]] {
    set setup [expr {[dict exists $bus_worst $bus setup] ? [format %.1f [dict get $bus_worst $bus setup]] : "-"}]
    set hold [expr {[dict exists $bus_worst $bus hold] ? [format %.1f [dict get $bus_worst $bus hold]] : "-"}]
    puts $file [format "%-14s %9s %9s" $bus $setup $hold]
}

puts $file ""
puts $file "== Worst setup path"
puts $file ""
close $file
report_checks -from $registers -to $data_pins -path_delay max -fields {slew cap fanout} -digits 1 >> $report

puts "LOOP $corner: $clocks clocks, parasitics $parasitics, report $report"
if {$failed} {
    puts "LOOP $corner FAIL"
    exit 1
}
puts "LOOP $corner PASS"
