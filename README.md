# Riverside-CSI

Riverside-CSI is the rank and PMI search engine of a handset modem's CSI reporting path: a hard macro in
ASAP7 that computes 5G NR Type I single-panel CSI (four CSI-RS ports, four receive antennas, 18 subbands a
report) for one downlink carrier at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C). Four copies abut west to
east. Each copy keeps its own carrier's channel estimates, passes the estimate stream east and the report
chain west, triangularizes each subband's channel with three Householder reflections, scores the 96
codebook candidates from R, and chooses rank, wideband PMI and subband PMIs jointly.

![Placed layout](runs/place.png)

The picture is the placed macro of run 06: SRAMs in blue, scan flops in green, other cells in grey, clock
gates in orange, pins and the north-east keep-out in red.

## Status

Figures come from commit `d83eec6` unless a row names another run; run records are in `runs/`. The macro is **not signed off**:
clock tree, routing and the whole sign-off run are not built yet.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Bench, every report and APB read bit-exact with the model | BENCH PASS | 9 of 9 runs | `signoff --only bench` | met |
| Report time, sustained | at most 1,800 cycles | 1,746 cycles | bench `test=workload` | met |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 16 of 20 | run 05 | met |
| Placed setup WNS at SS, func, ideal clocks | at least -47 ps (trial bar) | +0.8 ps, TNS 0 | run 06 | met |
| `signoff --early` on the placed database | no failure | lock, placement, sdc, constrained, exceptions pass | run 06 | met |
| Cells | about 50,000 (estimate) | 110,794 synthesized, 115,811 placed | runs 01, 06 | open |
| Outline at 54% utilization | 1.5:1, whole 10.8 um pitches | 162.0 x 243.0 um (15 pitches), 48.6% | run 06 | |
| SLVT share | at most 32% of cells | 0.3% after placement | run 06 | |
| Hold, clock tree, routing, DRC, LVS, IR, Liberty, abutment | SIGNOFF PASS | not run | | open |

## Closed and open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table
(`doc/design_review.rst`), the bit-exact model (`model/`) and its accuracy check, the whole RTL at full
size with every unit and all six SRAMs, unit tests of the QR (with the 96-cycle bound), the lanes, the
back end and the control units, the self-checking top-level testbench and the model check, the
constraints of both modes, and the flow through placement with eight scan chains.

Open:

- Area is more than twice the estimate (runs 01 and 04). The QR (about 42,000 cells) and the subband
  Gram base of the R broadcast (about 26,000) are the cause. The outline follows at 15 pitches.
- The QR's stages are up to 834 ps of unplaced logic, because three reflections fill 94 of its
  96 cycles (design review C2). Placement repair covers it today, with no margin for the clock tree
  and extracted parasitics.
- Clock tree, routing, GDS, the whole sign-off run, the abutment check, Liberty views, the four-state
  simulation, the scan shift simulation and coverage are not built yet.

## Use

The project needs the tools installed on the build machine: Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Python 3 with NumPy, GNU make, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and `signoff`, the sign-off command, which judges every check. Only SIGNOFF
PASS from `signoff` is sign-off.

    make test            # what CI runs (17 minutes with -j 3): unit tests, bench, model check,
                         # sign-off function groups with mutants, flow to global placement, --early
    make bench           # the top-level testbench, every run
    make check-model     # bench outputs against the reference model
    make place           # synthesis, floorplan, power grid, placement (build/flow)
    make place-check     # floorplan and scan targets on the placed database

`build/` is a scratch folder; a link to a cache folder outside the checkout is fine.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the macro, one module per file |
| `tb/` | top-level testbench, simulation models of kit cells for our own runs |
| `model/` | bit-exact reference model, table generators, accuracy check |
| `tests/` | unit tests, generated test inputs in `tests/cases/` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Tcl flow and its make fragment |
| `scripts/` | own checks: floorplan and scan targets, model comparison |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | plan, interface, design review |
| `runs/` | run table and run records |
