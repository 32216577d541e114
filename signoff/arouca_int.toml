# arouca_int: the top level with eight slice partitions
include = "signoff/arouca_int.limits.toml"
design = "design.json"

[files]
synth = "build/arouca_int/synth/arouca_int.v"
def = "build/arouca_int/6_final.def"
gds = "build/arouca_int/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "int_slice"
lef = "build/int_slice/abstract/int_slice.lef"
gds = "build/int_slice/6_final.gds"
lib = { slow = "build/int_slice/abstract/int_slice_SS.lib", fast = "build/int_slice/abstract/int_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/arouca_int.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/arouca_int.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chains are stitched after placement"
