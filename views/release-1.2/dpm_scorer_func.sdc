# dpm_scorer constraints, functional mode, scan_en and test_mode low
# Written by make views (tools/views.mk, flow/views.tcl) from the layout of 1810891.
current_design dpm_scorer
create_clock -name core_clk -period 909.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 25.0000 core_clk
set_clock_uncertainty -hold 8.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_clock -name fabric_clk -period 2500.0000 [get_ports {fabric_clk}]
set_clock_uncertainty -setup 75.0000 fabric_clk
set_clock_uncertainty -hold 8.0000 fabric_clk
set_propagated_clock [get_clocks {fabric_clk}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[0]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[0]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[10]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[10]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[11]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[11]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[12]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[12]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[13]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[13]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[14]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[14]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[15]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[15]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[1]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[1]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[2]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[2]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[3]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[3]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[4]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[4]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[5]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[5]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[6]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[6]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[7]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[7]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[8]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[8]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[9]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[9]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hburst[0]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hburst[0]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hburst[1]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hburst[1]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hburst[2]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hburst[2]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hprot[0]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hprot[0]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hprot[1]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hprot[1]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hprot[2]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hprot[2]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hprot[3]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hprot[3]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hready}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hready}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hsel}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hsel}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hsize[0]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hsize[0]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hsize[1]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hsize[1]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hsize[2]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hsize[2]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_htrans[0]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_htrans[0]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_htrans[1]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_htrans[1]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[0]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[10]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[11]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[12]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[13]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[14]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[15]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[16]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[17]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[18]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[19]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[1]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[20]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[21]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[22]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[23]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[24]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[25]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[26]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[27]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[28]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[29]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[2]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[30]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[31]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[3]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[4]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[5]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[6]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[7]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[8]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[9]}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwrite}]
set_input_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hwrite}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tready}]
set_input_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tready}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[0]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[10]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[11]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[12]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[13]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[14]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[15]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[16]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[17]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[18]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[19]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[1]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[20]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[21]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[22]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[23]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[24]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[25]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[26]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[27]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[28]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[29]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[2]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[30]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[31]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[32]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[32]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[33]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[33]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[34]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[34]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[35]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[35]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[36]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[36]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[37]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[37]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[38]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[38]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[39]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[39]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[3]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[40]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[40]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[41]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[41]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[42]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[42]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[43]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[43]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[44]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[44]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[45]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[45]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[46]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[46]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[47]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[47]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[48]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[48]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[49]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[49]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[4]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[50]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[50]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[51]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[51]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[52]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[52]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[53]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[53]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[54]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[54]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[55]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[55]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[56]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[56]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[57]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[57]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[58]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[58]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[59]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[59]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[5]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[60]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[60]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[61]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[61]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[62]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[62]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[63]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[63]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[6]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[7]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[8]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[9]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tlast}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tlast}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tuser}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tuser}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tvalid}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tvalid}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[0]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[10]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[11]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[12]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[13]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[14]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[15]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[16]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[17]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[18]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[19]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[1]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[20]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[21]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[22]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[23]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[24]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[25]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[26]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[27]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[28]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[29]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[2]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[30]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[31]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[32]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[32]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[33]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[33]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[34]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[34]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[35]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[35]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[36]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[36]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[37]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[37]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[38]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[38]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[39]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[39]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[3]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[40]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[40]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[41]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[41]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[42]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[42]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[43]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[43]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[44]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[44]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[45]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[45]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[46]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[46]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[47]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[47]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[48]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[48]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[49]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[49]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[4]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[50]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[50]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[51]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[51]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[52]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[52]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[53]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[53]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[54]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[54]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[55]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[55]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[56]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[56]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[57]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[57]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[58]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[58]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[59]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[59]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[5]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[60]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[60]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[61]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[61]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[62]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[62]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[63]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[63]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[6]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[7]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[8]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[9]}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tlast}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tlast}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tuser}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tuser}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tvalid}]
set_input_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tvalid}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[0]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[10]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[11]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[12]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[13]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[14]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[15]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[16]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[17]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[18]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[19]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[1]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[20]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[21]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[22]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[23]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[24]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[25]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[26]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[27]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[28]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[29]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[2]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[30]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[31]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[3]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[4]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[5]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[6]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[7]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[8]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[9]}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hreadyout}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hreadyout}]
set_output_delay 0.0000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hresp}]
set_output_delay 1250.0000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {u_config_registers.g_part[2].cost[6]$_DFFE_PP_/CLK}] [get_ports {ahb_hresp}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[0]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[10]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[11]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[12]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[13]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[14]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[15]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[16]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[17]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[18]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[19]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[1]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[20]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[21]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[22]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[23]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[24]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[25]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[26]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[27]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[28]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[29]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[2]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[30]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[31]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[32]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[32]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[33]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[33]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[34]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[34]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[35]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[35]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[36]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[36]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[37]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[37]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[38]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[38]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[39]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[39]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[3]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[40]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[40]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[41]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[41]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[42]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[42]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[43]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[43]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[44]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[44]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[45]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[45]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[46]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[46]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[47]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[47]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[48]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[48]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[49]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[49]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[4]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[50]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[50]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[51]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[51]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[52]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[52]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[53]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[53]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[54]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[54]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[55]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[55]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[56]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[56]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[57]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[57]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[58]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[58]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[59]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[59]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[5]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[60]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[60]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[61]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[61]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[62]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[62]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[63]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[63]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[6]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[7]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[8]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[9]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tlast}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tlast}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tvalid}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {detect_tvalid}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tready}]
set_output_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {part_tready}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tready}]
set_output_delay 320.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_combiner.u_store.g_slot[4].g_u[12].word[35]$_DFF_P_/CLK}] [get_ports {root_tready}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -to [list [get_pins {u_config_sync.u_accepted_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_config_sync.u_acknowledge_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_filter_load_sync.u_accepted_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_filter_load_sync.u_acknowledge_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_aborted$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[0]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[10]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[11]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[12]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[13]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[14]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[15]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[1]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[2]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[3]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[4]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[5]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[6]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[7]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[8]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[9]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[0]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[10]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[11]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[12]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[13]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[14]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[15]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[16]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[17]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[18]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[19]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[1]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[20]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[21]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[22]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[23]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[2]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[3]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[4]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[5]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[6]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[7]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[8]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[9]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_part_error$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_root_error$_DFF_P_/D}]\
           [get_pins {u_status_sync.u_busy_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_status_sync.u_core_reset_level_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_status_sync.u_toggle_sync.first_stage$_DFF_P_/D}]] 909.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {fabric_clk}]\
    -to [list [get_pins {u_config_sync.cfg_anchor_x[0]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[10]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[11]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[12]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[13]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[14]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[15]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[16]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[17]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[18]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[19]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[1]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[20]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[21]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[22]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[23]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[24]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[25]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[26]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[27]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[28]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[29]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[2]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[30]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[31]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[32]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[33]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[34]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[35]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[3]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[4]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[5]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[6]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[7]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[8]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[9]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[0]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[10]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[11]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[12]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[13]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[14]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[15]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[16]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[17]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[18]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[19]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[1]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[20]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[21]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[22]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[23]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[24]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[25]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[26]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[2]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[3]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[4]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[5]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[6]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[7]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[8]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[9]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[0]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[10]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[11]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[12]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[13]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[14]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[15]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[1]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[2]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[3]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[4]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[5]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[6]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[7]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[8]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[9]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[0]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[10]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[11]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[12]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[13]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[14]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[15]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[1]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[2]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[3]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[4]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[5]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[6]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[7]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[8]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[9]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[0]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[100]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[101]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[102]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[103]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[104]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[105]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[106]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[107]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[108]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[109]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[10]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[110]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[111]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[112]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[113]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[114]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[115]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[116]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[117]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[118]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[119]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[11]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[120]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[121]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[122]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[123]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[124]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[125]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[126]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[127]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[128]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[129]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[12]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[130]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[131]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[132]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[133]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[134]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[135]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[136]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[137]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[138]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[139]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[13]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[140]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[141]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[142]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[143]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[144]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[145]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[146]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[147]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[148]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[149]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[14]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[150]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[151]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[152]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[153]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[154]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[155]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[156]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[157]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[158]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[159]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[15]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[160]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[161]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[162]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[163]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[164]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[165]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[166]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[167]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[168]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[169]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[16]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[170]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[171]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[172]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[173]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[174]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[175]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[176]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[177]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[178]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[179]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[17]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[180]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[181]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[182]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[183]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[184]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[185]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[186]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[187]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[188]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[189]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[18]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[190]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[191]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[192]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[193]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[194]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[195]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[196]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[197]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[198]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[199]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[19]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[1]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[200]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[201]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[202]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[203]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[204]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[205]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[206]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[207]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[208]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[209]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[20]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[210]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[211]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[212]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[213]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[214]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[215]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[216]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[217]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[218]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[219]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[21]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[220]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[221]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[222]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[223]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[224]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[225]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[226]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[227]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[228]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[229]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[22]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[230]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[231]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[232]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[233]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[234]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[235]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[236]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[237]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[238]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[239]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[23]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[240]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[241]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[242]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[243]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[244]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[245]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[246]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[247]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[248]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[249]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[24]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[250]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[251]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[252]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[253]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[254]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[255]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[256]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[257]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[258]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[259]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[25]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[260]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[261]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[262]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[263]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[264]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[265]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[266]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[267]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[268]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[269]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[26]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[270]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[271]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[272]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[273]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[274]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[275]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[276]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[277]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[278]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[279]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[27]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[280]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[281]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[282]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[283]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[284]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[285]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[286]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[287]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[28]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[29]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[2]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[30]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[31]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[32]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[33]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[34]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[35]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[36]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[37]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[38]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[39]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[3]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[40]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[41]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[42]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[43]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[44]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[45]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[46]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[47]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[48]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[49]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[4]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[50]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[51]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[52]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[53]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[54]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[55]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[56]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[57]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[58]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[59]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[5]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[60]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[61]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[62]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[63]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[64]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[65]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[66]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[67]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[68]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[69]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[6]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[70]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[71]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[72]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[73]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[74]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[75]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[76]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[77]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[78]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[79]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[7]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[80]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[81]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[82]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[83]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[84]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[85]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[86]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[87]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[88]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[89]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[8]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[90]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[91]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[92]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[93]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[94]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[95]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[96]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[97]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[98]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[99]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[9]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_height[0]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_height[1]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_height[2]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_height[3]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_height[4]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_height[5]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_height[6]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_height[7]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_level[0]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_level[1]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_level[2]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_level[3]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask0[0]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask0[1]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask0[2]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask0[3]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask0[4]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask0[5]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask0[6]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask0[7]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask0[8]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask1[0]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask1[1]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask1[2]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask1[3]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask1[4]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask1[5]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask1[6]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask1[7]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask1[8]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_shift[0]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_shift[1]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_shift[2]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_shift[3]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[0]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[10]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[11]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[12]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[13]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[14]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[15]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[1]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[2]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[3]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[4]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[5]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[6]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[7]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[8]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[9]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_width[0]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_width[1]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_width[2]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_width[3]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_width[4]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_width[5]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_width[6]$_DFF_P_/D}]\
           [get_pins {u_config_sync.size_valid$_DFFE_PP_/D}]\
           [get_pins {u_config_sync.u_request_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_filter_load_sync.u_request_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[0][0]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[0][1]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[0][2]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[0][3]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[0][4]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[0][5]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[0][6]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[0][7]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[1][0]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[1][1]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[1][2]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[1][3]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[1][4]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[1][5]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[1][6]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[1][7]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.chip_enable[0]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.chip_enable[1]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[0]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[100]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[101]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[102]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[103]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[104]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[105]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[106]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[107]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[108]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[109]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[10]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[110]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[111]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[112]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[113]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[114]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[115]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[116]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[117]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[118]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[119]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[11]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[120]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[121]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[122]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[123]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[124]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[125]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[126]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[127]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[128]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[129]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[12]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[130]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[131]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[132]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[133]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[134]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[135]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[136]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[137]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[138]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[139]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[13]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[140]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[141]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[142]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[143]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[144]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[145]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[146]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[147]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[148]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[149]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[14]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[150]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[151]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[152]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[153]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[154]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[155]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[156]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[157]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[158]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[159]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[15]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[160]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[161]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[162]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[163]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[164]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[165]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[166]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[167]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[168]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[169]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[16]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[170]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[171]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[172]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[173]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[174]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[175]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[176]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[177]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[178]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[179]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[17]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[180]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[181]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[182]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[183]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[184]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[185]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[186]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[187]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[188]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[189]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[18]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[190]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[191]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[192]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[193]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[194]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[195]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[196]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[197]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[198]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[199]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[19]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[1]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[200]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[201]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[202]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[203]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[204]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[205]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[206]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[207]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[208]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[209]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[20]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[210]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[211]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[212]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[213]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[214]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[215]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[216]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[217]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[218]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[219]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[21]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[220]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[221]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[222]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[223]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[224]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[225]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[226]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[227]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[228]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[229]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[22]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[230]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[231]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[232]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[233]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[234]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[235]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[236]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[237]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[238]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[239]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[23]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[240]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[241]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[242]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[243]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[244]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[245]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[246]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[247]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[248]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[249]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[24]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[250]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[251]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[252]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[253]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[254]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[255]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[25]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[26]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[27]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[28]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[29]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[2]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[30]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[31]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[32]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[33]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[34]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[35]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[36]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[37]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[38]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[39]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[3]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[40]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[41]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[42]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[43]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[44]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[45]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[46]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[47]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[48]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[49]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[4]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[50]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[51]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[52]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[53]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[54]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[55]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[56]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[57]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[58]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[59]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[5]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[60]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[61]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[62]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[63]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[64]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[65]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[66]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[67]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[68]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[69]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[6]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[70]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[71]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[72]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[73]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[74]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[75]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[76]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[77]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[78]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[79]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[7]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[80]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[81]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[82]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[83]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[84]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[85]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[86]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[87]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[88]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[89]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[8]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[90]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[91]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[92]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[93]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[94]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[95]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[96]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[97]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[98]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[99]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[9]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_enable[0]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_enable[1]$_DFF_P_/D}]\
           [get_pins {u_status_sync.u_copied_sync.first_stage$_DFF_P_/D}]] 909.0000
