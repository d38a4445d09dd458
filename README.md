# Riverside-CSI

Riverside-CSI is the rank and PMI search engine of a handset modem's CSI reporting path: a hard macro in
ASAP7 that computes 5G NR Type I single-panel CSI (four CSI-RS ports, four receive antennas, 18 subbands a
report) for one downlink carrier at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C). Four copies abut west to
east. Each copy keeps its own carrier's channel estimates, passes the estimate stream east and the report
chain west, triangularizes each subband's channel with three Householder reflections, scores the 96
codebook candidates from R, and chooses rank, wideband PMI and subband PMIs jointly.

![Routed layout](runs/route.png)

The routed macro of run 15, 151.2 x 226.8 um: M2 blue, M3 green, M4 red, M5 amber, M6 purple and M7
teal; M8 and M9 straps and cell boundaries in outline. The empty fields are the six SRAMs (two channel
buffers on the west edge, two R buffers in the middle of the north half, two score buffers on the east
edge), and the north-east corner is the keep-out. The congestion map of its global route is
`runs/congestion.png`.

## Status

This is release 1.0 (tag `v1.0`). The macro is signed off: run 15, one `make signoff THREADS=12
SIGNOFF_FLAGS=--release` in a fresh clone of `3a65ead` with an empty build folder and an empty home
folder, built every stage to GDS and the hand-off views, passed every check of our own and failed each on
its bad inputs, and ended with `signoff run signoff/riverside_csi.toml --release` giving **SIGNOFF PASS**
(29 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults). It took 4 hours 15 minutes.
The commit tagged `v1.0` adds only this README, the run record, the run table, the integration notes and
the two pictures to `3a65ead`, whose flow, RTL and tests are those of `9a49509`. Run records are in
`runs/` (`runs/13-release.rst` for runs 13 to 15). The commits after `v1.0` change only the QR unit test,
the hold-classes script and documents, so the RTL, constraints and flow are those of the release and the
figures below stand.

The RTL is frozen at two lanes (commit `562badd`: the RTL of `a10c6ce` with `LANES = 2` as its only
default). Every figure below comes from run 15 at `3a65ead`.

| Target | Specification | Measured | Check | State |
|---|---|---|---|---|
| Bench, every report and APB read bit-exact with the model | BENCH PASS | 14 of 14 items | sign-off bench | met |
| Bench on the synthesized and final netlists | BENCH PASS | 20 of 20 items | sign-off gatesim | met |
| Final netlist against the RTL, register by register | proved equal | 7 of 7 items; 23 of 43,167 compare points rest on 20,000 random cycles | sign-off rtl | met |
| Report time, sustained, two lanes | at most 3,600 cycles | 3,454 cycles | sign-off goal, bench `test=workload` | met |
| Outline | 151.2 x 226.8 um | 34,292.2 um2 (151.2 x 226.8 um) | sign-off goal | met |
| Mutants caught | 85% and 70% | 96.7% (29 of 30) and 85% (17 of 20), main testbench alone as a release counts them | sign-off mutants | met |
| Coverage, lines and branches | at least 90% | 100% and 100% with 5 listed exclusions | sign-off coverage | met |
| No control output unknown after reset (R9) | four-state simulation | 0 unknown samples | `make fourstate` | met |
| Scan shift through every chain | all 8 chains | 8 of 8 pass, 14,121 scan flops | `make scan-shift` | met |
| Setup, func and shift, SS, TT and FF, 5% OCV | not negative | +5.0 ps (func, SS) after 150 SLVT swaps | sign-off slack | met |
| Hold, func and shift, SS, TT and FF, 5% OCV | not negative | +3.0 ps (FF, both modes) | sign-off slack | met |
| Clock insertion at SS, every sink with SRAM clock pins | at most 350 ps | 302.7 ps at `u_chbuf1.macro_write_data[52]`; SRAM clock pins 249.3 to 288.4 ps | `make check-clock`, extracted | met |
| Clock skew at SS, every sink | at most 80 ps | 70.7 ps | same | met |
| Registers at ports near the mean clock arrival | sign-off clocks | 21.6 ps of port skew, 22.6 ps of clock slew | sign-off clocks | met |
| Slew, capacitance, fanout | Liberty's limits | none over, SS, TT and FF | sign-off electrical | met |
| Routing, DRC, LVS | no violation; kit deck clean; pins on their nets | 0 router violations; 0 DRC errors beyond the stock markers; LVS 7 of 7 | sign-off routing, drc, lvs | met |
| Static IR drop | at most 2% per rail | 1.20% (8.4 mV, VSS) and 1.19% (VDD) | sign-off ir | met |
| Power at the workload | recorded | 70.1 mW, 33.9 mW of it in the SRAMs (typical-only models) | sign-off power | estimate |
| Liberty views at SS, TT and FF against the macro's own timing | within 10 ps | 1,322 arcs a corner, early and late, worst 0.6 ps | `make views views-compare` | met |
| LEF against the floorplan | outline, pin sides, west and east pins alike | PASS, 7 checks | `make views` | met |
| Two-instance abutment, SS and FF | setup and hold met across the seam | worst setup 287.0 ps (SS), worst hold 71.2 ps (FF); 116 of 116 pins and 42 M8 straps meet | `make abutment` | met |
| Model check | bench outputs equal the reference model | PASS | `make check-model` | met |
| SLVT share | at most 32% of cells | 2.1% (2,073 of 100,128) | `make check-cells` | met |
| Utilization | at most 54% at the outline | 49.4% synthesized with scan flops, 51.9% routed | flow, `make check-cells` | met |
| Hold buffers (review R12) | about 2,400 | 2,277 (236 scan shift, 1,253 SRAM inputs, 507 chain ports, 258 register to register, 23 other), against 11,353 in run 09 | `make hold-classes` | met |
| Cells | about 100,000 planned with LANES = 2 after the lane rule (first estimate 50,000); at most 150,000 synthesized | 95,462 synthesized, 100,128 routed (taps, filler and decap aside) | sign-off design, placement | met the limit, twice the first estimate |

