include = "signoff/cce_pipe.limits.toml"
design = "designs/cce_pipe.json"

# Implementation
[files]
synth = "build/cce_pipe/synth.v"
odb = "build/cce_pipe/final.odb"
gds = "build/cce_pipe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cce_pipe.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cce_pipe.sdc"]
vars = { sdc_mode = "shift" }

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["rtl/macros/fakeram7_64x28.sv"]

# The chains are stitched after global placement; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the power grid and stitched after global placement"

# Port budgets of the pipe: every port is a flop on both sides, and the route at the top takes the rest
[[timing.port]]
name = "*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
