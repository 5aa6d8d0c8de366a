# pec: RF-PWM edge calculator

`pec` turns one polar sample (16-bit amplitude, 16-bit phase) per core cycle into three edge pairs, one
pulse per carrier slot, for the delay-line converters of a 5G small-cell transmitter: 3686.4 Mpulse/s at
clk_core = 1228.8 MHz. Each of three lanes moves its pulse center by the carrier phase with a parabolic
Farrow interpolator, maps the interpolated amplitude to a width through an arcsin table, composes the two
edges and corrects each one with its converter's INL table. The block is one flat level in ASAP7 with nine
SRAMs, a regionally gated clock trunk and 16 scan chains, signed off at SS 0.63 V 100 C in the modes func
and shift.

Release 1.1 also suppresses a pulse whose corrected edges lie less than 16 fine codes apart. The speed
grades run it faster in the 1.0 outline with the 1.0 pins and abstract: the fast grade at 1290.24 MHz
(3870.72 Mpulse/s), the upper grade at 1351.68 MHz (4055.04 Mpulse/s), the top grade at 1413.12 MHz
(4239.36 Mpulse/s, timed at 707.6 ps) and the peak grade at 1474.56 MHz (4423.68 Mpulse/s, timed at
678.1 ps). Release 1.6, the one offered, holds s_axis_tready low while either reset port is low, so that
no beat is taken while a reset is asserted from power-up. It is an ECO on the routed database of 1.1 and
of each grade, so it exists in all five grades, and it supersedes releases 1.0 to 1.5. One probe at
1536 MHz (timed at 651.0 ps) was routed with every stage positive and the worst path at +14.9 ps; it is
not signed off or released ([run record](runs/peak.rst)).

![routed layout](runs/ready/pec_ready_routed.png)

The picture shows the routed 1.6 database of the base grade (191db7b16e48, `make ready-records`). The
[release notes](doc/release_notes.rst) list the pictures of the other databases.

## Status

Every figure in this README comes from the sign-off run recorded with `--record` for each 1.6 database at
commit 03cb369 and the project's own checks on it (`make NAME-checks`), with the run record
[runs/ready.rst](runs/ready.rst). Release 1.6 is v1.6, commit 704f54a, the commit that its release run built:
`make signoff SIGNOFF_ARGS=--release` in a fresh clone rebuilt the start databases and the five 1.6
databases bit for bit and gave SIGNOFF PASS and every own check passing for all five, exit status 0, in
107 min 36 s on 15 cores ([excerpt](runs/release16_excerpt.txt)). Later commits change documents only.

| Release | Release commit | Routed database (6_final.def sha256) | Sign-off | Open |
|---|---|---|---|---|
| 1.6, base grade, ECO on 1.1 | v1.6, 704f54a | 191db7b16e48 (`make ready`) | [SIGNOFF PASS](runs/ready/signoff_excerpt.txt), every own check passes | signed off; keeps 1.1's clock tree, whose output region insertion is +1.1 ps against 1.0 |
| 1.6, fast grade, ECO on 1.2 | v1.6, 704f54a | 1715bff2f9b6 (`make fast_ready`) | [SIGNOFF PASS](runs/fast_ready/signoff_excerpt.txt), every own check passes | signed off |
| 1.6, upper grade, ECO on 1.3 | v1.6, 704f54a | c5860f759e67 (`make upper_ready`) | [SIGNOFF PASS](runs/upper_ready/signoff_excerpt.txt), every own check passes | signed off |
| 1.6, top grade, ECO on 1.4 | v1.6, 704f54a | a17e32916e0e (`make top_ready`) | [SIGNOFF PASS](runs/top_ready/signoff_excerpt.txt), every own check passes | signed off |
| 1.6, peak grade, ECO on 1.5 | v1.6, 704f54a | a13ec3e81c0d (`make peak_ready`) | [SIGNOFF PASS](runs/peak_ready/signoff_excerpt.txt), every own check passes | signed off |
| 1.0 | v1.0, 3a06047 | 9a59d71a9cfe (`make`) | SIGNOFF PASS at its release | superseded by 1.6 |
| 1.1, ECO on 1.0 | v1.1, 5db64f5 | 8d4973617370 (`make eco`) | SIGNOFF PASS at its release, own trunk comparison fails (`signoff/pending`) | superseded by 1.6 |
| 1.2, fast grade | v1.2, 3fa21ed | 365d7d76a25e (`make fast-gds`) | SIGNOFF PASS at its release | superseded by 1.6 |
| 1.3, upper grade | v1.3, 35c93ad | 6f6f7a8488fe (`make upper-gds`) | SIGNOFF PASS at its release | superseded by 1.6 |
| 1.4, top grade | v1.4, bde16fb | 3801f3c3fd6f (`make top-gds`) | SIGNOFF PASS at its release | superseded by 1.6 |
| 1.5, peak grade | v1.5, 0e0576e | 5e7bd3ce29c2 (`make peak-gds`) | SIGNOFF PASS at its release | superseded by 1.6 |

