include = "signoff/pec_peak.limits.toml"
design = "build/ready/src/design_peak.json"

# Release 1.6 in the peak grade: the TREADY gate as an ECO on the routed 1.5 database, at 1474.56 MHz
# (eco/ready/README.rst). The design description is the 1.6 copy with the grade's clocks, so the bench runs at
# 678.1 ps. The functional constraints are the grade's, with the bound on the paths from the reset ports to TREADY.

related_clocks = [["clk_core", "clk_dfe"]]

[vars]
layout = "build/flow/results/asap7/pec/peak_ready"
synth = "build/peak_ready/synth"
views = "build/peak_ready/views"
start = "build/flow/results/asap7/pec/peak"

[files]
synth = "$synth/pec.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["build/ready/src/rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/ready/src/rtl/models/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pec_peak_func.sdc", "constraints/pec_ready_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pec_shift.sdc"]

[power]
workload = "test=workload"

# FROZEN 1.5 DATABASE
# The ECO adds the gate and its wires and nothing else. Fill cells are physical only and are not compared.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.6 in the peak grade is an ECO on the routed 1.5 database, which keeps its pins, outline, clock tree and placement"

# ECO SIZE
# Set before the ECO's layout was judged: one gate added, no start cell removed or moved, and at most twice the
# four nets that the ECO reconnects.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8

# HAND-OFF VIEWS
# The abstract and pin table built from the ECO's database are held to the committed 1.0 files. Its timing
# models are committed under eco/ready/views/peak_ready (make peak_ready-views-commit).
[[rebuilt]]
committed = "views/pec.lef"
built = "$views/pec.lef"

[[rebuilt]]
committed = "views/pec_pins.csv"
built = "$views/pec_pins.csv"

[[rebuilt]]
committed = "eco/ready/views/peak_ready/pec_func_SS.lib"
built = "$views/pec_func_SS.lib"

[[rebuilt]]
committed = "eco/ready/views/peak_ready/pec_func_TT.lib"
built = "$views/pec_func_TT.lib"

[[rebuilt]]
committed = "eco/ready/views/peak_ready/pec_func_FF.lib"
built = "$views/pec_func_FF.lib"

[[rebuilt]]
committed = "eco/ready/views/peak_ready/pec_shift_SS.lib"
built = "$views/pec_shift_SS.lib"

[[rebuilt]]
committed = "eco/ready/views/peak_ready/pec_shift_TT.lib"
built = "$views/pec_shift_TT.lib"

[[rebuilt]]
committed = "eco/ready/views/peak_ready/pec_shift_FF.lib"
built = "$views/pec_shift_FF.lib"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# RESETS

# The reset ports reach the stream register through the TREADY gate, which is no synchronizer. The entry comes
# first, so that it takes these crossings and the reset scheme takes the synchronizers.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_dfe_n"]
to = ["u_stream_rx.stream_valid*"]
modes = ["func"]
reason = "either reset port holds TREADY low through one gate, and the stream register takes a beat on that TREADY as the DFE does; the edge that a port's fall meets is undecided on both sides (pec interface, Resets)"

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
files = ["build/ready/src/tests/pec_extra_tb.sv"]
inc = ["build/ready/src/tb"]
timescale = "1ns/10fs"
plusargs = ["+test=test_mode", "+test=scan_clock", "+test=drain_return", "+test=amplitude_products"]

# COVERAGE

[[coverage.exclude]]
module = "pec_tx_control"
text = ["default: state <= OFF;"]
reason = "state has three codes and resets to OFF, so no input leads to the fourth code (2'd3)"
