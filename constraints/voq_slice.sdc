source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan_en is low outside scan shift
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_256x34 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# The slice registers every port beside its pin. The budget outside the
# slice is 600 ps, which leaves the top its buffers and up to 600 um of strip.
set outside [at_mean_arrival core_clk]
set budget 600

# port cells
set_input_delay {*}$outside -max $budget [get_ports {rx_valid rx_data[*] rx_sop rx_eop rx_empty[*] rx_tag[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rx_valid rx_data[*] rx_sop rx_eop rx_empty[*] rx_tag[*]}]
set_output_delay {*}$outside -max $budget [get_ports rx_ready]
set_output_delay {*}$outside -min 0 [get_ports rx_ready]

# fabric link
set_input_delay {*}$outside -max $budget [get_ports tx_credit]
set_input_delay {*}$outside -min 0 [get_ports tx_credit]
set_output_delay {*}$outside -max $budget [get_ports {tx_valid tx_data[*] tx_sop tx_eop tx_empty[*] tx_trim tx_tag[*]}]
set_output_delay {*}$outside -min 0 [get_ports {tx_valid tx_data[*] tx_sop tx_eop tx_empty[*] tx_trim tx_tag[*]}]

# grants and requests
set_input_delay {*}$outside -max $budget [get_ports {gnt_valid gnt_voq[*] gnt_bytes[*] req_ready req_flush}]
set_input_delay {*}$outside -min 0 [get_ports {gnt_valid gnt_voq[*] gnt_bytes[*] req_ready req_flush}]
set_output_delay {*}$outside -max $budget [get_ports {gnt_ready req_valid req_voq[*] req_bytes[*]}]
set_output_delay {*}$outside -min 0 [get_ports {gnt_ready req_valid req_voq[*] req_bytes[*]}]

# configuration, events and status
set_input_delay {*}$outside -max $budget [get_ports {cfg_* lapse_tick core_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_* lapse_tick core_rst_n}]
set_output_delay {*}$outside -max $budget [get_ports {evt_* sts_*}]
set_output_delay {*}$outside -min 0 [get_ports {evt_* sts_*}]

# scan
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
