# Riverside-CSI

Riverside-CSI is the rank and PMI search engine of a handset modem's CSI reporting path: a hard macro in
ASAP7 that computes 5G NR Type I single-panel CSI (four CSI-RS ports, four receive antennas, 18 subbands a
report) for one downlink carrier at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C). Four copies abut west to
east. Each copy keeps its own carrier's channel estimates, passes the estimate stream east and the report
chain west, triangularizes each subband's channel with three Householder reflections, scores the 96
codebook candidates from R, and chooses rank, wideband PMI and subband PMIs jointly.

![Routed layout](runs/route.png)

The routed macro of run 32 (revision 1.3), 151.2 x 226.8 um: M2 blue, M3 green, M4 red, M5 amber, M6 purple
and M7 teal; M8 and M9 straps and cell boundaries in outline. The empty fields are the six SRAMs (two channel
buffers on the west edge, two R buffers in the middle of the north half, two score buffers on the east
edge), and the north-east corner is the keep-out. The congestion map of its global route is
`runs/congestion.png`.

## Status

Revision 1.4 mends the scores of channels whose singular values spread widely, such as one or two strong
layers over faint noise. The subband base and the lanes of both macros now form every determinant as a sum
of squares from R: R for the lanes, adj(R) formed exactly, the rank 2 determinants as squared 2x2 minors of
`R W` and rank 3 as `16 |adj(R)^H c4|^2` (plan, Scores). The model, the RTL, the lane and back-end unit
tests, the bench vectors and `make model-accuracy` with its one- and two-layer draws changed together, at
`fb029d9` to `e62884a`. A chain still takes 24 cycles at 941 ps.

Revision 1.4 is not signed off, and its layout does not meet timing yet. Run 36, a clean clone of `217a4b4`
at twelve threads, took the two-lane macro to detailed routing with no global route overflow, but setup
misses in the new lanes: -19.9 ps after placement, -51.6 ps after the clock tree and -62.1 ps after global
route (lane 0's minor sums, launched and captured on two parts of the lane's split clock gate 61 ps apart,
and lane 1's value sums). Its detailed route had not ended when these notes were written, and sign-off has
not run on it. `4db88b6` puts the minor and value sums through carry-save adders and halves the pick
fanout; a placement of that logic ends placement repair at 0.0 ps, and no layout of it has run past the
tree. The four-lane macro (run 37, same commit as run 36, 16 pitches) is in global routing, after -55.7 ps
at placement and -79.3 ps after the tree. Every layout figure of the table below the next one is revision 1.3's (run 32), which no
longer matches the RTL.
The rows of the next table name the commit or run that gave them.

| Target | Specification | Revision 1.4 | Check | State |
|---|---|---|---|---|
| Scores against the channel's own determinants, Gaussian and one- and two-layer draws and two fixed channels (plan, Scores) | within `max(0.05, (15 + sigma_1 / 2^9) / sigma_min)`; against R within `c + (1.5 + sigma_1 / 2^10) / sigma_R` | 0 of 407,232 and 0 of 412,992 scores outside; worst against the channel 0.024 (rank 1), 0.39 (rank 2), 0.88 (rank 3), 2.28 (rank 4) in the one-layer draws; the model of revision 1.3 has 46,469 scores outside | `make model-accuracy` at `fb029d9`, fails on scores moved by 0.1 | met, with the known cases of the plan open (see Open) |
| Report of the channel `H = 12000 + 250 I` with offsets 4,727 and 0 | rank 1 | 0x00_0003_A068 0x20_0000_0000 (rank 1, sum 237,672); with `RANK_ALLOW` 0x2, 0x08_0003_96EA (235,242); the RTL of revision 1.3 gives 0x08_0003_AA0A for both | bench `test=extreme`, at `5f78431` | met |
| Bench, every report and APB read bit-exact with the model | BENCH PASS | 16 of 16 items, 12 runs, 3,454 cycles a report | sign-off bench at `217a4b4` | met |
| Mutants caught | 85% and 70% | 93.3% and 95.0%; survivors 30 and 95, proved equal by `make mutant-proofs` (30, 95, 109 and 18 proved, the five bad cases fail) | sign-off mutants at `217a4b4` | met |
| Coverage, lines and branches | at least 90% | 100% and 100%; 8 of 1,488 points left out for two listed reasons | sign-off coverage at `217a4b4` | met |
| Lane unit test at 2, 3, 4 and 6 lanes | bit-exact with the model, on time | LANE PASS, 6,400 chains a lane count a run | `make test-lane` | met |
| Two-lane layout to global routing | setup and hold met | placement -19.9 ps (TNS -2.3 ns); tree -51.6 ps, hold +9.4 ps; global route 0 overflow (M3 54.8%), -62.1 ps, hold +15.8 ps; 53.6% utilization with scan flops, 54.6% placed | run 36 at `217a4b4` | setup not met; detailed route and sign-off not finished |
| Placement of the carry-save sums | timing met before the tree | 0.0 ps, no violating endpoint after repair | `make cts` of the logic of `4db88b6`, three threads | met at placement; tree and later not recorded |
| Four-lane layout as far as global routing | the same as before | 16 pitches (54.9% at 15); placement -55.7 ps, tree -79.3 ps; global route running | run 37 at `217a4b4` | not met: outline and setup |
| Four-lane function | the same as two lanes; at most 1,800 cycles a report | sign-off function groups PASS: 16 of 16 bench items, 1,735 cycles a report, mutants 93.3% and 90.0% (survivors 30, 94 and 107), coverage PASS; model check, schedule bench, bad inputs and reports against the two-lane macro's pass | `make lanes4-ci` in the CI run at `418b7db` | met |

Revision 1.3 builds the two-lane macro from one source: the rank restriction of revision 1.2, which was an
ECO on release 1.1's block, is in the RTL, bench, model and generator. It mends three faults that both
macros share: the QR keeps its inner products' precision into the weights (weak channels were off by up to
1.0 in log2), the chain ports are low from the second `core_clk` edge after `chain_rst_n` falls and rise no
earlier than the third after release, and the shift-mode reset exceptions give their true reason.

