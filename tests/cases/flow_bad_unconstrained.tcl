# Lane output without a delay

# Remove the output delay of one dequeue bit
unset_output_delay -clock clk [get_ports {dq_data[7]}]
check_constrained