Releases 1.0 to 1.5 can take a beat while a reset is asserted from power-up, because their TREADY is a
register that nothing defines until a reset request has passed its synchronizer. Their databases are
still the starts of 1.6, and `make` rebuilds each of them bit for bit; the
[release notes](doc/release_notes.rst) keep their figures and release runs.

Open in release 1.6 (details in the [verification notes](doc/verification.rst) and the
[run record](runs/ready.rst)):

- The reset ports are asynchronous. At the one clk_dfe edge whose setup or hold window a port's fall
  meets, pec and the DFE can see the handshake differently (*pec interface*, Requests that meet). No
  test drives that edge.
- In the base grade the worst setup path, rst_core_n into its synchronizer, has +4.9 ps, 2.7 ps less than
  in 1.1, because the port's input buffer also drives the TREADY gate beside it.
- The base grade keeps 1.1's clock tree, whose output region insertion is +1.1 ps against 1.0 where the
  own comparison allows less than 1 ps. `make signoff` does not run that comparison for 1.6; it was run by
  hand and recorded.
- The power-up test with rst_core_n alone low passes from two-state starts only. In a four-state probe
  lane 0 sent no pulse, because the clk_dfe side, which no reset touched, stayed unknown. The
  specification does not say whether power-up needs both resets.
- Slot codes and the 34-cycle latency are still to be agreed with the converter array and the DPD alignment.
- One mutant of sign-off's draw survives (29 of 30), an inverted test enable on lane 1's clock gate that
  changes no port. Only the project's own gate bench catches it.
- An extra bench and proofs answer the seed 2 and 3 survivors but do not count at a release, and one proof
  holds only for resets of at least 7 core edges (the specified minimum is 8).
- No bench run reaches the clamp cases of the 1.1 narrow filter, which a proof covers instead.
- Sign-off's `rtl` check is not a full proof (1,247, 1,242, 1,244, 1,252 and 1,257 of 25,147 compare
  points in the base, fast, upper, top and peak grades rest on random cycles). The project's own proofs
  cover every output and SRAM input.
- The project's own IR check uses a flat 10% input activity, not the workload.
- SRAM timing, power and IR figures are estimates from a typical-only model, the SRAMs have no layout in
  the GDS, and power at SS and FF is our own estimate.
- Margins are thin (worst setup +4.9 ps in the base grade, worst hold +6.0 to +9.8 ps), each speed grade
  was implemented once, and 1.3's stage budget was written down after its first attempt. 1.4's and 1.5's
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
- The 1.6 ECO script repeats the start-locking steps of the 1.1 ECO script, and the 1.6 design bench
  target repeats the shape of the extra bench's run loop (a scan for duplicated code lists both). The 1.1 files stay as they are, so
  that released inputs do not change.

## Targets and results

