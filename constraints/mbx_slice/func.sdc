# Slice constraints, functional mode

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

# Derate cells and nets for OCV, and the bank macros, which have only a
# typical view, by 10%
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads at the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The top launches and captures every slice port in a register. A budget is
# that register's clock to output at SS (80 ps, DFFHQNx1) or setup (15 ps)
# plus a repeated M7 route at 70 ps per 100 um (BUFx4 into 15 fF, 60 ps,
# and 9 ps of wire). Routes from the floorplan:
#   in_, rst_n, scan_, irq: transport stage, reset and scan registers, or
#     interrupt registers at the north pins, up to 415 um: 80 + 290 = 370 ps
#   pop_, dq_, cr_, cfg_, ov_: lane registers at the east pins for slice 2,
#     or the hub for slice 3, up to 300 um: 80 + 210 = 290 ps
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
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
