# Slice settings with lanes on the south edge

source flow/mbx_slice/setup.tcl
set pin_sides [lreplace $pin_sides 0 3 pop_* south dq_* south]
