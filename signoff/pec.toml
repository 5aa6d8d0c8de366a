include = "signoff/pec.limits.toml"
design = "design.json"

# clk_core and clk_dfe come from one generator at 2:1, with rising edges aligned at the ports.
related_clocks = [["clk_core", "clk_dfe"]]

# A run can be pointed at a copy of the layout (-D layout=FOLDER -D synth=FOLDER), so that the flow may go
# on while sign-off reads a fixed database, and at views built from it (-D views=FOLDER).
[vars]
layout = "build/flow/results/asap7/pec/base"
synth = "build/synth"
views = "build/views"

[files]
synth = "$synth/pec.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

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

# HAND-OFF VIEWS

# The committed abstract, timing models and pin table must equal the ones that make views builds from the
# routed database (make views-commit copies them).
[[rebuilt]]
committed = "views/pec.lef"
built = "$views/pec.lef"

[[rebuilt]]
committed = "views/pec_pins.csv"
built = "$views/pec_pins.csv"

[[rebuilt]]
committed = "views/pec_func_SS.lib"
built = "$views/pec_func_SS.lib"

[[rebuilt]]
committed = "views/pec_func_TT.lib"
built = "$views/pec_func_TT.lib"

[[rebuilt]]
committed = "views/pec_func_FF.lib"
built = "$views/pec_func_FF.lib"

[[rebuilt]]
committed = "views/pec_shift_SS.lib"
built = "$views/pec_shift_SS.lib"

[[rebuilt]]
committed = "views/pec_shift_TT.lib"
built = "$views/pec_shift_TT.lib"

[[rebuilt]]
committed = "views/pec_shift_FF.lib"
built = "$views/pec_shift_FF.lib"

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

# Shift mode is not searched for crossings (it only shifts the chains), so it needs no entry. In shift the
# synchronizers are bypassed by test_mode and the tester drives both resets on scan_clk.

# EXTRA BENCH
# Runs that the design's bench has no room for: test mode and its reset bypass, scan_clk running in functional
# mode, a return to ON during DRAIN, and amplitudes whose low partial product carries.
[[extra_bench]]
top = "pec_extra_tb"
files = ["tests/pec_extra_tb.sv"]
inc = ["tb"]
timescale = "1ns/10fs"
plusargs = ["+test=test_mode", "+test=scan_clock", "+test=drain_return", "+test=amplitude_products"]

# COVERAGE

[[coverage.exclude]]
module = "pec_tx_control"
text = ["default: state <= OFF;"]
reason = "state has three codes and resets to OFF, so no input leads to the fourth code (2'd3)"
