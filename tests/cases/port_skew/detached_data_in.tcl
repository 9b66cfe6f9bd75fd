# ---------------------------------------------------------------------------
# detached_data_in.tcl    Data in ports cut from their nets
# ---------------------------------------------------------------------------

set detached 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match in_* [$bterm getName]]} continue
    $bterm disconnect
    incr detached
}
if {!$detached} { error "no data in port to detach" }
puts "data in ports detached: $detached"
