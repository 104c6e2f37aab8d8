# Constraint on a misspelt port

# Budget a pop port that does not exist
set_input_delay -clock clk -max 290 [get_ports {pop_vaild*}]