Revision 1.3 is signed off with `--record`: run 32, one build from a clean clone of `ce7617e` at twelve
threads (`make gds`, `make flow-reports`, then the own checks and `signoff run`, the parts of `make signoff`),
judged with the sign-off configuration of `8f9689e`, gave SIGNOFF PASS (28 checks; frozen, antenna, rebuilt,
levels, faults and record not applicable), and wrote the figures of `runs/signoff.csv`. Every check of our own
passed and failed on its bad inputs. `signoff run --release` on the same build, at `324e0b4` with the
committed record, gave SIGNOFF PASS under the release bars (29 checks, the record among them). Records:
`runs/17-revision-1-3.rst`.
Each figure below is run 32's unless it names another run or commit.

| Target | Specification | Measured | Check | State |
|---|---|---|---|---|
| Weak channel of the review (row F1): exact R and scores | R within its rounding tolerance | `make test-qr`: 18 orthogonal channels, worst 2.00 LSB at 0.66 of its tolerance; rank 1 scores 5,302 and 5,304 against 5,303.1 (the old RTL fails with 89 errors) | QR unit test, at `eaccb39` | met |
| Scores against the channel's own determinants, from 0.01 of full scale | 0.05 in log2; ranks 3 and 4 within 15 / sigma below 300 LSB | ranks 1 and 2 within 0.018, rank 3 0.031, rank 4 0.056 at sigma 19 LSB (the old model: 0.177 and 1.019) | `make model-accuracy`, fails on scores moved by 0.1 | met |
| Chain ports in `chain_rst_n` (row F2) | no transfer from the third edge after assertion to the third after release | every edge of both windows checked in `test=chain_reset`; ports one edge late or released one edge early fail | bench, `make bench-bad`, at `b31e0fa` | met |
| Gated chain ports against their budget | output setup and hold not negative | +51.2 ps (`u_rst_chain.second_stage` to `rpt_out_valid`, func, SS) | sign-off slack | met |
| Bench, every report and APB read bit-exact with the model | BENCH PASS | 16 of 16 items, 12 runs | sign-off bench | met |
| Bench on the synthesized and final netlists | BENCH PASS | 24 of 24 items | sign-off gatesim | met |
| Final netlist against the RTL, register by register | proved equal | 7 of 7 items; 24 of 43,719 compare points rest on 20,000 random cycles, and the gram terms fed by the merged sign copies of `value_sixty_five` on the random runs | sign-off rtl | met |
| Report time, sustained, two lanes | at most 3,600 cycles | 3,454 cycles | sign-off goal, bench `test=workload` | met |
| Outline | 151.2 x 226.8 um | 34,292.2 um2 (151.2 x 226.8 um) | sign-off goal | met |
| Mutants caught | 85% and 70% | 100% (30 of 30, one more proved equivalent) and 90.0% (18 of 20); survivors 92 and 109, proved equal by `make mutant-proofs` | sign-off mutants | met |
| Coverage, lines and branches | at least 90% | 100% and 100% with 4 listed exclusions | sign-off coverage | met |
| No control output unknown after reset (R9) | four-state simulation | 0 unknown samples | `make fourstate` | met |
| Scan shift through every chain | all 8 chains | 8 of 8 pass, 14,301 scan flops (2,010 to 2,011 a `core_clk` chain, 225 on `apb_clk`) | `make scan-shift` | met |
| Setup, func, shift and capture, SS, TT and FF, 5% OCV | not negative | +11.2 ps (func, SS) after 130 SLVT swaps | sign-off slack | met |
| Hold, func, shift and capture, SS, TT and FF, 5% OCV | not negative | +2.8 ps (shift and capture, FF), +5.6 ps (func, FF) | sign-off slack | met |
| Clock insertion at SS, every sink with SRAM clock pins | at most 350 ps | 296.1 ps at `u_qr.u_rsqrt.root_sum[11]`; SRAM clock pins 219.2 to 275.7 ps | `make check-clock`, extracted | met |
| Clock skew at SS, every sink | at most 80 ps | 76.9 ps, from `u_rbuf0`'s clock pin (219.2 ps) | same | met, 3.1 ps to spare |
| Registers at ports near the mean clock arrival | sign-off clocks | 26.0 ps of port skew, 23.5 ps of clock slew | sign-off clocks | met |
| Slew, capacitance, fanout | Liberty's limits | none over, SS, TT and FF | sign-off electrical | met |
| Routing, DRC, LVS | no violation; kit deck clean; pins on their nets | 0 router violations; 0 DRC errors beyond the stock markers; LVS 7 of 7 | sign-off routing, drc, lvs | met |
| Static IR drop | at most 2% per rail | 1.21% (8.46 mV, VSS) | sign-off ir | met |
| Power at the workload | recorded | 70.2 mW, 33.9 mW of it in the SRAMs (typical-only models) | sign-off power | estimate |
| Liberty views against the macro's own timing | within 10 ps | func at SS, TT and FF: 1,322 arcs, worst 0.6 ps; shift and capture at SS and FF: 1,336 and 1,356 arcs, worst 1.1 ps | `make views views-compare` | met |
| Standalone SDC against the project's constraints, port slack | within 2 ps (our own limit) | worst 0.37 ps over func, shift and capture at SS and FF | `make views` | met |
| LEF against the floorplan and the keep-out | outline, pin sides, west and east pins alike, no M1 to M7 in the keep-out | PASS, 8 checks | `make views` | met |
| Two-instance abutment, SS and FF | setup and hold met across the seam | worst setup 140.3 ps (SS), worst hold 87.2 ps (FF); 116 of 116 pins, 42 M8 straps, 463 M1 and 463 M2 rails and 80 M6 straps meet; no DRC marker within 5 um of the seam beyond one copy's | `make abutment` | met |
| Model check | bench outputs equal the reference model | PASS | `make check-model` | met |
| SLVT share | at most 32% of cells | 2.0% (2,046 of 103,495) | `make check-cells` | met |
| Utilization | at most 54% at the outline | 50.0% synthesized with scan flops, 52.9% routed | flow, `make check-cells` | met |
| Hold buffers (review R12) | about 2,400, within the 6,000 budgeted for repair and the tree | 4,032 (2,084 scan shift, 1,193 SRAM inputs, 384 chain ports, 331 register to register, 40 other) | `make hold-classes` | met the budget |
| Cells | about 100,000 planned with LANES = 2 after the lane rule (first estimate 50,000); at most 150,000 synthesized | 97,100 synthesized, 103,495 routed (taps, filler and decap aside) | sign-off design, placement | met the limit, twice the first estimate |
| Four-lane function | the same as two lanes; at most 1,800 cycles a report | 16 of 16 items, 1,746 cycles; 96.7% and 85.0%; 100% and 100% | the function checks of `make lanes4-ci` at `4d0a0a1`, and CI | met |
| Mutant proofs 92, 109, 102 and 18 on the changed QR | proved equal | all four, and the five bad cases fail | `make mutant-proofs` at `4d0a0a1` | met |
| Four-lane layout as far as global routing | no overflow | run 33 (`ce7617e`): placement -0.5 ps; 0 overflow; -1.7 ps and +15.2 ps after repair | `make lanes4-global-route` | met as far as before; later stages open |

