# ---------------------------------------------------------------------------
# loop_report.tcl    Accumulator loop paths at one corner
# ---------------------------------------------------------------------------

# Inputs come from the environment: LOOP_DATABASE, LOOP_CORNER (slow or
# fast), LOOP_REPORT, LOOP_PATHS, LOOP_SDC and LOOP_SPEF, which is empty
# where no extracted parasitics exist.

source flow/settings.tcl
source scripts/timing_setup.tcl

set database  $::env(LOOP_DATABASE)
set corner    $::env(LOOP_CORNER)
set report    $::env(LOOP_REPORT)
set path_list $::env(LOOP_PATHS)
set sdc       $::env(LOOP_SDC)
set spef      $::env(LOOP_SPEF)

set loop_prefix  u_accumulator.
set loop_buses   {max_running max  sum_value sum  sum_max sum  reach_high sum  reach_low sum}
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
set register_loop [dict create]
set counts [dict create]
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![string match $loop_prefix* $name]} continue
    regsub {(\[\d+\])?_reg$} [string range $name [string length $loop_prefix] end] {} bus
    if {![dict exists $loop_buses $bus]} continue
    lappend registers $cell
    dict set register_loop $name [dict get $loop_buses $bus]
    dict incr counts $bus
}
if {![llength $registers]} { error "no loop register named $loop_prefix* in $database" }
foreach bus [dict keys $loop_buses] {
    if {![dict exists $counts $bus]} { error "no register of $loop_prefix$bus in $database" }
}

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------

# Launch clock arrivals, read before any path is kept. A pin arrival read
# before the first timing update crashes OpenROAD, and a timing query after
# find_timing_paths frees the paths found, so this comes first.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set launch_clock [dict create]
foreach cell $registers {
    set pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $pin] != 1} { error "[get_full_name $cell] has no single clock pin" }
    dict set launch_clock [get_full_name $cell] [list [get_property $pin lib_pin_name] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# One stage per instance: the launch register from its clock pin, each
# gate from the output before it, and the capture register's wire alone.
proc path_stages {path delay} {
    global launch_clock
    set points [get_property $path points]
    set stages {}
    set last [expr {[llength $points] - 1}]
    if {$last % 2 == 0} { error "path to [get_full_name [get_property $path endpoint]] has [llength $points] points" }

    set pin [get_property [lindex $points 0] pin]
    set instance [$pin instance]
    lassign [dict get $launch_clock [get_full_name $instance]] clock_pin late early
    set previous [get_property [lindex $points 0] arrival]
    set launch [expr {$previous - ($delay eq "max" ? $late : $early)}]
    lappend stages [list $instance $clock_pin [get_property $pin lib_pin_name] - $launch $previous]

    for {set index 1} {$index < $last} {incr index 2} {
        set input [get_property [lindex $points $index] pin]
        set output [get_property [lindex $points [expr {$index + 1}]] pin]
        set instance [$input instance]
        if {[get_full_name [$output instance]] ne [get_full_name $instance]} {
            error "path point [get_full_name $output] does not follow [get_full_name $input]"
        }
        set arrival_in [get_property [lindex $points $index] arrival]
        set arrival_out [get_property [lindex $points [expr {$index + 1}]] arrival]
        lappend stages [list $instance [get_property $input lib_pin_name] [get_property $output lib_pin_name] \
                            [expr {$arrival_in - $previous}] [expr {$arrival_out - $arrival_in}] $arrival_out]
        set previous $arrival_out
    }

    set pin [get_property [lindex $points $last] pin]
    set arrival [get_property [lindex $points $last] arrival]
    lappend stages [list [$pin instance] [get_property $pin lib_pin_name] - [expr {$arrival - $previous}] - $arrival]
    return $stages
}

proc threshold {cell} {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $cell -> suffix]} { error "no threshold voltage in the cell name $cell" }
    return [dict get {SL SLVT L LVT R RVT} $suffix]
}

proc ps {value} {
    if {$value eq "-"} { return - }
    return [format %.1f $value]
}

set listing [open $path_list w]
puts $listing [join [list design $design] \t]
puts $listing [join [list corner $corner [dict get $lib_corners $corner]] \t]
puts $listing [join [list database $database] \t]
puts $listing [join [list constraints $sdc] \t]
puts $listing [join [list parasitics $parasitics] \t]
puts $listing [join [list clocks $clocks] \t]
foreach {bus loop} $loop_buses {
    puts $listing [join [list register $bus $loop [dict get $counts $bus]] \t]
}

