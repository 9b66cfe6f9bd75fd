# ---------------------------------------------------------------------------
# enable_tied_low.tcl    Scan enable of one flop tied low
# ---------------------------------------------------------------------------

# The chains stay whole, so only the shift itself can show the fault
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
if {![llength $flops]} { error "no scan flop" }
set flop [lindex [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $flops] 0]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_enable_tie]
set net [odb::dbNet_create $block scan_enable_tied]
[$tie findITerm L] connect $net
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $net
puts "scan enable tied low: [$flop getName]"