The ECO of revision 1.2 (`eco/`, `signoff/riverside_csi_rank.toml`) is no longer built: its patches are in
the source. Its scripts and patches run at `913cd83`, the last commit that builds it, and were released at
tag `v1.2` (`0c8a16b`).

Revision 1.2 and release 1.1 are described below as released; the `eco-*` targets
that their tables name run at `913cd83`. Revision 1.2 adds the rank restriction (`CTRL.RANK_ALLOW`, bits 11:8, `ID`
0x4353_4902) as an ECO on the routed block of release 1.1, with no start cell moved. It is released as tag
`v1.2`: run 27, one `make signoff THREADS=12` in a fresh clone of `845bbc4` with an empty build folder and
home, rebuilt the v1.1 base from synthesis and the ECO on its final database. With `--record`, the base gave
SIGNOFF PASS (28 checks) and the ECO block SIGNOFF PASS (29 checks, frozen and goals included), both
leaving the committed `runs/signoff.csv` unchanged, and every own check of both passed and failed on its
bad inputs. `signoff run --release` on the same build gave SIGNOFF PASS for the base (29 checks) and for
the ECO block (30 checks, the record among them). Run 27's ECO files equal run 26's byte for byte from the
patch to the GDS, and its base equals run 22's at every stage output but the global route database. Open:
the route's extra nets and the weaknesses listed below. Records: `runs/15-release-1-2.rst`.

