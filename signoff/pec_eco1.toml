include = "signoff/pec.limits.toml"
design = "build/eco/src/design.json"

# Release 1.1: the functional ECO on the 1.0 routed database (eco/README.rst). The design, bench and
# synthesized netlist are the patched copy that make eco-src and make eco-synth build.

related_clocks = [["clk_core", "clk_dfe"]]

[vars]
layout = "build/flow/results/asap7/pec/eco1"
synth = "build/eco/synth"
views = "build/eco/views"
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
sdc = ["constraints/pec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pec_shift.sdc"]

[power]
workload = "test=workload"

# FROZEN 1.0 DATABASE
# The ECO adds the patch's cells and wires and nothing else. Fill cells are physical only and are not
# compared. No start cell is listed under except.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 is a functional ECO on the routed 1.0 database, which keeps its pins, outline, clock tree and placement"

# ECO SIZE
# Set from the patch before its layout was judged (commit cca9eb5): 1,419 cells copied from the new
# netlist and 3 tie cells. The bounds allow 10% more cells for repair buffers, no start cell removed
# or moved, and twice the nets that the patch creates or reconnects (1,422 new, 401 reused). The
# patch then grew to 1,448 cells, when three nets that were constant only on the simulated patterns
# were copied instead of tied (runs/eco1.rst). The bounds were left as they were set.
[[goal]]
figure = "cells_added"
max = 1565

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3646

# HAND-OFF VIEWS
# The ECO keeps the 1.0 abstract and pin table, so the views built from its database are held to the committed
# 1.0 files. Its timing models are committed under eco/views (make eco-views-commit).
[[rebuilt]]
committed = "views/pec.lef"
built = "$views/pec.lef"

[[rebuilt]]
committed = "views/pec_pins.csv"
built = "$views/pec_pins.csv"

[[rebuilt]]
committed = "eco/views/pec_func_SS.lib"
built = "$views/pec_func_SS.lib"

[[rebuilt]]
committed = "eco/views/pec_func_TT.lib"
built = "$views/pec_func_TT.lib"

[[rebuilt]]
committed = "eco/views/pec_func_FF.lib"
built = "$views/pec_func_FF.lib"

[[rebuilt]]
committed = "eco/views/pec_shift_SS.lib"
built = "$views/pec_shift_SS.lib"

[[rebuilt]]
committed = "eco/views/pec_shift_TT.lib"
built = "$views/pec_shift_TT.lib"

[[rebuilt]]
committed = "eco/views/pec_shift_FF.lib"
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
