include = "signoff/hobby_ll.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/hobby_ll/synth.v"
def = "build/hobby_ll/final.def"
gds = "build/hobby_ll/final.gds"

# Modes, main mode first
[[mode]]
name = "func_f"
sdc = ["constraints/func_f.sdc"]

[[mode]]
name = "func_r"
sdc = ["constraints/func_r.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch sits wherever a scan chain changes clock tree"