| Target | Specification | Release 1.1 (run 20) | Revision 1.2 (run 27 at `845bbc4`; run 26 gave the same) | Check | State of 1.2 |
|---|---|---|---|---|---|
| Reports with every rank allowed equal release 1.1's | bit for bit | | the eleven runs' expected reports equal, byte for byte | `make eco-reports-equal` | met |
| Bench with masks, bit-exact with the model | BENCH PASS | 15 of 15 items | 16 of 16 items, twelve runs with `masks` | sign-off bench, ECO configuration | met |
| Model check on the patched copy | PASS | PASS | PASS, 12 runs | `make eco-check-model` | met |
| Mutants caught | 85% and 70% | 96.7% and 85.0% | 96.7% and 85.0% | sign-off mutants, ECO configuration | met |
| Coverage, lines and branches | at least 90% | 100% and 100% | 100% and 100% | sign-off coverage, ECO configuration | met |
| Edited block against the patched synthesis | proved equal | | 6 of 6 items, before routing | sign-off equiv on the edit stage | met |
| Start cells moved | 0 | | 0, and 0 resized by the edit | sign-off frozen | met |
| Cells added | at most 700 | | 615: 50 registers, 179 copied cone cells, 365 patch cells, 21 repair buffers | sign-off frozen | met |
| Nets routed again | only touched nets (our aim); at most 3,100 (our bound) | | 886 touched nets and 2,757 untouched nets at risk of DRT-1231 | sign-off frozen, goal | aim not met; see Open |
| Setup, func, shift and capture, SS, TT and FF | not negative | +0.5 ps (func, SS) | +10.3 ps (func, SS) after 8 SLVT swaps | sign-off slack, 54 items | met |
| Hold, func, shift and capture, SS, TT and FF | not negative | +0.6 ps (shift and capture, FF) | +0.7 ps (shift and capture, FF), +2.8 ps (func, FF) | sign-off slack, 54 items | met |
| Routing | no violation | 0 | 0 after one route round (63 min, 35.6 GB peak in run 27 beside other work; 44.5 min, 36.6 GB in run 26) | sign-off routing, drc, lvs | met |
| Electrical | Liberty's limits | none over | 0 slew and capacitance misses | sign-off electrical | met |
| Sign-off of the ECO block | SIGNOFF PASS | PASS, `--record` and `--release` | PASS with `--record` (29 checks, frozen and goals included) and with `--release` (30 checks, record included) | `signoff run`, ECO configuration | met |
| v1.1 base in the same release run | SIGNOFF PASS | | PASS with `--record` (28 checks) and with `--release` (29 checks, the record among them), figures equal to release 1.1's | `signoff run`, base configuration | met |
| Two ECO runs from the same base database | equal files | | 13 of 13 files equal, from the patch to the GDS (runs 26 and 27) | `scripts/repeat/compare_builds.py` as in `make eco-compare` | met |
| Own checks of the ECO block | PASS, each failing on its bad input | PASS | clock, SLVT 2.1%, scan shift of 8 chains with the new lengths, hold classes, abutment timing, geometry and DRC, four-state, model check, views, views-compare (0.8 ps worst), port slack (0.52 ps worst), LEF equal to release 1.1's: PASS | `make eco-own-checks` | met |