## Closed and open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table
(`doc/design_review.rst`), the integration notes (`doc/integration.rst`, with run 15's figures), the
bit-exact model (`model/`) and its accuracy check, the RTL at two lanes, the self-checking testbench with
the schedule checks and the model check, coverage, the four-state simulation, the constraints of both
modes, and the flow from synthesis to GDS: scan chains stitched again by clock leaf, port buffers, an SLVT
clock tree with split gates and SRAM clock buffers on the register tree, repair at SS and FF with hold
repair of the shift paths, routing with no violation, an electrical repair stage on the routed block,
filler, extraction, SLVT swaps on the routed block, GDS, and the hand-off views with a standalone SDC and
early and late Liberty. The project's own checks run in `make signoff` and each has failed on its bad
inputs.

Open:

- The repair stage after the clock tree does not log the same number of mirrored cells from run to run at
  a fixed thread count (35,314, 35,313 and 35,315 in runs 12, 13 and 15). Run 15 still reproduced run 12's
  global and detailed route figures, while run 13 differed by a few picoseconds. Not traced.
- At a release, sign-off counts the main testbench alone for mutants. Mutants 23 (channel buffer 0
  request stuck on) and 102 (the pivot unit's `multiplying` flag stuck on) change, as far as we have
  traced them, no port, only idle SRAM reads and a clock gate's enable, and the main testbench sees only
  the ports. The schedule testbench, whose checks are bound to every SRAM macro and clock gate cell,
  catches both, but a release does not count it, so both survive in runs 13 to 15 (29 of 30 and 17 of
  20, against bars of 85% and 70%).
- Control mutants 92 and 109 survive in every run. 92 holds the QR's `busy` at 1 in its finish condition,
  which `runs/05-mutants.rst` argues changes nothing after reset (its mutant 94). 109 holds `step_root` of
  the inverse square root at 1. The same record argues that it changes nothing, because each read of the
  square root takes the value that its own operation has just delivered, and the QR unit test asserts
  those read times. Both are arguments, not proofs.
- The stages before routing read their constraints before any parasitics, so their port budgets count
  from a register picked without wires. The swap stage and the final reports read the SPEF first since
  `9a49509`, and `make hold-classes` since the commit after release 1.0 (run 15 gave -1.7 ps on one scan
  input port with the old order, +6.5 ps with the new one).
- Hold repair on the routed block, tried in the electrical repair stage, rerouted the whole block and was
  stopped at 35 GB of memory, so it is not in the flow.
- The electrical repair stage's repair branch, with incremental routing, has not yet run on a block that
  needs it (runs 12, 13 and 15 had no slew or capacitance miss after routing).
- The clock spread (70.7 ps of 80 in run 15) is set by three early gate copies in the lanes. A buffer
  ahead of each, placed in the tree stage before hold repair, took the estimated spread from 78.6 to
  57.7 ps in a trial on run 12's placement; it is not in the flow.
- Capture (`test_mode` high, `scan_en` low) is no mode of the constraints and has not been timed, and no
  Liberty view covers shift.
- A configuration transfer during a `fast_reports` wait has no bench run.
- The M8 and M9 straps cross the keep-out, and supply pins also stand on the M1 and M2 rails and on M6 at
  the edges.
- No DRC run covers two abutted copies.
- The congestion map is drawn without the SRAM pin-edge regions of the routing stage.

## Use

The project needs the tools installed on the build machine: Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and `signoff`, the sign-off command, which judges every check. Only SIGNOFF
PASS from `signoff` is sign-off.

    make test            # what CI runs (20 minutes with -j 3): unit tests, bench and its bad input,
                         # model check, four-state simulation, sign-off function groups with mutants,
                         # flow to global placement with scan shift and cell checks, --early
    make bench           # the top-level testbench, every run
    make check-model     # bench outputs against the reference model
    make place           # synthesis, floorplan, power grid, placement (build/flow)
    make place-check     # floorplan and scan targets on the placed database
    make gds             # clock tree, repair, routing, final database, DEF, netlist, SPEF, GDS
    make flow-reports    # timing at SS, TT and FF and in shift, layout picture, congestion map
    make views           # hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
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
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Tcl flow and its make fragment |
| `scripts/` | own checks: floorplan, clock tree, cell share, abutment, views, model comparison |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | plan, interface, design review |
| `runs/` | run table and run records |