set_max_delay -ignore_clock_latency\
    -from [get_cells {scan_lockup_0}]\
    -to [get_clocks {core_clk}] 909.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {core_rst_n}]\
           [get_ports {fabric_rst_n}]]\
    -to [list [get_pins {u_core_reset_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_core_reset_sync.second_stage$_DFF_P_/D}]\
           [get_pins {u_fabric_reset_core_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_fabric_reset_core_sync.second_stage$_DFF_P_/D}]\
           [get_pins {u_fabric_reset_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_fabric_reset_sync.second_stage$_DFF_P_/D}]] 909.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {scan_in[0]}]\
           [get_ports {scan_in[10]}]\
           [get_ports {scan_in[11]}]\
           [get_ports {scan_in[12]}]\
           [get_ports {scan_in[13]}]\
           [get_ports {scan_in[14]}]\
           [get_ports {scan_in[15]}]\
           [get_ports {scan_in[1]}]\
           [get_ports {scan_in[2]}]\
           [get_ports {scan_in[3]}]\
           [get_ports {scan_in[4]}]\
           [get_ports {scan_in[5]}]\
           [get_ports {scan_in[6]}]\
           [get_ports {scan_in[7]}]\
           [get_ports {scan_in[8]}]\
           [get_ports {scan_in[9]}]] 909.0000
