# shift clocks
# both clocks come from the tester's one 100 MHz scan clock, so paths between them,
# the lockup latch at the domain change among them, are timed as ordinary paths
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# test controls
# the test controller holds scan_en and test_mode high and both resets inactive
set_case_analysis 1 [get_ports {scan_en test_mode}]
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]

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

# scan chains
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 2500 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# functional ports keep their budgets while shifting
set stream_in [get_ports {part_tdata[*] part_tvalid part_tlast part_tuser root_tdata[*] root_tvalid root_tlast root_tuser}]
set_input_delay {*}$core_edge -max 320 $stream_in
set_input_delay {*}$core_edge -min 0 $stream_in
set_output_delay {*}$core_edge -max 320 [get_ports {part_tready root_tready}]
set_output_delay {*}$core_edge -min 0 [get_ports {part_tready root_tready}]
set_input_delay {*}$core_edge -max 500 [get_ports detect_tready]
set_input_delay {*}$core_edge -min 0 [get_ports detect_tready]
set detect_out [get_ports {detect_tdata[*] detect_tvalid detect_tlast}]
set_output_delay {*}$core_edge -max 500 $detect_out
set_output_delay {*}$core_edge -min 0 $detect_out

set fabric_edge [at_mean_arrival fabric_clk]
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_edge -max 1250 $ahb_in
set_input_delay {*}$fabric_edge -min 0 $ahb_in
set_output_delay {*}$fabric_edge -max 1250 $ahb_out
set_output_delay {*}$fabric_edge -min 0 $ahb_out
