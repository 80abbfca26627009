include = "signoff/ocl_lifter.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ocl_lifter/synth/netlist.v"
odb = "build/ocl_lifter/final/final.odb"
gds = "build/ocl_lifter/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ocl_lifter/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ocl_lifter/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

[[macro]]
name = "ocl_sampler"
lef = "build/ocl_sampler/views/ocl_sampler.lef"
gds = "build/ocl_sampler/final/final.gds"
lib = { slow = "build/ocl_sampler/views/ocl_sampler_ss.lib", typical = "build/ocl_sampler/views/ocl_sampler_tt.lib", fast = "build/ocl_sampler/views/ocl_sampler_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# Scan ports are timed in func too, and the functional ports in shift, so that
# no port of either mode is left without a bound.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "load_ready"
modes = ["shift"]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "load_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "acc_*"
modes = ["shift"]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
