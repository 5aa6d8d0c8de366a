# pec: RF-PWM edge calculator

`pec` turns one polar sample (16-bit amplitude, 16-bit phase) per core cycle into three edge pairs, one
pulse per carrier slot, for the delay-line converters of a 5G small-cell transmitter: 3686.4 Mpulse/s at
clk_core = 1228.8 MHz. Each of three lanes moves its pulse center by the carrier phase with a parabolic
Farrow interpolator, maps the interpolated amplitude to a width through an arcsin table, composes the two
edges and corrects each one with its converter's INL table. The block is one flat level in ASAP7 with nine
SRAMs, a regionally gated clock trunk and 16 scan chains, signed off at SS 0.63 V 100 C in the modes func
and shift.

Release 1.1 also suppresses a pulse whose corrected edges lie less than 16 fine codes apart. Release 1.2,
the fast grade, runs it at 1290.24 MHz (3870.72 Mpulse/s), release 1.3, the upper grade, at 1351.68 MHz
(4055.04 Mpulse/s), release 1.4, the top grade, at 1413.12 MHz (4239.36 Mpulse/s, timed at 707.6 ps) and
release 1.5, the peak grade, at 1474.56 MHz (4423.68 Mpulse/s, timed at 678.1 ps), all in the 1.0 outline
with the 1.0 pins and abstract. One probe at 1536 MHz (timed at 651.0 ps) was routed with every stage
positive and the worst path at +14.9 ps; it is not signed off or released ([run record](runs/peak.rst)).

![routed layout](runs/pec_routed.png)

The picture shows the routed 1.0 database (9a59d71a9cfe, `make records`). The
[release notes](doc/release_notes.rst) list the pictures of the other releases.

## Status

Every figure in this README comes from the sign-off run recorded with `--record` for each database and the
project's own checks on it: 1.0 at commit 491841d, 1.1 at c307a34, 1.2 at 42c7f23, 1.3 at 528911b, 1.4
at 0c0c2d3 and 1.5 at 8fab0c6. Each release commit was built again by a release run, which gave the same
database and SIGNOFF PASS. The last, of v1.5 (commit 0e0576e), rebuilt all six databases bit for bit in
136 min 9 s on 15 cores and failed only the listed 1.1 trunk comparison
([excerpt](runs/release15_excerpt.txt)). Later commits change documents only.

| Release | Release commit | Routed database (6_final.def sha256) | Sign-off | Open |
|---|---|---|---|---|
| 1.0 | v1.0, 3a06047 | 9a59d71a9cfe (`make`) | [SIGNOFF PASS](runs/signoff_excerpt.txt), every own check passes | signed off |
| 1.1, ECO on 1.0 | v1.1, 5db64f5 | 8d4973617370 (`make eco`) | [SIGNOFF PASS](runs/eco1_signoff_excerpt.txt), own trunk comparison fails | output region insertion +1.1 ps against 1.0 where the own check allows less than 1 ps (`signoff/pending`), so not fully signed off |
| 1.2, fast grade | v1.2, 3fa21ed | 365d7d76a25e (`make fast-gds`) | [SIGNOFF PASS](runs/fast/signoff_excerpt.txt), every own check passes | signed off |
| 1.3, upper grade | v1.3, 35c93ad | 6f6f7a8488fe (`make upper-gds`) | [SIGNOFF PASS](runs/upper/signoff_excerpt.txt), every own check passes | signed off, with floorplan utilization only 0.006 below its bound |
| 1.4, top grade | v1.4, bde16fb | 3801f3c3fd6f (`make top-gds`) | [SIGNOFF PASS](runs/top/signoff_excerpt.txt), every own check passes | signed off at 0c0c2d3; closed at the first attempt ([run record](runs/top.rst)) |
| 1.5, peak grade | v1.5, 0e0576e | 5e7bd3ce29c2 (`make peak-gds`) | [SIGNOFF PASS](runs/peak/signoff_excerpt.txt), every own check passes | signed off at 8fab0c6; closed at the first attempt ([run record](runs/peak.rst)) |

Open in every release (details in the [verification notes](doc/verification.rst)):

- Slot codes and the 34-cycle latency are still to be agreed with the converter array and the DPD alignment.
- One mutant of sign-off's draw survives (29 of 30), an inverted test enable on lane 1's clock gate that
  changes no port. Only the project's own gate bench catches it.
- An extra bench and proofs answer the seed 2 and 3 survivors but do not count at a release, and one proof
  holds only for resets of at least 7 core edges (the specified minimum is 8).
