include = "signoff/cce.limits.toml"
design = "designs/cce.json"

# Implementation
[files]
synth = "build/cce/synth.v"
odb = "build/cce/final.odb"
gds = "build/cce/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cce.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cce.sdc"]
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

# The routed pipe, by its abstract, its GDS and one timing view a corner
[[macro]]
name = "cce_pipe"
lef = "build/cce_pipe/cce_pipe.lef"
gds = "build/cce_pipe/final.gds"
lib = { slow = "build/cce_pipe/cce_pipe_SS.lib", typical = "build/cce_pipe/cce_pipe_TT.lib", fast = "build/cce_pipe/cce_pipe_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the power grid and stitched after global placement; the RTL ties scan_out low"

# Clock-domain crossings between clk and hclk, by the flat register instances
[[crossing]]
scheme = "synchroniser"
from = ["request_reg", "acknowledge_reg", "core_reset_n_reg"]
reason = "four-phase request and acknowledge, and the core reset state seen by the hclk side"

[[crossing]]
scheme = "qualified"
from = ["held_address*_reg", "held_write_reg", "held_write_data_reg"]
reason = "held with the request; the core captures it once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["read_data*_reg", "access_error_reg"]
reason = "held with the acknowledge; the hclk side reads them once the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and enters a two-flop synchronizer"
