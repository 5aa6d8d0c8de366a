# pec: RF-PWM edge calculator

`pec` turns one polar sample (16-bit amplitude, 16-bit phase) per core cycle into three edge pairs, one
pulse per carrier slot, for the delay-line converters of a 5G small-cell transmitter: 3686.4 Mpulse/s at
clk_core = 1228.8 MHz. Each of three lanes moves its pulse center by the carrier phase with a parabolic
Farrow interpolator, maps the interpolated amplitude to a width through an arcsin table, composes the two
edges and corrects each one with its converter's INL table. The block is one flat level in ASAP7 with nine
SRAMs, a regionally gated clock trunk and 16 scan chains, signed off at SS 0.63 V 100 C in the modes func
and shift.

![placed layout](runs/pec_placed.png)

## Status

The figures below come from commit a95f505 (RTL frozen at 9f0deb9, ITERATIONS = 3), whose layout `make`
rebuilds bit for bit; the recorded sign-off run is in [runs/signoff_excerpt.txt](runs/signoff_excerpt.txt)
and `runs/signoff.csv`.

- **Signed off.** `signoff run signoff/pec.toml` gives SIGNOFF PASS on that database: 28 checks pass in
  both modes at SS, TT and FF, and none is pending. Every target of the specification that the command does
  not measure is met by the project's own checks.
- **RTL freeze** at commit 9f0deb9. The outline that 56% utilization at 1.4:1 gives from that netlist is fixed:
  die 149.094 x 107.730 um, core 144.774 x 103.410 um. A later RTL change needs a reason from a report, a
  review or a failing test in its commit.
- **Open: size.** At ITERATIONS = 3, the setting nearest the plan, the netlist has 43,060 cells, 14% (about
  7,000 cells) below the planned 50,000. The design is neither padded nor cut to close the gap.
- **Open: latency at the chosen setting.** The specification's 34-cycle limit is stated at two iterations,
  where it measures 31 cycles. At the chosen three iterations the latency is 35 (even sample) and 36 (odd
  sample), and a third iteration buys no accuracy (see the specification, section Accuracy). Whether the
  DPD alignment accepts 36 cycles is for the block owner to confirm.
- **Known weaknesses of the tests.** Two mutants survive (28 of 30 caught): an inverted test enable on
  lane 1's clock gate, which changes no port, and a stuck bit of one partial product that the third center
  step mostly hides. The four-state reset check did not fail on an output register whose reset was removed,
  because the suppressed lanes load known values anyway; it fails only when the register holds through reset.
- **Estimates.** Timing, power and IR figures that involve the SRAMs rest on their typical-only Liberty with
  a 10% derate. The SRAMs have no layout in the GDS (the kit ships none), so DRC and LVS treat them as their
  LEF pins.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | at least 3686.4 Mpulse/s | 3686.4 | bench `+test=workload` (sign-off `bench`) |
| Latency at two iterations | at most 34 core cycles | 31 (30 even, 31 odd) | `make check-latency` |
| Latency at the set three iterations | (stated at two) | 36 (35 even, 36 odd) | bench `+test=workload` |
| Size | about 50,000 cells | 43,060 synthesized, 45,268 placed | sign-off `size`, `placement` |
| clk_core 1228.8 MHz at SS, setup | slack not negative | +34.1 ps (func SS) | sign-off `slack` |
| Hold, every mode and corner | slack not negative | +5.5 ps (shift FF) | sign-off `slack` |
| Placed clk_core WNS at SS | within 5% (-41 ps) | +10.1 ps | [runs/route_pass2.rst](runs/route_pass2.rst) |
| Trunk delay to each gate | at most 130 ps | 106.7 to 117.0 ps (SS) | [runs/trunk_report.txt](runs/trunk_report.txt) |
| Tap spread | at most 20 ps | 10.3 ps (SS) | trunk report |
| Insertion to any flop or SRAM | at most 350 ps | 273.1 ps (SS) | trunk report |
| clk_core skew across regions | at most 80 ps | 31.1 ps (SS) | trunk report |
| clk_dfe against clk_core at unpack | within 40 ps | -2.8 ps (SS), -6.9 ps (FF) | trunk report |
| Port registers from the mean arrival | within 30 ps | 8.2 ps (SS) | trunk report, sign-off `clocks` |
| Flops behind regional gates | at least 85% | 94.9% (7,968 of 8,392) | trunk report |
| Starting utilization, aspect | 56%, 1.4:1 | 56% at floorplan, 59.3% routed; 1.400 | floorplan check, `make check-postroute` |
| SLVT share | at most 35% of cells | 18.9% | `scripts/check_vt_mix.py` |
| Signal layers | M1 to M7 | none above M7 | sign-off `routing`, `make check-postroute` |
| Static IR drop per rail | at most 3% | 2.81% (sign-off, workload); own check 2.76% VDD, 2.55% VSS | sign-off `ir`, `make check-postroute` |
| Scan | 16 chains through every flop | 16 chains, 8,392 flops, shift simulation clean | `make check-postroute` |
| Outputs after reset | no unknown bit | none | `make check-reset-x` |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | 100%, 100% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | sign-off `mutants` |
| Power at the workload | (recorded) | 70.5 mW, of which 43.7 mW SRAM | sign-off `power` |

## Building and testing

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS signs the block off),
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog,
KLayout and Python 3. Synthesis, placement and routing, four-state simulation and equivalence run on the
team's own tools; [tools/README.rst](tools/README.rst) names them, their versions and the step each one
runs. `build/` may be a link to a cache folder; every stage is rebuilt from the committed files and is
redone when the content of its inputs changes.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the function checks of sign-off (lock, design, bench, coverage, mutants), synthesis and the flow
through placement, the placed-database checks (unconstrained endpoints, constraints that match nothing,
macro legality, supply connections, each seen to fail on a planted input in every run), equivalence of the
placed netlist with the RTL, `signoff run --early` on the placed DEF and the floorplan check.

A whole `make ci` took 291 s on eight cores in a fresh clone with an empty HOME (commit 8becee9).

| Target | What it does |
|---|---|
| `make synth` | synthesis into `build/synth/pec.v` |
| `make floorplan place cts route finish gds` | the layout stages, each saved as a database |
| `make signoff` | the whole sign-off run on the routed database |
| `make views check-views` | hand-off views (LEF, netlist, SPEF, Liberty per mode and corner, SDC, GDS, pin order) |
| `make check-models` | the timing models against the flat block's port timing at SS and FF |
| `make views-commit` | views and both checks, then the LEF, the models and the pin order copied into `views/` |
| `make trunk_report` | the clock trunk report at SS, TT and FF |
| `make records` | routed and clock trunk pictures, worst setup and hold paths and the trunk report in `runs/` ([record](runs/records.rst)) |
| `make check-latency check-reset-x` | latency at two iterations, four-state reset check |
| `make check-postroute` | scan shift through every chain, IR drop per rail, routed layers and pin sides |
| `make equivalence` | equivalence of the synthesized netlist with the RTL |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds plain models of both SRAMs |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, its self-test, the vector generator and the accuracy study |
| `tests/` | vectors from the model (`tests/cases/`), the own benches and cell models of the project's checks |
| `constraints/` | one SDC per mode |
| `flow/` | flow settings and layout scripts: floorplan, macros, pins, power grid, scan, clock trunk, repair |
| `scripts/` | the project's own checks and make includes |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, hand-off views |
| `runs/` | the run table and the record of each run that decided something |
| `views/` | the committed abstract, timing models and pin order, generated by `make views-commit` |
| `tools/` | everything that names the team's tools |
