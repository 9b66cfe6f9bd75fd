# ---------------------------------------------------------------------------
# synth.tcl    Yosys synthesis to ASAP7 LVT cells
# ---------------------------------------------------------------------------

yosys -import
source flow/settings.tcl

set build_dir   $::env(BUILD_DIR)
set rtl_files   $::env(RTL_FILES)
set netlist     $build_dir/1_synth.v

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

# ABC reads no gzip, so the slow LVT views are unpacked into the build folder
file mkdir $build_dir/lib
set cell_libs {}
foreach group $lib_groups {
    set packed [liberty_file $group $vt_primary SS]
    set plain $build_dir/lib/[file rootname [file tail $packed]]
    if {[file extension $packed] ne ".gz"} { set plain $build_dir/lib/[file tail $packed] }
    if {[file extension $packed] eq ".gz"} {
        exec gunzip -c $packed > $plain
    } else {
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

set blackbox_args {}
foreach master $macro_masters { lappend blackbox_args --blackboxed-module $master }
read_slang -D SYNTHESIS --top $design --ignore-assertions {*}$blackbox_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Arrays become registers word by word before the generic passes can widen
# or merge them, so that register names follow the RTL and equivalence
# checking can pair them
yosys proc
flatten
memory_collect
memory_map
opt_clean

# Registers that the RTL copies to share out a fanout keep every copy,
# since opt_merge folds equal registers into one
set kept {}
foreach name $kept_registers { lappend kept w:$name }
select -set kept_registers {*}$kept %u %ci1 t:\$*dff* %i
select -assert-count $kept_register_count @kept_registers
setattr -set keep 1 @kept_registers

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------

# Parallel-prefix carry for the 32-bit loops; the stock ripple map is too slow.
# State machines keep the RTL's encoding, because a recoded bridge phase
# register hung from some power-up states that the RTL leaves.
synth -top $design -flatten -nofsm -run :fine \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -nofsm -run fine: \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Register names
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------

# DFFHQx4 is barred because it has no scan twin
dfflibmap -liberty [lindex $cell_libs [lsearch $lib_groups SEQ]] {*}$dont_use_args
opt
setundef -zero

set constraints $build_dir/abc.constr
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
# Reports and netlist
# ---------------------------------------------------------------------------

file mkdir $build_dir/reports
tee -o $build_dir/reports/synth_check.txt check -assert -mapped
set stat_args $liberty_args
foreach lib $macro_libs { lappend stat_args -liberty $lib }
tee -o $build_dir/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $netlist
