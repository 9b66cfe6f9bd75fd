# ---------------------------------------------------------------------------
# unit_table.tcl    Synthesis that keeps the top's unit instances
# ---------------------------------------------------------------------------

yosys -import
source flow/settings.tcl

set unit_dir    $::env(UNIT_DIR)
set rtl_files   $::env(RTL_FILES)
file mkdir $unit_dir

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

# ABC reads no gzip, so the slow LVT views are unpacked as in flat synthesis
file mkdir $unit_dir/lib
set cell_libs {}
foreach group $lib_groups {
    set packed [liberty_file $group $vt_primary SS]
    if {[file extension $packed] eq ".gz"} {
        set plain $unit_dir/lib/[file rootname [file tail $packed]]
        exec gunzip -c $packed > $plain
    } else {
        set plain $unit_dir/lib/[file tail $packed]
        file copy -force $packed $plain
    }
    lappend cell_libs $plain
}
set macro_libs [lmap master $macro_masters { file join $lib_dir $master.lib }]

set liberty_args {}
foreach lib $cell_libs { lappend liberty_args -liberty $lib }
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# ---------------------------------------------------------------------------
# Elaboration
# ---------------------------------------------------------------------------

# Slang gives every instance a module of its own, so a kept module is one
# unit instance. Everything below the top's instances is flattened into them.
set blackbox_args {}
foreach master $macro_masters { lappend blackbox_args --blackboxed-module $master }
read_slang --keep-hierarchy -D SYNTHESIS --top $design --ignore-assertions {*}$blackbox_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design
setattr -mod -set keep_hierarchy 1 $design/c:* %M

yosys proc
flatten
memory_collect
memory_map
opt_clean

# The register copies that the flat synthesis keeps, found inside their
# unit's module
set kept {}
foreach name $kept_registers { lappend kept w:*[string range $name [string first . $name]+1 end] }
select -set kept_registers {*}$kept %u %ci1 t:\$*dff* %i
select -assert-count $kept_register_count @kept_registers
setattr -set keep 1 @kept_registers

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------

synth -top $design -flatten -nofsm -run :fine \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -nofsm -run fine: \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

splitnets
opt -purge

# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------

dfflibmap -liberty [lindex $cell_libs [lsearch $lib_groups SEQ]] {*}$dont_use_args
opt
setundef -zero

set constraints $unit_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $synth_driver"
puts $handle "set_load $synth_load_ff"
close $handle

abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $synth_period_ps \
    -constr $constraints {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

# ---------------------------------------------------------------------------
# Statistics
# ---------------------------------------------------------------------------

tee -o $unit_dir/unit_check.txt check -assert -mapped
set stat_args $liberty_args
foreach lib $macro_libs { lappend stat_args -liberty $lib }
tee -q -o $unit_dir/unit_stat.json stat -json {*}$stat_args
tee -o $unit_dir/unit_stat.txt stat -top $design {*}$stat_args