In run 27 the v1.1 base, built from synthesis in the same clone, repeated run 22's files and every one of
its reports, and its sign-off figures equal the committed ones, so the base's rows of `runs/signoff.csv` are
release 1.1's. The ECO stages ran by `make eco-final` in the same clone beside the base's own checks, once
the base's final database was built; `make signoff` then found them built (`runs/15-release-1-2.rst`).

Release 1.1 (tag `v1.1`) is signed off: run 20, one `make signoff THREADS=12` in a fresh clone of `cfe798f`
with an empty build folder and home, gave SIGNOFF PASS with `--record` (28 checks), and `signoff run
--release` on the same build gave SIGNOFF PASS under the release bars (29 checks). Every check of our own
passed, the DRC of two abutted copies included, and each failed on its bad inputs. Release 1.1 adds the
capture mode, the DRC of two abutted copies, a build that repeats and proofs of two control mutants. Run 20
wrote the same `runs/signoff.csv` as run 19, an earlier clean build of the same flow at `3b7d6ed`, and every
flow figure recorded for run 19 repeated. Run 22, a clean build of the same flow at `219bb98` on the
current build machine, repeated run 20's timing and swaps. Release 1.0 is tag `v1.0` (run 15 at `3a65ead`). Run
records are in `runs/` (`runs/14-release-1-1.rst` for runs 16 to 20, `runs/15-release-1-2.rst` for runs 22
to 27).

The RTL of release 1.1 is frozen at two lanes (commit `562badd`: the RTL of `a10c6ce` with `LANES = 2` as its
only default). Every figure in the table below comes from run 20 at `cfe798f`, and run 19 gave the same.

| Target | Specification | Measured | Check | State |
|---|---|---|---|---|
| Bench, every report and APB read bit-exact with the model | BENCH PASS | 15 of 15 items | sign-off bench | met |
| Bench on the synthesized and final netlists | BENCH PASS | 22 of 22 items | sign-off gatesim | met |
| Final netlist against the RTL, register by register | proved equal | 7 of 7 items; 24 of 43,167 compare points rest on 20,000 random cycles | sign-off rtl | met |
| Report time, sustained, two lanes | at most 3,600 cycles | 3,454 cycles | sign-off goal, bench `test=workload` | met |
| Outline | 151.2 x 226.8 um | 34,292.2 um2 (151.2 x 226.8 um) | sign-off goal | met |
| Mutants caught | 85% and 70% | 96.7% and 85.0%, main testbench alone as a release counts them; 92 and 109 proved equal by `make mutant-proofs` | sign-off mutants | met |
| Coverage, lines and branches | at least 90% | 100% and 100% with 5 listed exclusions | sign-off coverage | met |
| No control output unknown after reset (R9) | four-state simulation | 0 unknown samples | `make fourstate` | met |
| Scan shift through every chain | all 8 chains | 8 of 8 pass, 14,121 scan flops | `make scan-shift` | met |
| Setup, func, shift and capture, SS, TT and FF, 5% OCV | not negative | +0.5 ps (func, SS) after 62 SLVT swaps | sign-off slack | met |
| Hold, func, shift and capture, SS, TT and FF, 5% OCV | not negative | +0.6 ps (shift and capture, FF), +3.2 ps (func, FF) | sign-off slack | met |
| Clock insertion at SS, every sink with SRAM clock pins | at most 350 ps | 303.6 ps at `u_chbuf1.macro_write_data[54]`; SRAM clock pins 252.0 to 290.9 ps | `make check-clock`, extracted | met |
| Clock skew at SS, every sink | at most 80 ps | 51.6 ps | same | met |
| Registers at ports near the mean clock arrival | sign-off clocks | 21.0 ps of port skew, 22.3 ps of clock slew | sign-off clocks | met |
| Slew, capacitance, fanout | Liberty's limits | none over, SS, TT and FF | sign-off electrical | met |
| Routing, DRC, LVS | no violation; kit deck clean; pins on their nets | 0 router violations; 0 DRC errors beyond the stock markers; LVS 7 of 7 | sign-off routing, drc, lvs | met |
| Static IR drop | at most 2% per rail | 1.20% (8.4 mV) | sign-off ir | met |
| Power at the workload | recorded | 70.1 mW, 33.9 mW of it in the SRAMs (typical-only models) | sign-off power | estimate |
| Liberty views against the macro's own timing | within 10 ps | func at SS, TT and FF: 1,322 arcs, worst 0.6 ps; shift and capture at SS and FF: 1,328 and 1,340 arcs, worst 0.8 ps | `make views views-compare` | met |
| Standalone SDC against the project's constraints, port slack | within 2 ps (our own limit) | worst 1.05 ps over func, shift and capture at SS and FF | `make views` | met |
| LEF against the floorplan and the keep-out | outline, pin sides, west and east pins alike, no M1 to M7 in the keep-out | PASS, 8 checks | `make views` | met |
| Two-instance abutment, SS and FF | setup and hold met across the seam | worst setup 285.3 ps (SS), worst hold 69.8 ps (FF); 116 of 116 pins, 42 M8 straps, 463 M1 and 463 M2 rails and 80 M6 straps meet; no DRC marker within 5 um of the seam beyond one copy's | `make abutment` | met |
| Model check | bench outputs equal the reference model | PASS | `make check-model` | met |
| SLVT share | at most 32% of cells | 2.1% (2,101 of 101,481) | `make check-cells` | met |
| Utilization | at most 54% at the outline | 49.4% synthesized with scan flops, 52.2% routed | flow, `make check-cells` | met |
| Hold buffers (review R12) | about 2,400, within the 6,000 budgeted for repair and the tree | 3,609 (1,317 scan shift, 1,317 SRAM inputs, 411 chain ports, 520 register to register, 44 other) | `make hold-classes` | met the budget |
| Cells | about 100,000 planned with LANES = 2 after the lane rule (first estimate 50,000); at most 150,000 synthesized | 95,462 synthesized, 101,481 routed (taps, filler and decap aside) | sign-off design, placement | met the limit, twice the first estimate |