# One search from each launch register keeps the worst path of every pair,
# where a single search would keep only the worst into each endpoint. Scan
# links between loop flops come along, because the SI checks do not depend
# on scan enable.
set failed 0
set rows [dict create]
foreach {check delay} {setup max hold min} {
    set number 0
    dict set rows $check {}
    foreach start $registers {
        set paths [find_timing_paths -from $start -to $registers -path_delay $delay \
                       -group_path_count $path_limit -endpoint_path_count 1]
        foreach path $paths {
            incr number
            set slack [get_property $path slack]
            set start_pin [get_full_name [get_property $path startpoint]]
            set end_pin [get_full_name [get_property $path endpoint]]
            set start_loop [dict get $register_loop [get_full_name $start]]
            set end_loop [dict get $register_loop [get_full_name [[get_property $path endpoint] instance]]]
            set loop [expr {$start_loop eq $end_loop ? $start_loop : "$start_loop-$end_loop"}]
            set kind [dict get {D data SI scan} [get_property [get_property $path endpoint] lib_pin_name]]
            set stages [path_stages $path $delay]
            dict lappend rows $check [list $slack $loop $kind $start_pin $end_pin [llength $stages] $number]
            puts $listing [join [list path $check $number $loop $kind [ps $slack] $start_pin $end_pin [llength $stages]] \t]
            foreach stage $stages {
                lassign $stage instance from to wire gate arrival
                set cell [get_property $instance ref_name]
                puts $listing [join [list stage $check $number [get_full_name $instance] $cell [threshold $cell] \
                                       $from $to [ps $wire] [ps $gate] [ps $arrival]] \t]
            }
        }
    }
}
puts $listing end
close $listing

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set file [open $report w]
puts $file "Accumulator loop paths of $design at the $corner corner ([dict get $lib_corners $corner] Liberty)"
puts $file ""
puts $file [format "%-12s %s" database $database]
puts $file [format "%-12s %s" constraints $sdc]
puts $file [format "%-12s %s" parasitics $parasitics]
puts $file [format "%-12s %s" clocks $clocks]
puts $file [format "%-12s %s" paths "the worst path between every pair of loop registers, cell chains in $path_list"]

puts $file ""
puts $file "== Loop registers"
puts $file ""
puts $file [format "%-14s %-6s %9s" register loop flops]
foreach {bus loop} $loop_buses {
    puts $file [format "%-14s %-6s %9d" $bus $loop [dict get $counts $bus]]
}

set paths_by [dict create]
set worst_bus [dict create]
foreach check {setup hold} {
    set sorted [lsort -real -index 0 [dict get $rows $check]]
    puts $file ""
    puts $file "== [string totitle $check] paths"
    puts $file ""
    puts $file [format "%9s  %-8s %-5s %-44s %-44s %6s %6s" "slack ps" loop kind startpoint endpoint stages path]
    set failing 0
    foreach row $sorted {
        lassign $row slack loop kind start end stages number
        puts $file [format "%9.1f  %-8s %-5s %-44s %-44s %6d %6d" $slack $loop $kind $start $end $stages $number]
        if {$slack <= 0} { incr failing }
        dict lappend paths_by "$loop $kind $check" $slack
        regsub {(\[\d+\])?_reg/\w+$} [string range $end [string length $loop_prefix] end] {} bus
        if {$kind eq "data" && ![dict exists $worst_bus $bus $check]} { dict set worst_bus $bus $check $slack }
    }

    if {![llength $sorted]} {
        puts "LOOP $corner $check: no path between the loop registers"
        set failed 1
        continue
    }
    puts "LOOP $corner $check: [llength $sorted] paths, worst slack [format %.1f [lindex $sorted 0 0]] ps, $failing not positive"
    if {$failing} { set failed 1 }
}

# Every loop must show data paths, else the query found the wrong registers
set groups [lsort -unique [lmap key [dict keys $paths_by] {lrange $key 0 1}]]
foreach loop [lsort -unique [dict values $loop_buses]] {
    if {"$loop data" ni $groups} { lappend groups "$loop data" }
}
foreach group [lsort $groups] {
    lassign $group loop kind
    foreach check {setup hold} {
        if {![dict exists $paths_by "$group $check"]} {
            puts "LOOP $corner $check, $loop loop, $kind: no path"
            set failed 1
            continue
        }
        set slacks [dict get $paths_by "$group $check"]
        puts "LOOP $corner $check, $loop loop, $kind: [llength $slacks] paths, worst slack [format %.1f [lindex $slacks 0]] ps"
    }
}

puts $file ""
puts $file "== Worst slack by loop"
puts $file ""
puts $file [format "%-8s %-5s %7s %9s %7s %9s" loop kind setup "setup ps" hold "hold ps"]
foreach group [lsort $groups] {
    set values {}
    foreach check {setup hold} {
        if {[dict exists $paths_by "$group $check"]} {
            set slacks [dict get $paths_by "$group $check"]
            lappend values [llength $slacks] [format %.1f [lindex $slacks 0]]
        } else {
            lappend values 0 -
        }
    }
    puts $file [format "%-8s %-5s %7s %9s %7s %9s" {*}$group {*}$values]
}

puts $file ""
puts $file "== Worst slack by register"
puts $file ""
puts $file "Data paths only, by the register at their end"
puts $file ""
puts $file [format "%-14s %9s %9s" register "setup ps" "hold ps"]
foreach bus [lsort [dict keys $worst_bus]] {
    set values {}
    foreach check {setup hold} {
        lappend values [expr {[dict exists $worst_bus $bus $check] ? [format %.1f [dict get $worst_bus $bus $check]] : "-"}]
    }
    puts $file [format "%-14s %9s %9s" $bus {*}$values]
}

puts $file ""
puts $file "== Worst setup path"
puts $file ""
close $file
report_checks -from $registers -to $registers -path_delay max -fields {slew cap fanout} -digits 1 >> $report

set file [open $report a]
puts $file ""
puts $file "== Worst hold path"
puts $file ""
close $file
report_checks -from $registers -to $registers -path_delay min -fields {slew cap fanout} -digits 1 >> $report

puts "LOOP $corner: $clocks clocks, parasitics $parasitics, report $report, paths $path_list"
if {$failed} {
    puts "LOOP $corner FAIL"
    exit 1
}
puts "LOOP $corner PASS"
