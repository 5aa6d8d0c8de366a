# pec: RF-PWM edge calculator

`pec` turns one polar sample (16-bit amplitude, 16-bit phase) per core cycle into three edge pairs, one
pulse per carrier slot, for the delay-line converters of a 5G small-cell transmitter: 3686.4 Mpulse/s at
clk_core = 1228.8 MHz. Each of three lanes moves its pulse center by the carrier phase with a parabolic
Farrow interpolator, maps the interpolated amplitude to a width through an arcsin table, composes the two
edges and corrects each one with its converter's INL table. The block is one flat level in ASAP7 with nine
SRAMs, a regionally gated clock trunk and 16 scan chains, signed off at SS 0.63 V 100 C in the modes func
and shift.

![routed layout](runs/pec_routed.png)

## Status

The figures below come from commit 491841d, whose layout `make` rebuilds bit for bit (6_final.def sha256
9a59d71a9cfe). The recorded sign-off run is in [runs/signoff_excerpt.txt](runs/signoff_excerpt.txt) and
`runs/signoff.csv`. Release v1.0 (commit 3a06047) is described in [doc/release_notes.rst](doc/release_notes.rst).

- **Signed off.** `signoff run signoff/pec.toml` gives SIGNOFF PASS on that database: 29 checks pass in
  both modes at SS, TT and FF, the committed views equal the rebuilt ones, and none is pending. Every target
  of the specification that the command does not measure is met by the project's own checks, which `make
  signoff` runs after it.
- **Latency at the shipped setting.** At ITERATIONS = 3 the edge word leaves 33 (even sample) and 34 (odd
  sample) core cycles after launch, within the specification's 34. Two stages were removed after RTL freeze
  for this (commit 6d7c55e, [runs/latency_pass.rst](runs/latency_pass.rst)). The outline fixed at freeze is
  kept: die 149.094 x 107.730 um, core 144.774 x 103.410 um.
- **Open: size.** The netlist has 43,361 cells at the setting nearest the plan, 13% below the planned 50,000.
  The design is neither padded nor cut to close the gap.
- **Known weaknesses of the tests.** One mutant of sign-off's draw survives (29 of 30 caught): an inverted
  test enable on lane 1's clock gate. It changes no port in either mode, because the gate enables never let
  a closed gate matter and the scan chains are stitched only after placement. `make check-clock-gates`, a
  bench of its own that watches each gated clock against its enable and scan_en, fails on that mutant, but
  sign-off cannot build that bench against its mutated netlist, so its count keeps the survivor.
- **Thin margins.** The worst setup slack (+8.4 ps) is the reset port's maximum delay into its synchronizer,
  where a hold ECO moved part of a 30 ps window from setup to hold (worst hold +9.7 ps). The worst
  register-to-register setup slack is +26.1 ps.
- **Estimates.** Timing, power and IR figures that involve the SRAMs rest on their typical-only Liberty with
  a 10% derate and the specification's SRAM powers. The SRAMs have no layout in the GDS (the kit ships
  none), so DRC and LVS treat them as their LEF pins. Power is signed off at TT only.

## Release 1.0

Release v1.0 carries the RTL and testbench, the constraints of both modes, the committed views in `views/`
(LEF abstract, Liberty models for func and shift at SS, TT and FF, pin order), the flow that rebuilds the
GDS, netlist and SPEF (`make views`), the trunk report and layout records in `runs/`, and the integration
notes ([doc/integration.rst](doc/integration.rst)). **Release v1.0 is commit 3a06047**, which the release run
(`make signoff SIGNOFF_ARGS=--release` in a fresh clone with an empty build folder) built to the same layout
and passed: SIGNOFF PASS with 30 checks and all of the project's own checks, in 21 minutes on eight threads
for the flow and twelve for sign-off ([runs/release_excerpt.txt](runs/release_excerpt.txt)).

## Targets and results

All figures are from commit 491841d: the sign-off run recorded there and the project's own checks run by
`make signoff` on the same database.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | at least 3686.4 Mpulse/s | 3686.4 | bench `+test=workload` (sign-off `bench`, `goals`) |
| Latency, west port to east port | at most 34 core cycles at the shipped setting | 34 (33 even, 34 odd) at ITERATIONS = 3 | sign-off `goals`, `make check-latency` |
| Latency, every accepted setting | at most 34 | 24, 29, 34 at ITERATIONS = 1, 2, 3 | `make check-latency` |
| Size | about 50,000 cells | 43,361 synthesized, 45,216 placed | sign-off `size`, `scripts/check_vt_mix.py` |
| clk_core 1228.8 MHz at SS, setup | slack not negative | +8.4 ps (reset maximum delay), +26.1 ps between registers | sign-off `slack`, [runs/timing_func_SS_setup.txt](runs/timing_func_SS_setup.txt) |
| Hold, every mode and corner | slack not negative | +9.7 ps (func and shift FF) | sign-off `slack`, [runs/timing_shift_FF_hold.txt](runs/timing_shift_FF_hold.txt) |
| Placed clk_core slack at SS | within 5% (-41 ps) | -8.0 ps with ideal clocks, met after the tree | `make stage-timing`, [runs/latency_pass.rst](runs/latency_pass.rst) |
| Trunk delay to each gate | at most 130 ps | 107.1 to 116.3 ps (SS) | [runs/trunk_report.txt](runs/trunk_report.txt) |
| Tap spread | at most 20 ps | 9.2 ps (SS) | trunk report |
| Insertion to any flop or SRAM | at most 350 ps | 250.3 ps (SS) | trunk report |
| clk_core skew across regions | at most 80 ps | 15.1 ps (SS) | trunk report |
| clk_dfe against clk_core at unpack | within 40 ps | -0.7 ps (SS), +5.1 ps (FF) | trunk report |
| Port registers from the mean arrival | within 30 ps | 6.8 ps (SS) | trunk report, sign-off `clocks` |
| Regional gate enables (known risk) | setup met | at least 379.8 ps of slack at SS | trunk report |
| Flops behind regional gates | at least 85% | 94.9% (7,815 of 8,239) | trunk report |
| Starting utilization, aspect | 56%, 1.4:1, outline fixed at freeze | 55.7% at floorplan, 57.8% routed; 1.400; die 16,062 um2 | floorplan check, sign-off `goals`, `make check-postroute` |
| SLVT share | at most 35% of cells | 8.6% | `scripts/check_vt_mix.py` |
| Signal layers | M1 to M7 | none above M7 | sign-off `routing`, `make check-postroute` |
| Static IR drop per rail | at most 3% | 2.77% VDD, 2.67% VSS (sign-off, workload); own check 2.76% VDD, 2.55% VSS | sign-off `ir`, `make check-postroute` |
| Scan | 16 chains through every flop | 16 chains, 8,239 flops, shift simulation clean | `make check-postroute` |
| Outputs after reset | no unknown bit, word held through reset | none, held from the first reset edge | `make check-reset-x` |
| Regional gates | follow enable and scan_en | every cycle of every phase | `make check-clock-gates` |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | 100%, 100% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off `mutants` |
| Timing models | stand for the block's ports | within 0.49 ps at SS and FF | `make check-models` |
| Power at the workload | (recorded) | 69.5 mW at TT, of which 43.7 mW SRAM | sign-off `power` |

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

A whole `make ci` took 302 s on eight cores in a fresh clone with an empty HOME (commit 02504f1).

| Target | What it does |
|---|---|
| `make synth` | synthesis into `build/synth/pec.v` |
| `make floorplan place cts route finish gds` | the layout stages, each saved as a database |
| `make signoff` | views, the whole sign-off run on the routed database, then the project's own checks (`SIGNOFF_ARGS=--record` or `--release`) |
| `make views check-views` | hand-off views (LEF, netlist, SPEF, Liberty per mode and corner, SDC, GDS, pin order) |
| `make check-models` | the timing models against the flat block's port timing at SS and FF |
| `make views-commit` | views and both checks, then the LEF, the models and the pin order copied into `views/` |
| `make trunk_report` | the clock trunk report at SS, TT and FF |
| `make records` | routed and clock trunk pictures, worst setup and hold paths and the trunk report in `runs/` ([record](runs/records.rst)) |
| `make check-latency check-reset-x check-clock-gates` | latency at every accepted setting, four-state reset check, regional gate bench |
| `make stage-timing` | placed setup slack into each pipeline stage at SS |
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
