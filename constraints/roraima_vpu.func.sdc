# ---------------------------------------------------------------------------
# roraima_vpu.func.sdc    Functional mode constraints (ps, fF)
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name core_clk   -period 1000 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan shift is off in functional mode, so the scan muxes and the lane
# clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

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
# core_clk: data in
# ---------------------------------------------------------------------------

set data_in_inputs  [get_ports {in_valid in_data[*]}]
set data_in_outputs [get_ports in_ready]

set_input_delay  {*}$core_arrival -max 550 $data_in_inputs
set_input_delay  {*}$core_arrival -min 0   $data_in_inputs
set_output_delay {*}$core_arrival -max 550 $data_in_outputs
set_output_delay {*}$core_arrival -min 0   $data_in_outputs

# ---------------------------------------------------------------------------
# core_clk: data out and scalar out
# ---------------------------------------------------------------------------

set data_out_inputs  [get_ports {out_ready scal_ready}]
set data_out_outputs [get_ports {out_valid out_data[*] scal_valid scal_data[*]}]

set_input_delay  {*}$core_arrival -max 400 $data_out_inputs
set_input_delay  {*}$core_arrival -min 0   $data_out_inputs
set_output_delay {*}$core_arrival -max 400 $data_out_outputs
set_output_delay {*}$core_arrival -min 0   $data_out_outputs

# ---------------------------------------------------------------------------
# core_clk: descriptors
# ---------------------------------------------------------------------------

set descriptor_inputs  [get_ports {desc_valid desc_data[*]}]
set descriptor_outputs [get_ports desc_ready]

set_input_delay  {*}$core_arrival -max 450 $descriptor_inputs
set_input_delay  {*}$core_arrival -min 0   $descriptor_inputs
set_output_delay {*}$core_arrival -max 450 $descriptor_outputs
set_output_delay {*}$core_arrival -min 0   $descriptor_outputs

# ---------------------------------------------------------------------------
# fabric_clk: AHB-Lite slave
# ---------------------------------------------------------------------------

set ahb_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

set_input_delay  {*}$fabric_arrival -max 1000 $ahb_inputs
set_input_delay  {*}$fabric_arrival -min 0    $ahb_inputs
set_output_delay {*}$fabric_arrival -max 1000 $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0    $ahb_outputs

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

set core_scan_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                   scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                   scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set fabric_scan_input  [get_ports {scan_in[15]}]
set fabric_scan_output [get_ports {scan_out[15]}]

set_input_delay  {*}$core_arrival   0 $core_scan_inputs
set_output_delay {*}$core_arrival   0 $core_scan_outputs
set_input_delay  {*}$fabric_arrival 0 $fabric_scan_input
set_output_delay {*}$fabric_arrival 0 $fabric_scan_output

# The scan ports carry no functional data, and their budget belongs to the
# shift mode. Here they keep a bound of one core period, so that the scan
# inputs and the chain ends are not left untimed.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Hold on the scan ports is checked in the shift mode, which owns them.
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# ---------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ---------------------------------------------------------------------------

# core_rst_n is asynchronous and reaches only its synchronizer, which must
# see it within one core period. The input delay gives the bound a start.
set_input_delay {*}$core_arrival 0 [get_ports core_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# No hold relation exists to an asynchronous reset.
set_false_path -hold -from [get_ports core_rst_n]

# The bridge's request and acknowledge synchronizers and the held address,
# data and response that they qualify. The bound keeps every bit of a held
# word within one core period of its handshake.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
