# Mailbox top, functional mode

# Core clock
create_clock -name clk -period 943 [get_ports clk]

# AXI clock, rising with every other rising edge of clk at the pins
create_clock -name axi_clk -period 1886 -waveform {0 943} [get_ports axi_clk]

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The chip may place up to 20 ps between the clk and axi_clk pins, so add it to both checks between the clocks
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -setup 48
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold 28
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup 48
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold 28

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Select axi_clk at the test-mode clock mux and hold scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The timer keeps the deselected clk input of the AO22 mux live under case analysis, which would put both clocks on
# every AXI register. Disable that arc so that the AXI tree carries axi_clk alone.
set_disable_timing -from B1 -to Y [get_cells {u_axi_clock_mux.u_cell}]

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
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Ingress links
set ingress_in [get_ports {ig_valid[*] ig_data[*]}]
set_input_delay {*}$core -max 380 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 380 [get_ports {ig_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {ig_ready[*]}]

# Pop requests
set pop_in [get_ports {pop_valid[*] pop_queue[*]}]
set_input_delay {*}$core -max 420 $pop_in
set_input_delay {*}$core -min 0 $pop_in
set_output_delay {*}$core -max 420 [get_ports {pop_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {pop_ready[*]}]

# Dequeue lanes
set_output_delay {*}$core -max 380 [get_ports {dq_valid[*] dq_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {dq_valid[*] dq_data[*]}]

# Credit returns
set_output_delay {*}$core -max 420 [get_ports {cr_valid[*] cr_queue[*]}]
set_output_delay {*}$core -min 0 [get_ports {cr_valid[*] cr_queue[*]}]

# Interrupts
set_output_delay {*}$core -max 330 [get_ports {irq[*]}]
set_output_delay {*}$core -min 0 [get_ports {irq[*]}]

# AXI4-Lite slave
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 850 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 850 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# The scan ports are idle in this mode. Give them a nominal 100 ps so that their paths stay timed.
set_input_delay {*}$core -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Resets are asynchronous at the pins and enter through two-flop synchronizers.
# Bound the wire to the first stage to one period of its clock and leave out hold, which the synchronizer covers.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 943 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency 1886 -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