set_max_delay -ignore_clock_latency\
    -to [list [get_ports {scan_out[0]}]\
           [get_ports {scan_out[10]}]\
           [get_ports {scan_out[11]}]\
           [get_ports {scan_out[12]}]\
           [get_ports {scan_out[13]}]\
           [get_ports {scan_out[14]}]\
           [get_ports {scan_out[15]}]\
           [get_ports {scan_out[1]}]\
           [get_ports {scan_out[2]}]\
           [get_ports {scan_out[3]}]\
           [get_ports {scan_out[4]}]\
           [get_ports {scan_out[5]}]\
           [get_ports {scan_out[6]}]\
           [get_ports {scan_out[7]}]\
           [get_ports {scan_out[8]}]\
           [get_ports {scan_out[9]}]] 909.0000
set_false_path -hold\
    -from [get_clocks {core_clk}]\
    -to [list [get_pins {u_config_sync.u_accepted_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_config_sync.u_acknowledge_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_filter_load_sync.u_accepted_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_filter_load_sync.u_acknowledge_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_aborted$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[0]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[10]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[11]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[12]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[13]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[14]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[15]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[1]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[2]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[3]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[4]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[5]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[6]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[7]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[8]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_count[9]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[0]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[10]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[11]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[12]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[13]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[14]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[15]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[16]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[17]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[18]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[19]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[1]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[20]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[21]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[22]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[23]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[2]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[3]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[4]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[5]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[6]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[7]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[8]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_last_stalls[9]$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_part_error$_DFF_P_/D}]\
           [get_pins {u_status_sync.status_root_error$_DFF_P_/D}]\
           [get_pins {u_status_sync.u_busy_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_status_sync.u_core_reset_level_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_status_sync.u_toggle_sync.first_stage$_DFF_P_/D}]]