## Closed and open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table
(`doc/design_review.rst`), the integration notes (`doc/integration.rst`, with run 32's figures), the
bit-exact model (`model/`) and its accuracy check, the RTL at two lanes, the self-checking testbench with
the schedule and SRAM request checks and the model check, coverage, the four-state simulation, the
constraints of the three modes (func, shift and capture), and the flow from synthesis to GDS: scan chains
stitched again by clock leaf, port buffers, an SLVT clock tree with split gates, a balance step and SRAM
clock buffers on the register tree, repair at SS and FF with hold repair of the shift and capture paths,
routing with no violation, an electrical repair stage on the routed block, filler, extraction, SLVT swaps
and slower-flavour hold swaps on the routed block, GDS, and the hand-off views with a standalone SDC and
early and late Liberty of each mode. The project's own checks run in `make signoff`, the DRC of two
abutted copies among them, and each has failed on its bad inputs. Two builds of one commit at twelve
threads give equal files at every stage output but the global route database (see below), and run 20
repeated run 19's sign-off figures exactly.

Open:

- Revision 1.4, timing: the new lanes miss setup in run 36 (-62.1 ps after global route) on their minor
  and value sums, helped by 61 ps of skew between two parts of lane 0's split clock gate. `4db88b6` mends the
  sums and meets placement, but the macro has not been laid out with it, so revision 1.4 has no routed
  block that meets timing and is not signed off. The four-lane macro misses by more (-79.3 ps after the tree).
- Revision 1.4, four-lane outline: with the new lanes the four-lane netlist needs 16 strap pitches (172.8 x
  259.2 um, 48.3% with scan flops) under the floorplan rule of 54%; at the specification's outline of 15
  pitches it would stand at 54.9%. The die area goal of the four-lane limits is therefore missed, and the
  lanes' area (about 1,420 um2 each against 886 before) is the cause.
- Revision 1.4, accuracy (plan, Scores, and design review rows G1, G2 and G4): a port a few LSB strong
  beside strong ports makes the QR's reflection non-unitary (a rank 2 score 1.44 too high in the case of
  G1); pivots of a few LSB once R reaches half of full scale can read 0 in ranks 1 and 2, since R for the
  lanes moves in steps of 4 or 8 LSB there; and a pivot that the QR leaves at exactly 0 loses the whole
  determinant. No test holds these cases yet.
- Revision 1.4: `ID` still reads 0x4353_4902, so software cannot tell it from revisions 1.2 and 1.3.
- Revision 1.3: no `make signoff` has run in one go from a clean checkout of the signed-off commit; run 32
  ran its parts by hand in a clean clone of `ce7617e`, and its sign-off configuration and record are those
  of `8f9689e` and `324e0b4`.
