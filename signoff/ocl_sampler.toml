include = "signoff/ocl_sampler.limits.toml"
design = "designs/ocl_sampler.json"

[files]
synth = "build/ocl_sampler/synth/netlist.v"
odb = "build/ocl_sampler/final/final.odb"
gds = "build/ocl_sampler/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ocl_sampler/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ocl_sampler/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