set_false_path -hold\
    -from [get_clocks {fabric_clk}]\
    -to [list [get_pins {u_config_sync.cfg_anchor_x[0]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[10]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[11]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[12]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[13]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[14]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[15]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[16]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[17]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[18]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[19]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[1]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[20]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[21]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[22]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[23]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[24]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[25]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[26]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[27]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[28]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[29]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[2]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[30]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[31]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[32]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[33]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[34]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[35]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[3]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[4]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[5]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[6]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[7]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[8]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_x[9]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[0]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[10]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[11]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[12]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[13]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[14]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[15]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[16]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[17]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[18]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[19]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[1]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[20]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[21]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[22]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[23]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[24]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[25]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[26]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[2]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[3]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[4]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[5]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[6]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[7]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[8]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_anchor_y[9]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[0]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[10]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[11]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[12]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[13]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[14]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[15]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[1]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[2]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[3]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[4]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[5]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[6]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[7]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[8]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias0[9]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[0]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[10]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[11]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[12]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[13]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[14]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[15]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[1]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[2]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[3]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[4]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[5]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[6]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[7]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[8]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_bias1[9]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[0]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[100]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[101]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[102]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[103]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[104]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[105]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[106]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[107]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[108]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[109]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[10]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[110]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[111]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[112]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[113]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[114]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[115]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[116]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[117]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[118]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[119]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[11]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[120]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[121]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[122]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[123]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[124]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[125]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[126]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[127]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[128]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[129]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[12]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[130]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[131]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[132]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[133]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[134]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[135]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[136]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[137]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[138]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[139]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[13]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[140]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[141]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[142]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[143]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[144]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[145]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[146]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[147]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[148]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[149]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[14]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[150]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[151]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[152]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[153]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[154]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[155]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[156]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[157]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[158]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[159]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[15]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[160]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[161]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[162]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[163]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[164]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[165]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[166]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[167]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[168]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[169]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[16]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[170]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[171]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[172]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[173]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[174]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[175]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[176]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[177]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[178]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[179]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[17]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[180]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[181]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[182]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[183]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[184]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[185]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[186]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[187]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[188]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[189]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[18]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[190]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[191]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[192]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[193]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[194]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[195]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[196]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[197]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[198]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[199]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[19]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[1]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[200]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[201]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[202]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[203]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[204]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[205]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[206]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[207]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[208]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[209]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[20]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[210]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[211]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[212]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[213]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[214]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[215]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[216]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[217]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[218]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[219]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[21]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[220]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[221]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[222]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[223]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[224]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[225]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[226]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[227]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[228]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[229]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[22]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[230]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[231]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[232]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[233]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[234]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[235]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[236]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[237]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[238]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[239]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[23]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[240]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[241]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[242]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[243]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[244]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[245]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[246]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[247]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[248]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[249]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[24]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[250]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[251]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[252]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[253]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[254]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[255]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[256]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[257]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[258]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[259]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[25]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[260]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[261]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[262]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[263]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[264]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[265]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[266]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[267]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[268]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[269]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[26]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[270]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[271]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[272]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[273]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[274]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[275]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[276]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[277]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[278]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[279]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[27]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[280]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[281]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[282]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[283]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[284]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[285]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[286]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[287]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[28]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[29]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[2]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[30]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[31]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[32]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[33]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[34]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[35]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[36]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[37]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[38]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[39]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[3]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[40]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[41]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[42]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[43]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[44]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[45]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[46]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[47]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[48]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[49]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[4]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[50]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[51]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[52]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[53]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[54]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[55]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[56]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[57]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[58]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[59]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[5]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[60]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[61]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[62]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[63]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[64]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[65]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[66]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[67]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[68]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[69]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[6]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[70]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[71]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[72]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[73]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[74]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[75]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[76]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[77]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[78]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[79]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[7]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[80]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[81]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[82]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[83]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[84]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[85]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[86]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[87]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[88]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[89]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[8]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[90]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[91]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[92]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[93]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[94]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[95]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[96]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[97]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[98]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[99]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_cost[9]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_height[0]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_height[1]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_height[2]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_height[3]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_height[4]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_height[5]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_height[6]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_height[7]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_level[0]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_level[1]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_level[2]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_level[3]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask0[0]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask0[1]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask0[2]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask0[3]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask0[4]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask0[5]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask0[6]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask0[7]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask0[8]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask1[0]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask1[1]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask1[2]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask1[3]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask1[4]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask1[5]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask1[6]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask1[7]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_mask1[8]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_shift[0]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_shift[1]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_shift[2]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_shift[3]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[0]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[10]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[11]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[12]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[13]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[14]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[15]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[1]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[2]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[3]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[4]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[5]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[6]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[7]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[8]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_threshold[9]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_width[0]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_width[1]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_width[2]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_width[3]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_width[4]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_width[5]$_DFF_P_/D}]\
           [get_pins {u_config_sync.cfg_width[6]$_DFF_P_/D}]\
           [get_pins {u_config_sync.size_valid$_DFFE_PP_/D}]\
           [get_pins {u_config_sync.u_request_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_filter_load_sync.u_request_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[0][0]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[0][1]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[0][2]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[0][3]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[0][4]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[0][5]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[0][6]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[0][7]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[1][0]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[1][1]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[1][2]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[1][3]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[1][4]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[1][5]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[1][6]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.address[1][7]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.chip_enable[0]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.chip_enable[1]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[0]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[100]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[101]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[102]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[103]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[104]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[105]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[106]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[107]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[108]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[109]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[10]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[110]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[111]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[112]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[113]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[114]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[115]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[116]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[117]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[118]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[119]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[11]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[120]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[121]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[122]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[123]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[124]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[125]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[126]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[127]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[128]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[129]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[12]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[130]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[131]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[132]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[133]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[134]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[135]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[136]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[137]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[138]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[139]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[13]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[140]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[141]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[142]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[143]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[144]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[145]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[146]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[147]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[148]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[149]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[14]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[150]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[151]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[152]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[153]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[154]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[155]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[156]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[157]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[158]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[159]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[15]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[160]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[161]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[162]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[163]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[164]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[165]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[166]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[167]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[168]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[169]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[16]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[170]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[171]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[172]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[173]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[174]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[175]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[176]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[177]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[178]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[179]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[17]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[180]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[181]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[182]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[183]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[184]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[185]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[186]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[187]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[188]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[189]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[18]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[190]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[191]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[192]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[193]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[194]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[195]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[196]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[197]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[198]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[199]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[19]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[1]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[200]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[201]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[202]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[203]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[204]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[205]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[206]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[207]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[208]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[209]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[20]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[210]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[211]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[212]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[213]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[214]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[215]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[216]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[217]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[218]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[219]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[21]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[220]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[221]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[222]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[223]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[224]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[225]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[226]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[227]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[228]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[229]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[22]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[230]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[231]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[232]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[233]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[234]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[235]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[236]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[237]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[238]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[239]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[23]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[240]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[241]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[242]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[243]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[244]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[245]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[246]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[247]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[248]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[249]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[24]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[250]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[251]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[252]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[253]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[254]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[255]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[25]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[26]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[27]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[28]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[29]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[2]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[30]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[31]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[32]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[33]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[34]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[35]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[36]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[37]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[38]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[39]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[3]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[40]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[41]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[42]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[43]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[44]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[45]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[46]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[47]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[48]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[49]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[4]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[50]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[51]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[52]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[53]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[54]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[55]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[56]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[57]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[58]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[59]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[5]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[60]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[61]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[62]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[63]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[64]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[65]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[66]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[67]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[68]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[69]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[6]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[70]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[71]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[72]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[73]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[74]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[75]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[76]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[77]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[78]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[79]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[7]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[80]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[81]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[82]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[83]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[84]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[85]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[86]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[87]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[88]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[89]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[8]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[90]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[91]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[92]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[93]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[94]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[95]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[96]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[97]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[98]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[99]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_data[9]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_enable[0]$_DFF_P_/D}]\
           [get_pins {u_filter_memory.write_enable[1]$_DFF_P_/D}]\
           [get_pins {u_status_sync.u_copied_sync.first_stage$_DFF_P_/D}]]