- Revision 1.3: the rtl check proved the gram terms of both lanes only over its random runs, since
  synthesis merged the sign copies of `value_sixty_five` (bits 8:2) into one register; revision 1.4 has no
  such unit and its sign-off configuration no such entry.
- Revision 1.3: the clock skew at SS of `make check-clock` is 76.9 ps against 80 ps, set by the early clock
  pin of the R buffer `u_rbuf0` (219.2 ps); run 29 had 54.2 ps.
- Release 2.0: the four-lane layout of run 33 (`ce7617e`, the present RTL) reaches global routing with no
  overflow; `make signoff VARIANT=lanes4` is not written.
- Accuracy: the bounds of `make model-accuracy` rest on its draws (4,302 channels at seed 1) and on the
  constants derived in the plan; no proof covers every channel in range.
- Release 2.0: the four-lane macro is placed and globally routed only. Detailed routing, extraction, sign-off
  timing, the layout checks, the views, `make signoff VARIANT=lanes4` and its release run follow.
- Release 2.0, clock: the tree-stage estimate of insertion at SS (339.8 ps) meets 350 ps but keeps only 10 ps
  of the 21 ps that extraction has taken off before, so the extracted figure decides.
- Release 2.0, bench: at four lanes the schedule bench lets a lane's clock gate stay open up to 25 cycles
  longer at each report boundary, since it cannot see lane starts, so a shorter tail error would pass there.
  The QR's `busy` stuck at 1 survives at four lanes too (94 in that draw); its proof in `make mutant-proofs`
  (case 95) runs on the QR unit, which the lane count does not change. Survivor 107 of the four-lane draw
  leaves lane 2's `stage2_valid` out of the reset. The lane's reset comes from the engine reset synchronizer
  and lasts more than one cycle, after which `log_start` is low, so we take it as equal in the design, but
  no proof has run: the lane miter resets for one cycle only.
- Release 2.0, repeat: the four-lane global route ran on one thread, but its database has not been built
  twice and compared.
- Revision 1.2's ECO (not built now, see Status): its route takes the wires off 2,757 untouched nets that
  the window check finds at risk of DRT-1231 beside the 886 touched nets, so the aim of routing only touched
  nets was not met, and `make eco-repeat` never ran.
- The source keeps the default transfer after an APB reset at a mask of 0, which acts as 0xF. The
  unit test of the register block takes 0 and 0xF as equal in the core's copy, so it would not see a
  committed 0 arriving as 0xF. `tests/back` drives the old 66-bit configuration and tests no mask.
- The global route stage is the one stage whose database does not repeat byte for byte. Run twice from run
  20's tree database, it gave databases that are equal object by object (instances, pins, preferred
  access points, guides) and differ only in the list of pins kept by one access point of a buffer input,
  which holds repeated entries (1,787 against 1,788). Detailed routing and every later stage, run from
  either database, gave equal files, so the difference does not reach the routed block. Tried after the
  release run: one thread in the repair part and address space randomization off did not make the
  database repeat, and one thread for the whole stage did (two equal databases, about 35 minutes more a
  build, most of it in pin access). That setting is not in release 1.1, whose flow is the one that run 20
  built.
- Mutant 18 of an earlier draw (the test enable of channel buffer 0's read gate inverted) only keeps a
  clock gate open, so no port shows it. The schedule testbench's gate checks catch it, and a release does
  not count that bench. `make mutant-proofs` proves it equal on the QR unit with channel buffer 0 in
  functional mode only (`test_mode` held at 0), since at the buffer's own outputs it differs (bad case
  `read_gate_open`). The unit with the buffer is a stand-in in which the macro's read word is free and
  ingress accesses never meet a QR read, as the top level ensures but this proof does not show.
