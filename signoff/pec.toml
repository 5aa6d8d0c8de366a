include = "signoff/pec.limits.toml"
design = "design.json"

# clk_core and clk_dfe come from one generator at 2:1, with rising edges aligned at the ports.
related_clocks = [["clk_core", "clk_dfe"]]

[files]
synth = "build/synth/pec.v"
def = "build/flow/results/asap7/pec/base/6_final.def"
gds = "build/flow/results/asap7/pec/base/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pec_shift.sdc"]

[power]
workload = "test=workload"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# RESETS

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_dfe_n"]
modes = ["func"]
reason = "asynchronous reset ports, each synchronized by two flops in its own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_dfe_n"]
modes = ["shift"]
reason = "test_mode takes the resets past their synchronizers, and the tester drives them on scan_clk"