- No bench run reaches the clamp cases of the 1.1 narrow filter, which a proof covers instead.
- Sign-off's `rtl` check is not a full proof (1,243, 1,249, 1,242, 1,245, 1,253 and 1,256 of 25,147 compare
  points in 1.0 to 1.5 rest on random cycles). The project's own proofs cover every output and SRAM input.
- The project's own IR check uses a flat 10% input activity, not the workload.
- SRAM timing, power and IR figures are estimates from a typical-only model, the SRAMs have no layout in
  the GDS, and power at SS and FF is our own estimate.
- Margins are thin (worst setup +8.4 ps in 1.0 and +7.6 ps in 1.1, worst hold +8.6 to +9.8 ps), each speed
  grade was implemented once, and 1.3's stage budget was written down after its first attempt. 1.4's and 1.5's
  expected gains were written first (1.5's after its synthesis had run) but fell two to eight times short of
  what run A gave.
- The setup ECO met negative paths only in a replay on 1.4's database at 1.5's clock, where it took sign-off's
  worst setup from -7.8 to +17.7 ps; in 1.4's run A and in the probe it acted only on paths above zero, and
  in 1.5's run A it had nothing to repair.
- From 1.5 on the grades' functional and synthesis constraints share one common file each. The fast, upper and
  top grades keep their own near-identical files, so that released inputs do not change, and 1.5's flow
  configuration repeats 1.4's (a scan for duplicated code lists the pair).
- The 1.2 constraint file reads the loaded corners from the text of a message, which a changed message
  would break.

## Targets and results

The [release notes](doc/release_notes.rst) give what changed in each release, its figures and its release
run. Synthesized cell counts are sign-off's, which leave out the nine SRAMs that the synthesis report counts
(43,734 cells for 1.3 in [runs/upper.rst](runs/upper.rst)).

| Target | Specification | Source | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 | 1.5 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Figures from | | sign-off run with `--record`, own checks (`make signoff`, `eco-checks`, `fast-checks`, `upper-checks`, `top-checks`, `peak-checks`) | 491841d, [record](runs/signoff_excerpt.txt) | c307a34, [record](runs/eco1_signoff_excerpt.txt) | 42c7f23, [record](runs/fast/signoff_excerpt.txt) | 528911b, [record](runs/upper/signoff_excerpt.txt) | 0c0c2d3, [record](runs/top/signoff_excerpt.txt) | 8fab0c6, [record](runs/peak/signoff_excerpt.txt) |
| Throughput | at least 3686.4 Mpulse/s (1.2: 3870.72, 1.3: 4055.04, 1.4: 4239.36, 1.5: 4423.68) | bench `+test=workload` (sign-off `bench`, `goals`) | 3686.4 | 3686.4 | 3871 at 775.0 ps | 4055 at 739.8 ps | 4240 at 707.6 ps | 4424 at 678.1 ps |
| Latency, west port to east port | at most 34 core cycles at the shipped setting | sign-off `goals`, `make check-latency`, `make eco-checks` | 34 (33 even, 34 odd) | 34 (33 even, 34 odd) | 34 (33 even, 34 odd), 26.4 ns | 34 (33 even, 34 odd), 25.2 ns | 34 (33 even, 34 odd), 24.1 ns | 34 (33 even, 34 odd), 23.1 ns |
| Latency, every accepted setting | at most 34 | `make check-latency`, `make eco-checks` | 24, 29, 34 at ITERATIONS = 1, 2, 3 | 24, 29, 34 | 24, 29, 34 | 24, 29, 34 | 24, 29, 34 | 24, 29, 34 |
| Size | about 43,400 cells (first estimate 50,000) | sign-off `size`, `placement` | 43,361 synthesized, 45,216 placed | 44,611 synthesized, 46,664 placed | 43,655 synthesized, 45,600 placed | 43,725 synthesized, 45,515 placed | 43,411 synthesized, 45,239 placed | 43,527 synthesized, 45,620 placed |
| clk_core at SS, setup (1228.8 MHz; 1.2: 1290.24 MHz; 1.3: 1351.68 MHz; 1.4: 707.6 ps; 1.5: 678.1 ps) | slack not negative | sign-off `slack`, [runs/timing_func_SS_setup.txt](runs/timing_func_SS_setup.txt), [runs/eco1.rst](runs/eco1.rst), [runs/fast/timing_func_SS_setup.txt](runs/fast/timing_func_SS_setup.txt) | +8.4 ps (reset maximum delay), +26.1 ps between registers | +7.6 ps (reset maximum delay), +20.7 ps through the patch | +13.7 ps (lane 2 amplitude), reset bound +168 ps, narrow filter +38.6 ps | +18.1 ps (coefficients), narrow filter +29.1 ps | +20.8 ps (lane 1 u x mu), narrow filter +27.5 ps, edge word ports +134.1 ps, reset bound +155.7 ps | +19.8 ps (phase C2 x mu), narrow filter +37.9 ps, edge word ports +118.8 ps, tx_on +30.1 ps, reset bound +135.2 ps |
| Hold, every mode and corner | slack not negative | sign-off `slack`, [runs/timing_shift_FF_hold.txt](runs/timing_shift_FF_hold.txt) | +9.7 ps (func and shift FF) | +9.7 ps | +9.8 ps (func and shift FF) | +9.7 ps (func and shift FF) | +9.1 ps (func and shift FF) | +8.6 ps (func and shift FF) |
| Placed clk_core slack at SS | within 5% of the period (-41 ps; 1.2: -38.8 ps); 1.3: every stage within 2% (-14.8 ps) after global routing; 1.4, 1.5: every stage positive routed, after the setup ECO | `make stage-timing`, [runs/latency_pass.rst](runs/latency_pass.rst) | -8.0 ps with ideal clocks, met after the tree | (placement of 1.0 kept) | +11.3 ps with ideal clocks at the first attempt, every stage; narrow filter +95.4 ps | -5.5 ps at ideal clocks (amplitude); after the tree and global routing +9.1 ps, every stage (go limit -14.8 ps) | +14.6 ps at ideal clocks, every stage; +10.1 ps after the tree and global routing (routing limit -35.4 ps); routed, after the setup ECO, +20.8 ps, every stage | +7.1 ps at ideal clocks, every stage; +11.9 ps after the tree and global routing (routing limit -33.9 ps); routed +19.8 ps, every stage (the setup ECO changed nothing) |
| Trunk delay to each gate | at most 130 ps | [runs/trunk_report.txt](runs/trunk_report.txt), `make eco-checks` | 107.1 to 116.3 ps (SS) | 107.1 to 116.3 ps | 106.7 to 115.8 ps (SS) | 106.7 to 115.6 ps (SS) | 106.5 to 115.9 ps (SS) | 106.5 to 115.7 ps (SS) |
| Tap spread | at most 20 ps | trunk report | 9.2 ps (SS) | 9.2 ps | 9.2 ps (SS) | 8.9 ps (SS) | 9.4 ps (SS) | 9.2 ps (SS) |
| Insertion to any flop or SRAM | at most 350 ps | trunk report, trunk comparison (open) | 250.3 ps (SS) | 250.3 ps; output region +1.1 ps against 1.0 | 266.0 ps (SS) | 244.9 ps (SS) | 238.5 ps (SS) | 249.3 ps (SS) |
| clk_core skew across regions | at most 80 ps | trunk report | 15.1 ps (SS) | 15.1 ps | 19.2 ps (SS) | 23.4 ps (SS) | 15.8 ps (SS) | 16.2 ps (SS) |
| clk_dfe against clk_core at unpack | within 40 ps | trunk report | -0.7 ps (SS), +5.1 ps (FF) | -0.7 ps (SS), +5.1 ps (FF) | +1.6 ps (SS), +7.2 ps (FF) | +2.2 ps (SS), +9.0 ps (FF) | -6.1 ps (SS), -10.1 ps (FF) | +1.7 ps (SS), +3.4 ps (FF) |
| Port registers from the mean arrival | within 30 ps | trunk report, sign-off `clocks` | 6.8 ps (SS) | 6.8 ps (SS) | 5.3 ps (SS), 6.5 ps (FF) | 12.2 ps (SS), 6.9 ps (FF) | 7.0 ps (SS), 5.4 ps (FF) | 8.9 ps (SS), 5.5 ps (FF) |
| Regional gate enables (known risk) | setup met | trunk report | at least 379.8 ps of slack at SS | at least 379.8 ps | at least 233.9 ps of slack at SS | at least 205.1 ps of slack at SS | at least 188.8 ps of slack at SS | at least 265.3 ps of slack at SS |
| Flops behind regional gates | at least 85% | trunk report | 94.9% (7,815 of 8,239) | 94.9% | 94.9% | 94.9% | 94.9% | 94.9% |
| Starting utilization, aspect | 56%, 1.4:1, outline fixed at freeze | floorplan check, sign-off `goals`, `frozen` | 55.7% at floorplan, 57.8% routed; 1.400; die 16,062 um2 | 58.9% routed, same outline | 58.1% routed, 1.0 outline (frozen) | 56.4% at floorplan, 58.5% placed, 1.0 outline (frozen) | 56.1% at floorplan, 58.2% routed, 1.0 outline (frozen) | 56.4% at floorplan, 58.7% routed, 1.0 outline (frozen) |
| SLVT share | at most 35% of cells | `scripts/check_vt_mix.py` | 8.6% | 10.5% | 10.7% | 11.3% | 12.9% | 15.7% |
| Signal layers | M1 to M7 | sign-off `routing`, `scripts/check_routed.py` | none above M7 | none above M7 | none above M7 | none above M7 | none above M7 | none above M7 |
| Static IR drop per rail | at most 3% | sign-off `ir`, `make check-postroute`, `make eco-checks` | 2.77% VDD, 2.67% VSS (sign-off); own check 2.76% VDD, 2.55% VSS | 2.77% (sign-off); own check 2.97% VDD, 2.72% VSS | 1.53% (sign-off); own check 2.07% VDD, 1.90% VSS | 1.59% (sign-off); own check 2.18% VDD, 1.72% VSS | 1.67% (sign-off); own check 1.96% VDD, 1.75% VSS (2.02%, 1.80% after global routing) | 1.74% (sign-off); own check 2.28% VDD, 1.96% VSS (2.24%, 2.00% after global routing) |
| Scan | 16 chains through every flop | `make check-postroute`, `make eco-checks` | 16 chains, 8,239 flops, shift simulation clean | the same | 16 chains, 8,239 flops, shift simulation clean | 16 chains, 8,239 flops, shift simulation clean | 16 chains, 8,239 flops, shift simulation clean | 16 chains, 8,239 flops, shift simulation clean |
| Outputs after reset | no unknown bit, word held through reset | `make check-reset-x`, `make eco-checks` | none, held from the first reset edge | the same | the same | the same | the same | the same |
| Regional gates | follow enable and scan_en | `make check-clock-gates`, `make eco-checks` | every cycle of every phase | the same | the same | the same | the same | the same |
| DRC, LVS | clean | sign-off `drc`, `lvs` | clean | clean | clean | clean | clean | clean |
| Coverage | 90% of lines and branches | sign-off `coverage` | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants | 26 of 30, 14 of 20 | sign-off `mutants` | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Timing models | stand for the block's ports | `make check-models`, `make eco-views-commit` | within 0.49 ps at SS and FF | within 0.49 ps | within 0.52 ps | within 0.49 ps | within 0.63 ps | within 0.46 ps |
| Power at the workload (estimate) | (recorded) | sign-off `power` (TT), `make power-corners` | 57.0, 69.5, 86.5 mW at SS, TT, FF | 57.3, 69.8, 86.8 mW | 59.8, 72.8, 90.6 mW | 63.2, 76.8, 95.7 mW | 66.2, 80.3, 100.0 mW | 69.8, 84.3, 105.1 mW |

## Building and testing

The project needs the installed sign-off command `signoff`, and only its SIGNOFF PASS signs a release off.
Synthesis, placement and routing, four-state simulation and equivalence run on the team's own tools, which
[tools/README.rst](tools/README.rst) names with their versions and the step that each one runs.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's function checks, synthesis and the flow through placement with the placed-database
checks, equivalence and `signoff run --early` for 1.0 and the four speed grades, and the function checks
of 1.1. A whole run took 1,029 s (17 min 9 s; 17 min 15 s with `.ci/run`'s installs) on 15 cores at commit
b0f60f4, in a fresh clone with an empty HOME, with the four grades side by side on 3 threads each.

Every release is rebuilt from a clean checkout to GDS, with every sign-off and own check, by:

    make signoff

The [build notes](doc/build.rst) give the tools, the make targets, what CI runs and its time, the release
run and the repository's folders.

## Documents

- [Specification](doc/spec.rst), with the floorplan, clocking and the speed grades
- [Interface](doc/interface.rst), the ports and registers as a testbench sees them
- [Integration notes](doc/integration.rst) and [hand-off views](doc/views.rst)
- [Design review](doc/design_review.rst)
- [Release notes](doc/release_notes.rst)
- [Verification notes](doc/verification.rst): proofs, mutants, margins, estimates and what the tests miss
- [Build and test](doc/build.rst)
- The run table `runs/runs.csv` and the record of each run that decided something in `runs/`
