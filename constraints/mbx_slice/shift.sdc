# Slice constraints, scan shift mode

# Shift clock on the core clock port
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]

# Derate cells and nets for OCV, and the bank macros, which have only a
# typical view, by 10%
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads at the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, as in the functional mode, since they follow the top's routes
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set long_inputs [get_ports {in_valid* in_data* rst_n scan_in*}]
set long_outputs [get_ports {in_ready* irq* scan_out*}]
set short_inputs [get_ports {pop_valid* pop_queue* cr_ready* ov_req_ready ov_rsp_valid ov_rsp_queue* ov_rsp_slot* ov_rsp_data* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set short_outputs [get_ports {pop_ready* dq_* cr_valid* cr_sender* cr_queue* ov_req_valid ov_req_drain ov_req_queue* ov_req_entry* ov_req_slot* ov_req_data* ov_rsp_ready cfg_rvalid cfg_rdata*}]

# Ingress, reset, scan and interrupts
set_input_delay {*}$outside -max 370 $long_inputs
set_input_delay {*}$outside -min 0 $long_inputs
set_output_delay {*}$outside -max 370 $long_outputs
set_output_delay {*}$outside -min 0 $long_outputs

# Lanes, credits, registers and overflow
set_input_delay {*}$outside -max 290 $short_inputs
set_input_delay {*}$outside -min 0 $short_inputs
set_output_delay {*}$outside -max 290 $short_outputs
set_output_delay {*}$outside -min 0 $short_outputs
