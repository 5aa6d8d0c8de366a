include = "signoff/pec_peak.limits.toml"
design = "build/eco/src/design_peak.json"

# Release 1.5, the peak grade: a new implementation of the 1.1 sources at 1474.56 MHz in the 1.0 outline. The
# design description is the patched copy's with the grade's clocks (peak/peak.mk), so the bench runs at 678.1 ps.
# The functional constraints set the grade's clocks and read the grades' common part (pec_grade_func.sdc).

related_clocks = [["clk_core", "clk_dfe"]]

[vars]
layout = "build/flow/results/asap7/pec/peak"
synth = "build/peak/synth"
views = "build/peak/views"
start = "build/flow/results/asap7/pec/base"

[files]
synth = "$synth/pec.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/eco/src/rtl/models/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pec_peak_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pec_shift.sdc"]

[power]
workload = "test=workload"

# 1.0 OUTLINE AND PINS
# The grade is placed and routed anew, so only the outline and the pins are held to the 1.0 database, which lets
# the SoC swap the grades.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the peak grade keeps the 1.0 outline, pins and pin order, so that its abstract equals the 1.0 one"

# HAND-OFF VIEWS
# The abstract and pin table built from the grade's database are held to the committed 1.0 files. Its timing
# models are committed under peak/views (make peak-views-commit).
[[rebuilt]]
committed = "views/pec.lef"
built = "$views/pec.lef"

[[rebuilt]]
committed = "views/pec_pins.csv"
built = "$views/pec_pins.csv"

[[rebuilt]]
committed = "peak/views/pec_func_SS.lib"
built = "$views/pec_func_SS.lib"

[[rebuilt]]
committed = "peak/views/pec_func_TT.lib"
built = "$views/pec_func_TT.lib"

[[rebuilt]]
committed = "peak/views/pec_func_FF.lib"
built = "$views/pec_func_FF.lib"

[[rebuilt]]
committed = "peak/views/pec_shift_SS.lib"
built = "$views/pec_shift_SS.lib"

[[rebuilt]]
committed = "peak/views/pec_shift_TT.lib"
built = "$views/pec_shift_TT.lib"

[[rebuilt]]
committed = "peak/views/pec_shift_FF.lib"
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

# EXTRA BENCH
# Runs that the design's bench has no room for: test mode and its reset bypass, scan_clk running in functional
# mode, a return to ON during DRAIN, and amplitudes whose low partial product carries.
[[extra_bench]]
top = "pec_extra_tb"
files = ["build/eco/src/tests/pec_extra_tb.sv"]
inc = ["build/eco/src/tb"]
timescale = "1ns/10fs"
plusargs = ["+test=test_mode", "+test=scan_clock", "+test=drain_return", "+test=amplitude_products"]

# COVERAGE

[[coverage.exclude]]
module = "pec_tx_control"
text = ["default: state <= OFF;"]
reason = "state has three codes and resets to OFF, so no input leads to the fourth code (2'd3)"
