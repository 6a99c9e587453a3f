# Mamore-SOVA late change sign-off configuration
include = "signoff/sova.limits.toml"
design = "eco/design.json"
patience = 4

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sova_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sova_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains are stitched after synthesis"
