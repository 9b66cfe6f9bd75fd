# ---------------------------------------------------------------------------
# roraima_vpu.shift.sdc    Scan shift mode constraints (ps, fF)
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name core_clk   -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Shift holds every scan mux on its scan input and every lane clock gate open
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so their arcs are derated 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival   [at_mean_arrival core_clk]
set fabric_arrival [at_mean_arrival fabric_clk]

# ---------------------------------------------------------------------------
# core_clk: data, descriptor and core scan ports
# ---------------------------------------------------------------------------

set core_inputs  [get_ports {in_valid in_data[*] out_ready scal_ready desc_valid desc_data[*]
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {in_ready out_valid out_data[*] scal_valid scal_data[*] desc_ready
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_arrival -max 4000 $core_inputs
set_input_delay  {*}$core_arrival -min 0    $core_inputs
set_output_delay {*}$core_arrival -max 4000 $core_outputs
set_output_delay {*}$core_arrival -min 0    $core_outputs

# ---------------------------------------------------------------------------
# fabric_clk: AHB-Lite slave and its scan chain
# ---------------------------------------------------------------------------

set fabric_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*]
                               ahb_hready scan_in[15]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[15]}]

set_input_delay  {*}$fabric_arrival -max 4000 $fabric_inputs
set_input_delay  {*}$fabric_arrival -min 0    $fabric_inputs
set_output_delay {*}$fabric_arrival -max 4000 $fabric_outputs
set_output_delay {*}$fabric_arrival -min 0    $fabric_outputs

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

# scan_en fans out to the flops of both domains
set_input_delay {*}$core_arrival   -max 4000 [get_ports scan_en]
set_input_delay {*}$core_arrival   -min 0    [get_ports scan_en]
set_input_delay {*}$fabric_arrival -max 4000 [get_ports scan_en] -add_delay
set_input_delay {*}$fabric_arrival -min 0    [get_ports scan_en] -add_delay

# ---------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ---------------------------------------------------------------------------

# core_rst_n is asynchronous and reaches only its synchronizer, which must
# see it within one core period. The input delay gives the bound a start.
set_input_delay {*}$core_arrival 0 [get_ports core_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# No hold relation exists to an asynchronous reset.
set_false_path -hold -from [get_ports core_rst_n]

# The clocks stay asynchronous in shift. Any functional crossing left by the
# scan muxes keeps the functional bound of one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
