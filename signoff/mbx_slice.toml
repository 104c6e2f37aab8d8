include = "signoff/mbx_slice.limits.toml"
design = "designs/mbx_slice.json"
patience = 2

[files]
synth = "build/mbx_slice/1_synth.v"
odb = "build/mbx_slice/6_final.odb"
gds = "build/mbx_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mbx_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbx_slice/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