Each column is a 1.6 database, an ECO that adds one cell to its start and keeps the start's placement and
clock tree. The [release notes](doc/release_notes.rst) give the figures of 1.0 to 1.5. Synthesized cell
counts are sign-off's, of the 1.6 copy synthesized with the start's settings, which leave out the nine SRAMs
that the synthesis report counts.

| Target | Specification | Source | 1.6 base | 1.6 fast | 1.6 upper | 1.6 top | 1.6 peak |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Figures from | | sign-off run with `--record` at 03cb369, `make NAME-checks` | [record](runs/ready/signoff_excerpt.txt) | [record](runs/fast_ready/signoff_excerpt.txt) | [record](runs/upper_ready/signoff_excerpt.txt) | [record](runs/top_ready/signoff_excerpt.txt) | [record](runs/peak_ready/signoff_excerpt.txt) |
| Throughput | at least 3686.4 Mpulse/s (fast: 3870.72, upper: 4055.04, top: 4239.36, peak: 4423.68) | bench `+test=workload` (sign-off `bench`, `goals`) | 3686.4 | 3871 at 775.0 ps | 4055 at 739.8 ps | 4240 at 707.6 ps | 4424 at 678.1 ps |
| Latency, west port to east port | at most 34 core cycles at the shipped setting | sign-off `goals`, `make ready-check-latency` | 34 (33 even, 34 odd) | 34 | 34 | 34 | 34 |
| Latency, every accepted setting | at most 34 | `make ready-check-latency` | 24, 29, 34 at ITERATIONS = 1, 2, 3 | 24, 29, 34 | 24, 29, 34 | 24, 29, 34 | 24, 29, 34 |
| No transfer in reset | TREADY low while a reset is asserted, from any start state | `make ready-check-powerup`, `ready-check-reset-x`, sign-off `bench`, `gatesim` | low at every clk_dfe edge with a port low, from all-ones and 8 random starts; the 1.1 RTL fails 16 of 27 runs | the same copy | the same copy | the same copy | the same copy |
| Size | about 43,400 cells (first estimate 50,000) | sign-off `size`, `placement` | 43,417 synthesized, 46,665 placed | 44,170 synthesized, 45,601 placed | 43,705 synthesized, 45,516 placed | 42,907 synthesized, 45,240 placed | 43,489 synthesized, 45,621 placed |
| ECO size | one cell, no start cell moved | sign-off `frozen`, `goals` | 1 cell added, 4 nets rerouted | 1, 4 | 1, 4 | 1, 4 | 1, 4 |
| clk_core at SS, setup (1228.8 MHz; fast 1290.24 MHz; upper 1351.68 MHz; top 707.6 ps; peak 678.1 ps) | slack not negative | sign-off `slack`, `runs/NAME/timing_func_SS_setup.txt` | +4.9 ps (rst_core_n into its synchronizer), TREADY port +170.0 ps | +13.7 ps, reset ports +164.7 ps, TREADY port +337.5 ps | +18.1 ps, reset ports +177.5 ps, TREADY port +300.7 ps | +20.8 ps, reset ports +151.6 ps, TREADY port +238.2 ps | +19.8 ps, reset ports +133.7 ps, TREADY port +224.5 ps |
| Hold, every mode and corner | slack not negative | sign-off `slack` | +9.7 ps | +9.8 ps | +6.0 ps (shift FF, rst_core_n through the gate) | +9.1 ps | +8.6 ps |
| Trunk delay to each gate | at most 130 ps | `runs/NAME/trunk_report.txt` | 107.1 to 116.3 ps (SS) | 106.7 to 115.8 ps | 106.7 to 115.6 ps | 106.5 to 115.9 ps | 106.5 to 115.7 ps |
| Tap spread | at most 20 ps | trunk report | 9.2 ps (SS) | 9.2 ps | 8.9 ps | 9.4 ps | 9.2 ps |
| Insertion to any flop or SRAM | at most 350 ps | trunk report | 250.3 ps (SS) | 266.0 ps | 244.9 ps | 238.5 ps | 249.3 ps |
| clk_core skew across regions | at most 80 ps | trunk report | 15.1 ps (SS) | 19.2 ps | 23.5 ps | 15.8 ps | 16.2 ps |
| clk_dfe against clk_core at unpack | within 40 ps | trunk report | -0.7 ps (SS), +5.1 ps (FF) | +1.6, +7.2 ps | +2.2, +9.0 ps | -6.1, -10.1 ps | +1.7, +3.4 ps |
| Port registers from the mean arrival | within 30 ps | trunk report, sign-off `clocks` | 6.8 ps (SS), 2.9 ps (FF) | 5.3, 6.5 ps | 12.2, 6.9 ps | 7.0, 5.4 ps | 8.9, 5.5 ps |
| Regional gate enables (known risk) | setup met | trunk report | at least 380.2 ps of slack at SS | at least 233.9 ps | at least 205.1 ps | at least 188.8 ps | at least 265.3 ps |
| Flops behind regional gates | at least 85% | trunk report | 94.9% (7,815 of 8,239) | 94.9% | 94.9% | 94.9% | 94.9% |
| Utilization, aspect | 56%, 1.4:1, outline fixed at freeze | `make NAME-check-routed`, sign-off `frozen` | 58.9% routed, 1.400, 1.0 outline | 58.1% | 58.5% | 58.2% | 58.7% |
| SLVT share | at most 35% of cells | `scripts/check_vt_mix.py` | 10.5% | 10.7% | 11.3% | 12.9% | 15.7% |
| Signal layers | M1 to M7 | sign-off `routing`, `scripts/check_routed.py` | none above M7 | none above M7 | none above M7 | none above M7 | none above M7 |
| Static IR drop per rail | at most 3% | sign-off `ir`, `make NAME-check-ir` | 2.77% (sign-off); own check 2.97% VDD, 2.72% VSS | 1.53%; 2.07%, 1.90% | 1.59%; 2.18%, 1.72% | 1.67%; 1.96%, 1.76% | 1.74%; 2.28%, 1.96% |
| Scan | 16 chains through every flop | `make NAME-check-scan-shift` | 16 chains, 8,239 flops, shift simulation clean | the same | the same | the same | the same |
| Outputs after reset | no unknown bit, word held through reset, TREADY low from the first clk_dfe edge | `make ready-check-reset-x` | none, held from the first reset edge | the same copy | the same copy | the same copy | the same copy |
| Regional gates | follow enable and scan_en | `make ready-check-clock-gates` | every cycle of every phase | the same copy | the same copy | the same copy | the same copy |
| DRC, LVS | clean | sign-off `drc`, `lvs` | clean | clean | clean | clean | clean |
| Coverage | 90% of lines and branches | sign-off `coverage` | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants | 26 of 30, 14 of 20 | sign-off `mutants` | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Timing models | stand for the block's ports | `make NAME-check-models` | within 0.49 ps at SS and FF | within 0.53 ps | within 0.50 ps | within 0.63 ps | within 0.46 ps |
| Power at the workload (estimate) | (recorded) | sign-off `power` (TT) | 69.8 mW | 72.8 mW | 76.8 mW | 80.3 mW | 84.3 mW |

## Building and testing

The project needs the installed sign-off command `signoff`, and only its SIGNOFF PASS signs a release off.
Synthesis, placement and routing, four-state simulation and equivalence run on the team's own tools, which
[tools/README.rst](tools/README.rst) names with their versions and the step that each one runs.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's function checks, synthesis and the flow through placement with the placed-database
checks, equivalence and `signoff run --early` for 1.0 and the four speed grades, the function checks of
1.1, and the function checks and TREADY tests of 1.6. A whole run took 777 s (13 min 0 s with `.ci/run`'s
installs) on 15 cores at commit 704f54a, in a fresh clone with an empty HOME, with the four grades side by
side on 3 threads each.

Release 1.6 is rebuilt from a clean checkout to GDS in its five grades, with the databases it starts from,
every sign-off and every own check, by:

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
