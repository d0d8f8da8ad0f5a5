source /opt/signoff/sdc.tcl

# both clocks come from the tester at the shift rate, in phase
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# scan_en is high throughout scan shift
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {tx*_valid tx*_data[*] tx*_sop tx*_eop tx*_empty[*] tx*_trim tx*_tag[*]}]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# every port but the resets has 2 ns outside the block in shift
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]
set core_inputs [get_ports {rx*_valid rx*_data[*] rx*_sop rx*_eop rx*_empty[*] rx*_tag[*] tx*_credit scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set fab_inputs [get_ports {gnt_valid gnt_data[*] req_ready ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fab_outside -max 2000 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set core_outputs [get_ports {rx*_ready tx*_valid tx*_data[*] tx*_sop tx*_eop tx*_empty[*] tx*_trim tx*_tag[*] scan_out[*]}]
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set fab_outputs [get_ports {gnt_ready req_valid req_data[*] ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$fab_outside -max 2000 $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

# The reset pins reach only the synchronisers' first stages, which the
# bound below covers, so they keep func's budget of half a cycle of their
# clock, counted from the clock edge, as in func.
set_input_delay -clock core_clk -max 455 [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
set_input_delay -clock fab_clk -max 625 [get_ports fab_rst_n]
set_input_delay -clock fab_clk -min 0 [get_ports fab_rst_n]

# crossings between core_clk and fab_clk
# In shift every flop takes its scan input, and no chain passes between the
# two clocks, so a value that crosses between them through a D pin is never
# taken. Each crossing keeps the bound that it has in func, with no hold
# check: the tester's in-phase clocks would otherwise time, at the closest
# edges, paths that carry data only in func.

# a synchroniser's first stage takes a bit of the other clock or a reset pin
set first_stages [get_pins -of_objects [get_cells -hierarchical *first_stage*] -filter "direction == input && name == D"]
set_max_delay 909 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# crossing FIFO words are read once the Gray pointer has crossed
set grant_words [get_cells u_grant_cdc/u_fifo/g_entry*word*]
set_max_delay 909 -ignore_clock_latency -from $grant_words -to [get_clocks core_clk]
set_false_path -hold -from $grant_words -to [get_clocks core_clk]
set request_words [get_cells u_req_cdc/u_fifo/g_entry*word*]
set_max_delay 909 -ignore_clock_latency -from $request_words -to [get_clocks fab_clk]
set_false_path -hold -from $request_words -to [get_clocks fab_clk]

# register access address and data are held until the acknowledge has crossed
set access_held [get_cells {u_hub_ahb/access_word* u_hub_ahb/access_write* u_hub_ahb/access_wdata*}]
set_max_delay 909 -ignore_clock_latency -from $access_held -to [get_clocks core_clk]
set_false_path -hold -from $access_held -to [get_clocks core_clk]
set access_read [get_cells u_hub_regs/u_rdata/value*]
set_max_delay 909 -ignore_clock_latency -from $access_read -to [get_clocks fab_clk]
set_false_path -hold -from $access_read -to [get_clocks fab_clk]
