# Riverside-CSI

Riverside-CSI is the rank and PMI search engine of a handset modem's CSI reporting path: a hard macro in
ASAP7 that computes 5G NR Type I single-panel CSI (four CSI-RS ports, four receive antennas, 18 subbands a
report) for one downlink carrier at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C). Four copies abut west to
east. Each copy keeps its own carrier's channel estimates, passes the estimate stream east and the report
chain west, triangularizes each subband's channel with three Householder reflections, scores the 96
codebook candidates from R, and chooses rank, wideband PMI and subband PMIs jointly.

![Routed layout](runs/route.png)

The routed macro of run 49 (revision 1.4), 151.2 x 226.8 um: M2 blue, M3 green, M4 red, M5 amber, M6 purple
and M7 teal; M8 and M9 straps and cell boundaries in outline. The empty fields are the six SRAMs (two channel
buffers on the west edge, two R buffers in the middle of the north half, two score buffers on the east
edge), and the north-east corner is the keep-out. The congestion map of its global route is
`runs/congestion.png`.

## Status

Revision 1.4 scores channels whose singular values spread widely, such as one or two strong layers over
faint noise: the subband base and the lanes form every determinant as a sum of squares from R (plan,
Scores). Its QR takes each reflection's denominator from the `v0` that the reflection uses, `2d = |v0|^2 +
n2 - |x0|^2`, so the reflection stays unitary for a working column of a few LSB beside strong ones (plan,
QR). The squares and their sum take a step each, and a norm without a square stage and the last
reflection's shorter column keep the 96-cycle schedule. Both mends are in the model and the RTL of the two
macros (`04f2423`), and the function checks pass.

Revision 1.4 is not signed off. Run 49, one build from a clean clone of `04f2423` at twelve threads (`make
gds`, `make flow-reports`, then `signoff run --record` and the own checks side by side, the parts of `make
signoff`), closed timing at +3.8 ps of setup (SS) and +8.0 ps of hold (FF), routed with no violation, and
gave every clock pin a slew within the limit, since the tree stage now moves registers that the tree
builder hangs on a branch net far from its driver. `signoff run` gave SIGNOFF FAIL on one electrical item:
the output of one AOI21x1, which drives a 91 um wire to a single load, carries 23.1 fF at FF against
Liberty's 23.04 fF. The route repair stage counts electrical misses at SS only, where the load's pin is
smaller and the net stays under the limit. The miss stands in `tb/pending`; the other two failed items were
the rows of run 40's clock slew and run 45's setup, which no longer fail and have left the list. Every own
check passed on run 49's build and each failed on its bad inputs. The last signed-off layout is revision 1.3
(run 32, `ce7617e`).

## Targets and results

Each figure is run 49's (`04f2423`) unless its row names another run or commit.

| Target | Specification | Measured | Check | State |
|---|---|---|---|---|
| Scores against the channel's own determinants, Gaussian, one- and two-layer and weak port draws and three fixed channels (plan, Scores) | within `max(0.05, (15 + sigma_1 / 2^9) / sigma_min)`; against R within `c + (1.5 + sigma_1 / 2^10) / sigma_R` | 0 of 426,528 and 0 of 432,288 scores outside; worst against the channel 0.023 (rank 1), 0.68 (rank 2), 1.12 (rank 3), 3.31 (rank 4) in the one-layer draw at noise 0.001; the model of `2411921` has 4,723 scores outside | `make model-accuracy` at `95dbdbc` (the model has not changed since), fails on scores moved by 0.1 | met, below the range that the plan gives (see Open) |
| Report of the channel `H = 12000 + 250 I` with offsets 4,727 and 0 | rank 1 | 0x00_0003_A068 0x20_0000_0000 (rank 1, sum 237,672); with `RANK_ALLOW` 0x2, 0x08_0003_96EA (235,242); the RTL of revision 1.3 gives 0x08_0003_AA0A for both | bench `test=extreme` (in sign-off bench) | met |
| Report of the channel `H00 = 1 + j`, `H01 = -30000 - 30000j`, `H11 = H22 = H33 = 8000` | within the bound of the channel's own sums, 142,348, 275,224 and 399,325 at `RANK_ALLOW` 0x1, 0x2 and 0x4 | 0x00_0002_2BF6, 0x08_0004_3302, 0x10_0006_17D0 (142,326, 275,202, 399,312); the RTL of `2411921` gives 0x00_0002_4510, 0x08_0004_4CF4, 0x10_0006_31B0 | bench `test=extreme` (in sign-off bench) | met |
| Bench, every report and APB read bit-exact with the model | BENCH PASS | 16 of 16 items, 12 runs | sign-off bench | met |
| Bench on the synthesized and final netlists | BENCH PASS | 24 of 24 items | sign-off gatesim | met |
| Final netlist against the synthesized netlist and the RTL | proved equal | 6 of 6 and 7 of 7 items; against the RTL 108 of 40,883 compare points (bits of the lanes' `product_high`) rest on 20,000 random cycles, with no difference | sign-off equiv, rtl | met |
| Report time, sustained, two lanes | at most 3,600 cycles | 3,454 cycles | sign-off goal, bench `test=workload` | met |
| QR latency | R written within 96 cycles of the first channel read, a subband every 96 cycles | 96 and 96 cycles | QR unit test, SVA in every bench run | met |
| Outline | 151.2 x 226.8 um | 34,292.2 um2 | sign-off goal | met |
| Mutants caught | 85% and 70% | 96.7% and 95.0%; survivor 95, proved equal by `make mutant-proofs` | sign-off mutants | met |
| Coverage, lines and branches | at least 90% | 100% and 100%, with the points left out for the listed reasons | sign-off coverage | met |
| Lane unit test at 2, 3, 4 and 6 lanes | bit-exact with the model, on time | LANE PASS, 6,400 chains a lane count a run | `make test-lane` at `95dbdbc` and in `make test` at `04f2423` | met |
| No control output unknown after reset | four-state simulation | 0 unknown samples | `make fourstate` | met |
| Scan shift through every chain | all 8 chains | 8 of 8 pass, 13,430 scan flops (1,886 to 1,887 a `core_clk` chain, 225 on `apb_clk`) | `make scan-shift` | met |
| Setup, func, shift and capture, SS, TT and FF, 5% OCV | not negative | +3.8 ps (func, SS) after 742 SLVT swaps; +126.6 ps at TT, +173.8 ps at FF | sign-off slack, 54 items | met |
| Hold, func, shift and capture, SS, TT and FF, 5% OCV | not negative | +8.0 ps (shift and capture, FF), +9.9 ps (func, FF) | sign-off slack | met |
| Clock slew at register clock pins, TT | at most 60 ps | within the limit at every pin (run 40: 61.3 ps at one register) | sign-off clocks | met |
| Clock insertion at SS, every sink with SRAM clock pins | at most 350 ps | 326.2 ps at `u_chbuf0.read_data[16]` | `make check-clock`, extracted | met |
| Clock skew at SS, every sink | at most 80 ps | 64.7 ps | same | met |
| Registers at ports near the mean clock arrival | sign-off clocks | 26.4 ps of port skew on `core_clk` | sign-off clocks | met |
| Slew, capacitance, fanout | Liberty's limits | capacitance 23.1 fF against 23.04 fF at FF on one pin (`_170383_/Y`), in each mode; no slew over | sign-off electrical | not met (`tb/pending`) |
| Routing, DRC, LVS | no violation; kit deck clean; pins on their nets | 0 router violations; 0 DRC errors beyond the stock markers; LVS 7 of 7 | sign-off routing, drc, lvs | met |
| Static IR drop | at most 2% per rail | 1.22% (8.58 mV) | sign-off ir | met |
| Power at the workload | recorded | 73.7 mW (typical-only SRAM models) | sign-off power | estimate |
| Liberty views against the macro's own timing | within 10 ps | func at SS, TT and FF: 1,322 arcs, worst 0.6 ps; shift and capture at SS and FF: 1,336 and 1,356 arcs, worst 0.9 ps | `make views views-compare` | met |
| Standalone SDC against the project's constraints, port slack | within 2 ps (our own limit) | worst 0.22 ps over func, shift and capture at SS and FF | `make views` | met |
| LEF against the floorplan and the keep-out | outline, pin sides, west and east pins alike, no M1 to M7 in the keep-out | PASS, 8 checks | `make views` | met |
| Two-instance abutment, SS and FF | setup and hold met across the seam | worst setup 180.5 ps (SS), worst hold 100.6 ps (FF); pins, rails and straps meet; no DRC marker within 5 um of the seam beyond one copy's | `make abutment` | met |
| Model check | bench outputs equal the reference model | PASS | `make check-model` | met |
| SLVT share | at most 32% of cells | 4.6% (5,401 of 117,385) | `make check-cells` | met |
| Utilization | at most 54% at the outline | 53.9% synthesized with scan flops, 57.0% routed | flow, `make check-cells` | met |
| Hold buffers | about 2,400, within the 6,000 budgeted for repair and the tree | 4,325 (2,010 scan shift, 1,467 SRAM inputs, 396 chain ports, 417 register to register, 35 other) | `make hold-classes` | met the budget |
| Cells | about 100,000 planned with LANES = 2 (first estimate 50,000); at most 150,000 synthesized | 110,356 synthesized (103,186 without buffers and ties), 117,385 routed (taps, filler and decap aside) | sign-off size, `make check-cells` | met the limit |
| Four-lane function | the same as two lanes; at most 1,800 cycles a report | sign-off function groups PASS: 16 of 16 bench items, 1,735 cycles a report, mutants 93.3% and 85.0% (survivors 7, 94 and 97), coverage PASS; model check, schedule bench, bad inputs and reports against the two-lane macro's pass | `make lanes4-ci` function parts at `04f2423` | met |
| Four-lane layout as far as global routing | as far as revision 1.3 (global route, no overflow) | run 50 (16 pitches, 48.7% with scan flops): placement -17.6 ps; tree -46.2 ps after repair, hold +10.0 ps; global route at four threads 0 overflow (M3 51.1%), -31.9 ps (TNS -680.5 ps) after repair from the R broadcast's `lane_start`, hold +14.2 ps | `make lanes4-place`, then the tree and global route stages | reached; the outline and setup at global route not met |

The rows of revision 1.4's accuracy rest on `make model-accuracy` and the bench; the layout rows on run 49,
and `runs/signoff.csv` holds its recorded figures. Run records: `runs/19-qr-denominator.rst` (runs 44 to
50) and `runs/18-revision-1-4.rst`.

## Earlier revisions

Revision 1.3 (run 32, `ce7617e`, with the sign-off configuration of `8f9689e`) gave SIGNOFF PASS with
`--record` and `--release`; its figures are in `runs/17-revision-1-3.rst`. Revision 1.2 added the rank restriction as an ECO on the routed block of release 1.1 and is
released as tag `v1.2` (run 27, `runs/15-release-1-2.rst`). Its patches are in the source now. Its scripts
and patches (`eco/`, `signoff/riverside_csi_rank.toml`) are kept but not built: they run at `913cd83`, the
last commit that builds them, where the `eco-*` targets stand. Release 1.1 is tag `v1.1` (run 20,
`runs/14-release-1-1.rst`) and release 1.0 tag `v1.0` (run 15).

## Closed and open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table
(`doc/design_review.rst`), the integration notes (`doc/integration.rst`), the bit-exact model (`model/`)
and its accuracy check, the RTL at two lanes, the self-checking testbench with the schedule and SRAM
request checks and the model check, coverage, the four-state simulation, the constraints of the three
modes (func, shift and capture), and the flow from synthesis to GDS: scan chains stitched again by clock
leaf, port buffers, an SLVT clock tree with split gates, a balance step and SRAM clock buffers on the
register tree, repair at SS and FF with hold repair of the shift and capture paths, routing with no
violation, an electrical repair stage on the routed block, filler, extraction, SLVT swaps and
slower-flavour hold swaps on the routed block, GDS, and the hand-off views with a standalone SDC and early
and late Liberty of each mode. The project's own checks run in `make signoff`, the DRC of two abutted
copies among them, and each has failed on its bad inputs.

Open:

- Revision 1.4, sign-off: run 49 misses Liberty's capacitance limit at FF on one pin (23.1 fF against
  23.04 fF at `_170383_/Y`, a 91 um wire to one load), so revision 1.4 has no signed-off block. The route
  repair stage counts slew and capacitance at SS only, and the flow's earlier repairs see the net under the
  limit there. The repair must also count FF, where Liberty gives the loads larger pins, and buffer such a
  net before routing; the miss stands in `tb/pending` until then.
- Revision 1.4, four-lane outline: the four-lane netlist needs 16 strap pitches (172.8 x 259.2 um, 48.7%
  with scan flops, run 50) under the floorplan rule of 54%; at the specification's 15 pitches it would
  stand at 55.4%. The die area goal of the four-lane limits is therefore missed, and the lanes' area (about
  1,456 um2 each against 886 in revision 1.3) is the cause.
- Revision 1.4, accuracy (plan, Scores, and design review rows G2 and G4): where a candidate's `sigma_min`
  lies below `(15 + sigma_1 / 2^9) / 3` LSB, a pivot can read 0, and the score can then fall as low as the
  rank's offset alone. No test holds these cases.
- Accuracy: the bounds of `make model-accuracy` rest on its draws (4,503 channels at seed 1) and on the
  constants derived in the plan; no proof covers every channel in range.
- Revision 1.4: `ID` still reads 0x4353_4902, so software cannot tell it from revisions 1.2 and 1.3.
- Revision 1.4, equivalence: 111 compare points of the lanes' `product_high` rest on random runs, not on a
  proof.
- Release 2.0: the four-lane macro is placed and globally routed only (run 50). Detailed routing, extraction,
  sign-off timing, the layout checks, the views, `make signoff VARIANT=lanes4` and its release run follow.
  At the tree stage of run 41 its latest sink (`u_score1`'s clock pin) was estimated at 356.5 ps, over the
  350 ps that the plan asks of that estimate; run 50's tree has not been measured.
- Release 2.0, bench: at four lanes the schedule bench lets a lane's clock gate stay open up to 25 cycles
  longer at each report boundary, since it cannot see lane starts, so a shorter tail error would pass there.
  The QR's `busy` stuck at 1 survives at four lanes too (94 in that draw); its proof in `make mutant-proofs`
  (case 95) runs on the QR unit, which the lane count does not change.
- Release 2.0, repeat: the four-lane global route ran on one thread, but its database has not been built
  twice and compared.
- The source keeps the default transfer after an APB reset at a mask of 0, which acts as 0xF. The
  unit test of the register block takes 0 and 0xF as equal in the core's copy, so it would not see a
  committed 0 arriving as 0xF. `tests/back` drives the old 66-bit configuration and tests no mask.
- The global route stage is the one stage whose database does not repeat byte for byte. Run twice from run
  20's tree database, it gave databases that are equal object by object and differ only in the list of pins
  kept by one access point of a buffer input (1,787 against 1,788 entries). Detailed routing and every
  later stage, run from either database, gave equal files. One thread for the whole stage made the database
  repeat, at about 35 minutes more a build, and is not in the flow.
- Mutant 18 of an earlier draw (the test enable of channel buffer 0's read gate inverted) only keeps a
  clock gate open, so no port shows it. The schedule testbench's gate checks catch it, and a release does
  not count that bench. `make mutant-proofs` proves it equal on the QR unit with channel buffer 0 in
  functional mode only (`test_mode` held at 0), since at the buffer's own outputs it differs (bad case
  `read_gate_open`). The unit with the buffer is a stand-in in which the macro's read word is free and
  ingress accesses never meet a QR read, as the top level ensures but this proof does not show.
- Mutant 95 of revision 1.4's draw, the QR's `busy` stuck at 1 in `finish`, counts as a survivor in
  sign-off's mutant check, whose own proof from a zero start gives up on it. `make mutant-proofs` (not part
  of `make test`) proves it equal to the unmodified QR unit by induction (265 s at `04f2423`). The unit and a
  mutated copy start from one arbitrary state, are reset in the first cycle, and then agree on all 177
  outputs in every cycle. The proofs treat the clock gate as an enable at cycle level and take unknown
  values as zero. Case 109, an earlier draw's survivor (`result_mantissa` of the reciprocal square root
  loaded in every cycle), no longer closes: the root pipeline has no valid bits now, so the miter counts its
  stages from the value's entry, and although the assumption on when the root is read is proved, the
  proof ends undecided after 1,800 s with 8,058 registers left by signal correspondence. It stays as a
  failing case of `make mutant-proofs`.
- Four-lane draw of `04f2423`: survivor 7 sets the QR's `vector_third` at reset, which loads the squares'
  carry-save registers and `diagonal_raw` once and, a cycle later, `denominator_scaled` and `diagonal`; each is
  written again before it is read, so we take it as equal, but a proof attempt on `95dbdbc`'s form ended
  undecided after 1,800 s. Survivor 97 writes lane 3's `xa_d13` in every cycle of its pivot unit; no test or
  proof for it has run.
- Revision 1.2's ECO (not built now, see Earlier revisions): its route takes the wires off 2,757 untouched
  nets that the window check finds at risk of DRT-1231 beside the 886 touched nets, so the aim of routing
  only touched nets was not met, and `make eco-repeat` never ran.
- The electrical repair stage's reroute branch went to a million routing violations on run 17a's block
  and was stopped. Slew and capacitance misses are now closed by SLVT swaps of their drivers, which cleared
  run 17a's three, and the reroute branch runs only if a miss is left.
- Hold repair on the routed block is not in the flow (it rerouted the whole block and stopped at 35 GB).
  The ECO stage swaps cells on hold paths under 3 ps at FF to a slower flavour, which closed 3.4 ps of a
  6.3 ps miss on run 17a's block.
- Port budgets count from the register nearest the mean clock arrival. At global route it is picked from
  estimated wires, and in run 17a the extracted pick was about 16 ps earlier, so the global route repair
  keeps 16 ps of hold margin.
- The integration notes (`doc/integration.rst`) give revision 1.3's figures from run 32; revision 1.4's
  build has not been read into them.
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
                         # and the four-lane macro (28 minutes by .ci/run in a clean clone of d197275
                         # with an empty home, beside the own checks of run 49)
    make bench           # the top-level testbench, every run
    make check-model     # bench outputs against the reference model
    make place           # synthesis, floorplan, power grid, placement (build/flow)
    make place-check     # floorplan and scan targets on the placed database
    make gds             # clock tree, repair, routing, final database, DEF, netlist, SPEF, GDS
    make flow-reports    # timing at SS, TT and FF, in shift and capture, layout picture, congestion map
    make views           # hand-off views: GDS, LEF, Liberty at SS, TT and FF and of the test modes,
                         # netlist, SPEF, standalone SDC of each mode
    make abutment        # two abutted copies: seam timing at SS and FF, pins and supplies, DRC at the seam
    make mutant-proofs   # mutant cases 95, 18 and 109 against their units (109 undecided, see Open)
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
