# Slice settings with unrotated banks

source flow/mbx_slice/setup.tcl
set bank_orientations {north R0 south MX}