set_false_path -hold\
    -from [get_cells {scan_lockup_0}]\
    -to [get_clocks {core_clk}]
set_false_path -hold\
    -from [list [get_ports {core_rst_n}]\
           [get_ports {fabric_rst_n}]]\
    -to [list [get_pins {u_core_reset_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_core_reset_sync.second_stage$_DFF_P_/D}]\
           [get_pins {u_fabric_reset_core_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_fabric_reset_core_sync.second_stage$_DFF_P_/D}]\
           [get_pins {u_fabric_reset_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_fabric_reset_sync.second_stage$_DFF_P_/D}]]
set_false_path -hold\
    -from [list [get_ports {scan_in[0]}]\
           [get_ports {scan_in[10]}]\
           [get_ports {scan_in[11]}]\
           [get_ports {scan_in[12]}]\
           [get_ports {scan_in[13]}]\
           [get_ports {scan_in[14]}]\
           [get_ports {scan_in[15]}]\
           [get_ports {scan_in[1]}]\
           [get_ports {scan_in[2]}]\
           [get_ports {scan_in[3]}]\
           [get_ports {scan_in[4]}]\
           [get_ports {scan_in[5]}]\
           [get_ports {scan_in[6]}]\
           [get_ports {scan_in[7]}]\
           [get_ports {scan_in[8]}]\
           [get_ports {scan_in[9]}]]
