# ---------------------------------------------------------------------------
# detached_data_in.tcl    Data in ports cut from their nets
# ---------------------------------------------------------------------------

set detached 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match in_* [$bterm getName]]} continue
    # Port nets are marked do not touch at placement
    set net [$bterm getNet]
    if {$net ne "NULL"} { $net setDoNotTouch 0 }
    $bterm disconnect
    incr detached
}
if {!$detached} { error "no data in port to detach" }
puts "data in ports detached: $detached"
