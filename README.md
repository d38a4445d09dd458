# Riverside-CSI

Riverside-CSI is the rank and PMI search engine of a handset modem's CSI reporting path: a hard macro in
ASAP7 that computes 5G NR Type I single-panel CSI (four CSI-RS ports, four receive antennas, 18 subbands a
report) for one downlink carrier at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C). Four copies abut west to
east. Each copy keeps its own carrier's channel estimates, passes the estimate stream east and the report
chain west, triangularizes each subband's channel with three Householder reflections, scores the 96
codebook candidates from R, and chooses rank, wideband PMI and subband PMIs jointly.

![Placed layout](runs/place.png)

The picture is the placed macro of run 08: SRAMs in blue, scan flops in green, other cells in grey, clock
gates in orange, pins and the north-east keep-out in red. No routed picture exists yet (see below).

## Status

Figures come from commit `a10c6ce` (RTL) with the flow of `2dadb7d` (run 08) unless a row names another
run; run records are in `runs/`. The macro is **not signed off**: detailed routing has not completed on the
whole block, so there is no GDS and no whole sign-off run yet.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Bench, every report and APB read bit-exact with the model | BENCH PASS | 9 of 9 runs | `signoff --only bench` | met |
| Report time, sustained | at most 1,800 cycles | 1,746 cycles | bench `test=workload` | met |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20 | `signoff --only mutants` (coverage run of this pass) | met |
| Coverage, lines and branches | at least 90% | 100% and 100% with 3 exclusions (99.9% and 99.6% without) | `signoff --only coverage` | met |
| No control output unknown after reset (R9) | four-state simulation | 0 unknown samples in 640 cycles | `make fourstate` | met |
| Scan shift through every chain | all 8 chains | 8 of 8 pass (7 x 2,358 and 217 flops) | `make scan-shift` on the globally placed database | met |
| Placed setup WNS at SS, func, ideal clocks | not negative | +0.6 ps | run 08 | met |
| Clock insertion at SS, every sink with SRAM clock pins | at most 350 ps | 392.1 ps (`u_score1.u_macro/clk`) | `make check-clock` on run 08's tree, estimated wires | **missed** |
| Clock skew at SS, every sink | at most 80 ps | 64.6 ps (late arrivals) | same | met before routing |
| Setup at global route, SS | not negative | -65.6 ps, all from `rpt_in_valid` | run 08 | **missed** |
| Hold at global route, FF | not negative | +8.6 ps | run 08 | met before routing |
| Global route overflow | none | none, 21.4% of tracks | run 08 | met |
| Detailed routing | no violation | stopped at pins of the channel buffers a quarter of an M4 track off; with the macros on the tracks it passed that point, 34,388 violations after the first iteration, not finished | run 08 | **open** |
| SLVT share | at most 32% of cells | 0.6% | `make check-cells` on run 08's tree | met |
| Utilization | at most 54% | 49.5% placed, 52.7% after the tree and hold repair | run 08 | met |
| Cells | about 50,000 (estimate; ceiling 1.5 x 100,000 synthesized) | 110,766 synthesized, 124,599 after the tree | run 08 | open (twice the estimate) |
| DRC, LVS, IR, power, Liberty views, abutment on the routed block | SIGNOFF PASS | not run | | open |

## Closed and open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table
(`doc/design_review.rst`), the bit-exact model (`model/`) and its accuracy check, the whole RTL at full
size with every unit and all six SRAMs, unit tests, the self-checking top-level testbench with the model
check, coverage, the four-state simulation, the constraints of both modes, and the flow from synthesis
through global routing: scan chains, port buffers, a clock tree with split gates and SRAM clock buffers,
repair at SS and FF. The project's own checks are written and each fails on its bad inputs: clock
insertion and skew, SLVT share and utilization, scan shift, two-instance abutment, and the Liberty views
against the macro's own timing.

Open:

- Detailed routing of the whole block has not completed. It stopped at about twelve pins of the two
  channel buffers, whose pins lay a quarter of an M4 track off (run 08). The floorplan now puts every
  macro's pins on the tracks (`66f1ad6`). A cut-down copy so placed routes with no violation, and the
  whole block so placed passed the old stop; its routing had not finished (34,388 violations after the
  first iteration) when the session ended.
- Clock insertion is 392 ps against 350 (run 07 and run 08): the root wire, the builder's delay buffers and
  three levels under each gate copy. A stronger LVT gate saves about 15 ps (run 07, trial k).
- Setup misses by 66 ps at global route on the chain input `rpt_in_valid` into the report merge's output
  register; hold buffers on that input take about 100 ps.
- Hold repair took 11,411 buffers, against about 2,400 in the review's estimate (R12).
- Area is more than twice the estimate (runs 01 and 04); the QR and the subband Gram base are the cause.
- C2: the QR's stages are up to 834 ps of unplaced logic (design review).
- Not run yet: GDS, the whole sign-off run, the abutment and Liberty checks on the routed block.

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
    make views           # hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
    make signoff         # everything from a clean checkout, the project's own checks, then signoff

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