set_false_path -hold\
    -to [list [get_ports {scan_out[0]}]\
           [get_ports {scan_out[10]}]\
           [get_ports {scan_out[11]}]\
           [get_ports {scan_out[12]}]\
           [get_ports {scan_out[13]}]\
           [get_ports {scan_out[14]}]\
           [get_ports {scan_out[15]}]\
           [get_ports {scan_out[1]}]\
           [get_ports {scan_out[2]}]\
           [get_ports {scan_out[3]}]\
           [get_ports {scan_out[4]}]\
           [get_ports {scan_out[5]}]\
           [get_ports {scan_out[6]}]\
           [get_ports {scan_out[7]}]\
           [get_ports {scan_out[8]}]\
           [get_ports {scan_out[9]}]]
set_load -pin_load 6.0000 [get_ports {ahb_hreadyout}]
set_load -pin_load 6.0000 [get_ports {ahb_hresp}]
set_load -pin_load 10.0000 [get_ports {detect_tlast}]
set_load -pin_load 10.0000 [get_ports {detect_tvalid}]
set_load -pin_load 4.0000 [get_ports {part_tready}]
set_load -pin_load 4.0000 [get_ports {root_tready}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[31]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[30]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[29]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[28]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[27]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[26]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[25]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[24]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[23]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[22]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[21]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[20]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[19]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[18]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[17]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[16]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[15]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[14]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[13]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[12]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[11]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[10]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[9]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[8]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[7]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[6]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[5]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[4]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[3]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[2]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[1]}]
set_load -pin_load 6.0000 [get_ports {ahb_hrdata[0]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[63]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[62]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[61]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[60]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[59]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[58]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[57]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[56]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[55]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[54]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[53]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[52]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[51]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[50]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[49]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[48]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[47]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[46]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[45]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[44]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[43]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[42]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[41]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[40]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[39]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[38]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[37]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[36]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[35]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[34]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[33]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[32]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[31]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[30]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[29]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[28]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[27]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[26]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[25]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[24]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[23]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[22]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[21]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[20]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[19]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[18]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[17]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[16]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[15]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[14]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[13]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[12]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[11]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[10]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[9]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[8]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[7]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[6]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[5]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[4]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[3]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[2]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[1]}]
set_load -pin_load 10.0000 [get_ports {detect_tdata[0]}]
set_load -pin_load 4.0000 [get_ports {scan_out[15]}]
set_load -pin_load 4.0000 [get_ports {scan_out[14]}]
set_load -pin_load 4.0000 [get_ports {scan_out[13]}]
set_load -pin_load 4.0000 [get_ports {scan_out[12]}]
set_load -pin_load 4.0000 [get_ports {scan_out[11]}]
set_load -pin_load 4.0000 [get_ports {scan_out[10]}]
set_load -pin_load 4.0000 [get_ports {scan_out[9]}]
set_load -pin_load 4.0000 [get_ports {scan_out[8]}]
set_load -pin_load 4.0000 [get_ports {scan_out[7]}]
set_load -pin_load 4.0000 [get_ports {scan_out[6]}]
set_load -pin_load 4.0000 [get_ports {scan_out[5]}]
set_load -pin_load 4.0000 [get_ports {scan_out[4]}]
set_load -pin_load 4.0000 [get_ports {scan_out[3]}]
set_load -pin_load 4.0000 [get_ports {scan_out[2]}]
set_load -pin_load 4.0000 [get_ports {scan_out[1]}]
set_load -pin_load 4.0000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hsel}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwrite}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {detect_tready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fabric_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fabric_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tlast}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tuser}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tvalid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tlast}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tuser}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tvalid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hburst[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hburst[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hburst[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hprot[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hprot[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hprot[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hprot[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hsize[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hsize[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hsize[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_htrans[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_htrans[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {part_tdata[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {root_tdata[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