- Mutants 30 and 95 of revision 1.4's draw count as survivors in sign-off's mutant check, whose own proof
  from a zero start gives up on them. `make mutant-proofs` (not part of `make test`) proves each equal to
  the unmodified QR unit: 95, the QR's `busy` stuck at 1 in `finish`, by induction alone (it was 92 in
  earlier draws), and 30, `result_root` of the reciprocal square root set to 1 at reset, by signal
  correspondence in 315 s. Case 109 (an earlier draw's survivor, `result_mantissa` loaded in every cycle)
  stays, with three invariants of the root pipeline, one assumption on when the root is read, which a
  separate run proves on the original unit, and products shared between the copies when their operands
  agree (`runs/05-mutants.rst`). The unit and a mutated copy start from one arbitrary state, are reset in
  the first cycle, and then agree on all 177 outputs in every cycle. The proofs treat the clock gate as an
  enable at cycle level and take unknown values as zero.
- The electrical repair stage's reroute branch went to a million routing violations on run 17a's block
  and was stopped. Slew and capacitance misses are now closed by SLVT swaps of their drivers, which cleared
  run 17a's three, and the reroute branch runs only if a miss is left.
- Hold repair on the routed block is not in the flow (it rerouted the whole block and stopped at 35 GB).
  The ECO stage swaps cells on hold paths under 3 ps at FF to a slower flavour, which closed 3.4 ps of a
  6.3 ps miss on run 17a's block.
- Port budgets count from the register nearest the mean clock arrival. At global route it is picked from
  estimated wires, and in run 17a the extracted pick was about 16 ps earlier, so the global route repair
  keeps 16 ps of hold margin.
- The DRC of the abutted pair covers 5 um on each side of the seam and sees the SRAMs as their LEF pins.
- The standalone shift and capture SDCs, read in a plain OpenSTA session, clock the gated registers at the
  gate output's own latency, because the timer passes no edge through a gate whose test enable is held
  high. The integration notes say how the views and the flow's reports open the gates instead.

## Use

The project needs the tools installed on the build machine: Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and `signoff`, the sign-off command, which judges every check. Only SIGNOFF
PASS from `signoff` is sign-off.

    make test            # what CI runs (-j 5 THREADS=3): unit tests, model accuracy, bench, model check,
                         # four-state simulation, sign-off function groups with mutants, flow to global
                         # placement with scan shift and cell checks, --early, for the two-lane macro
                         # and the four-lane macro (67 minutes at -j 2 THREADS=2 in a clean clone of
                         # 418b7db with an empty home, beside a twelve-thread layout run)
    make bench           # the top-level testbench, every run
    make check-model     # bench outputs against the reference model
    make place           # synthesis, floorplan, power grid, placement (build/flow)
    make place-check     # floorplan and scan targets on the placed database
    make gds             # clock tree, repair, routing, final database, DEF, netlist, SPEF, GDS
    make flow-reports    # timing at SS, TT and FF, in shift and capture, layout picture, congestion map
    make views           # hand-off views: GDS, LEF, Liberty at SS, TT and FF and of the test modes,
                         # netlist, SPEF, standalone SDC of each mode
    make abutment        # two abutted copies: seam timing at SS and FF, pins and supplies, DRC at the seam
    make mutant-proofs   # mutants 30, 95, 109 and 18 proved equal to their units
    make compare-builds COMPARE_FIRST=A COMPARE_SECOND=B   # stage outputs of two builds, byte for byte
    make model-accuracy  # the model's scores against the determinants of the channel itself
    make lanes4-source   # four-lane macro: its patched copy with vectors at four lanes (build/lanes4/src)
    make lanes4-ci       # four-lane macro: function checks, reports against the two-lane macro's, layout to
                         # global placement with its checks, --early
    make lanes4-global-route   # four-lane macro: synthesis to global route (build/lanes4/flow)
    make lanes4-units    # four-lane macro: registers by unit on the placed block
    make bench-data-equal      # the committed vectors against what the generator writes
    make signoff         # everything from a clean checkout, the project's own checks, then signoff
                         # (--record); SIGNOFF_FLAGS=--release applies the release bars instead

`build/` is a scratch folder; a link to a cache folder outside the checkout is fine.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the macro, one module per file |
| `tb/` | top-level testbench, simulation models of kit cells for our own runs |
| `model/` | bit-exact reference model, table generators, accuracy check |
| `tests/` | unit tests, four-state and scan shift simulations, test inputs in `tests/cases/` |
| `constraints/` | `func.sdc`, `shift.sdc` and `capture.sdc` |
| `flow/` | Tcl flow and its make fragment |
| `scripts/` | own checks: floorplan, clock tree, cell share, abutment, views, model comparison |
| `eco/` | revision 1.2's ECO on release 1.1's routed block, kept but not built: it runs at `913cd83` (see Closed and open) |
| `lanes4/` | release 2.0: the four-lane patch and copy, its flow settings, function and layout targets |
| `signoff/` | sign-off configurations of the two macros, the specification's limits, and revision 1.2's ECO configuration (not built) |
| `doc/` | plan, interface, design review |
| `runs/` | run table and run records |
