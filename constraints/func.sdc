# core clock
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# test controls
# the test controller holds scan_en and test_mode low in function
set_case_analysis 0 [get_ports {scan_en test_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {part_tready root_tready}]
set_load 10 [get_ports {detect_tdata[*] detect_tvalid detect_tlast}]
set_load 6 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_load 4 [get_ports {scan_out[*]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl

# feature streams
set core_edge [at_mean_arrival core_clk]
set stream_in [get_ports {part_tdata[*] part_tvalid part_tlast part_tuser root_tdata[*] root_tvalid root_tlast root_tuser}]
set_input_delay {*}$core_edge -max 320 $stream_in
set_input_delay {*}$core_edge -min 0 $stream_in
set_output_delay {*}$core_edge -max 320 [get_ports {part_tready root_tready}]
set_output_delay {*}$core_edge -min 0 [get_ports {part_tready root_tready}]

# detection stream
set_input_delay {*}$core_edge -max 500 [get_ports detect_tready]
set_input_delay {*}$core_edge -min 0 [get_ports detect_tready]
set detect_out [get_ports {detect_tdata[*] detect_tvalid detect_tlast}]
set_output_delay {*}$core_edge -max 500 $detect_out
set_output_delay {*}$core_edge -min 0 $detect_out

# ahb-lite slave
set fabric_edge [at_mean_arrival fabric_clk]
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_edge -max 1250 $ahb_in
set_input_delay {*}$fabric_edge -min 0 $ahb_in
set_output_delay {*}$fabric_edge -max 1250 $ahb_out
set_output_delay {*}$fabric_edge -min 0 $ahb_out

# receiving registers
# the first stages of the synchronizers, and the registers that the crossing table
# lists as taking held data
set fabric_to_core [get_pins {
  u_config_sync.u_request_sync.first_stage*/D
  u_filter_load_sync.u_request_sync.first_stage*/D
  u_status_sync.u_copied_sync.first_stage*/D
  u_config_sync.size_valid*/D
  u_config_sync.cfg_*/D
  u_filter_memory.write_data*/D
  u_filter_memory.address[*/D
  u_filter_memory.chip_enable*/D
  u_filter_memory.write_enable*/D
}]
set core_to_fabric [get_pins {
  u_config_sync.u_acknowledge_sync.first_stage*/D
  u_config_sync.u_accepted_sync.first_stage*/D
  u_filter_load_sync.u_acknowledge_sync.first_stage*/D
  u_filter_load_sync.u_accepted_sync.first_stage*/D
  u_status_sync.u_busy_sync.first_stage*/D
  u_status_sync.u_core_reset_level_sync.first_stage*/D
  u_status_sync.u_toggle_sync.first_stage*/D
  u_status_sync.status_last_count*/D
  u_status_sync.status_last_stalls*/D
  u_status_sync.status_aborted*/D
  u_status_sync.status_part_error*/D
  u_status_sync.status_root_error*/D
}]
set reset_stages [get_pins {
  u_core_reset_sync.*_stage*/D
  u_fabric_reset_sync.*_stage*/D
  u_fabric_reset_core_sync.*_stage*/D
}]

# clock crossings
# the clocks are asynchronous, and every crossing is a two-flop synchronizer or data
# that the handshake holds until the far side has copied it, two core cycles or more
# after the request is synchronized. one core period bounds the skew against the
# request with margin, and hold between the clocks has no meaning. the bounds end on
# the receiving registers alone, so that any other path between the clocks is timed
# as an ordinary path and shows as a violation.
set_max_delay 833 -ignore_clock_latency -from [get_clocks fabric_clk] -to $fabric_to_core
set_false_path -hold -from [get_clocks fabric_clk] -to $fabric_to_core
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_fabric
set_false_path -hold -from [get_clocks core_clk] -to $core_to_fabric

# scan lockup latches
# in function a chain's lockup latch still passes fabric data into the scan input of
# the core flop behind it, which scan_en leaves unused, so the hop is bounded like a
# crossing. the latches exist only once the chains are stitched, and the bound is left
# out before that because an empty -from would widen it to every path into the core.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups] > 0} {
  # the hop into the core, bounded like a crossing
  set_max_delay 833 -ignore_clock_latency -from $lockups -to [get_clocks core_clk]
  # no hold check between the clocks
  set_false_path -hold -from $lockups -to [get_clocks core_clk]
}

# resets
# the reset pins are asynchronous and feed the first flop of their
# reset_synchronizers while test_mode is low, so they are bounded like a crossing.
# fabric_rst_n has a second synchronizer on the core clock.
# the bound also ends on the second flop, which takes the pin in test mode, because
# the timer keeps that arc of the mux with test_mode at 0.
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}] -to $reset_stages
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}] -to $reset_stages

# scan ports
# scan_in and scan_out carry nothing in function and change only in test, so they
# are bounded like asynchronous pins
set_max_delay 833 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 833 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
