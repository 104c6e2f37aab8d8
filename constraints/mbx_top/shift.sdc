# Mailbox top, scan shift mode

# Shift clock on the core clock port
create_clock -name scan_clk -period 10000 [get_ports clk]

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Put the AXI registers on the shift clock through the test-mode clock mux and enable scan
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The mux deselects axi_clk in this mode. Hold the port at 0 for analysis, so that it is neither a clock nor an
# input without a delay.
set_case_analysis 0 [get_ports axi_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical view, so it gets twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$shift -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$shift -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$shift -min 0 [get_ports {scan_out[*]}]

# Functional ports, held by the tester while the chains shift
set data_in [get_ports {ig_valid[*] ig_data[*] pop_valid[*] pop_queue[*] s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set data_out [get_ports {ig_ready[*] pop_ready[*] dq_valid[*] dq_data[*] cr_valid[*] cr_queue[*] irq[*] s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$shift -max 3000 $data_in
set_input_delay {*}$shift -min 0 $data_in
set_output_delay {*}$shift -max 3000 $data_out
set_output_delay {*}$shift -min 0 $data_out

# Resets are asynchronous at the pins and enter through two-flop synchronizers.
# Bound the wire to the first stage to one shift period and leave out hold, which the synchronizer covers.
set_input_delay -clock scan_clk 0 [get_ports {rst_n axi_rst_n}]
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
