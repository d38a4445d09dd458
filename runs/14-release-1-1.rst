Capture mode, repeatable builds and release 1.1
===============================================

Release 1.1 times a third mode, ``capture``, and asks that a clean build of one commit at one thread count
give one database. Run 16 is a clean build of ``8aa8374`` (the code of release 1.0) on a new machine. Runs
17a and 17b are two builds of ``d8dbcc9``, the first flow with the capture hold repair. Run 18 is the
release run.

Run 16, release 1.0 with capture timed
--------------------------------------

``make gds flow-reports THREADS=12`` in a clean clone of ``8aa8374`` repeated run 15 to the picosecond:
35,315 cells mirrored after the tree, -18.8 ps at global route after repair, -5.8 ps before the SLVT swaps,
150 swaps, and +5.0 ps of setup at SS and +3.0 ps of hold at FF after them. Sign-off on its final database
with the capture mode added to the configuration:

.. code-block:: text

   FAIL  crossings    14 of 15 items passed, 61 s
         fail unlisted/capture: 2 crossings with no [[crossing]] entry: chain_rst_n (core_clk) to
         u_regs.u_engine_sync.first_stage[2] (apb_clk), core_rst_n (core_clk) to u_regs.u_engine_sync.first_stage[2] (apb_clk).
   FAIL  slack        51 of 54 items passed, 370 s
         fail hold/capture/SS: -0.016318 ns (at least 0), chain_rst_n to u_rst_chain.first_stage$_DFF_P_/D; 3 of 28650 endpoints miss
         fail hold/capture/FF: -0.019444 ns (at least 0), chain_rst_n to u_rst_chain.first_stage$_DFF_P_/D; 3 of 28650 endpoints miss

The three misses are the reset pins into the first stages of the three reset synchronizers. In func and
shift those paths carry no hold check, so no repair stage had seen them. The flow's own capture report
(one corner a session, ``test_mode`` free as for shift) gave the same figures, -16.3 ps at SS and -19.4 ps
at FF. The crossing is the engine reset pins reaching the engine state synchronizer through the test bypass,
now listed in ``signoff/logic.toml``.

Loading the test modes beside func
----------------------------------

We first loaded func, shift and capture as modes of one session (``define_scene`` with ``-mode``, and
``read_sdc -mode`` for each). Every scene of func and shift then had no path, and ``all_clocks`` gave the
three clocks of capture in every mode, so this OpenROAD kept only the constraints read last. A two-corner
session with the test constraints also mixed the corners in the generated clock at the gate outputs: the
capture hold of ``u_qr.u_update.first_element[21]/SI`` read -80.5 ps at FF, with the launch clock at the
fast corner's latency and the capture clock at the slow one's. One corner a session found no miss among
the gated clock's endpoints (worst +6.8 ps at FF).

The repair stages therefore keep the functional constraints and add the test mode hold checks to them.
During hold repair ``scan_en`` and ``test_mode`` are free, the hold exceptions on the reset pins are
lifted, and the two test controls start no hold path since they are constant in every mode. On run 16's
global route database this gave the same capture misses as the capture constraints (-22.7 against
-23.9 ps at FF, the difference being the register that the port budgets count from).

Repeatability
-------------

The repair stage after the tree ran three times from run 16's tree database at twelve threads, with a
digest of every instance's master, place and orientation and of every net's pins after each step.
Electrical repair, setup repair, each detailed placement, hold repair and the moves of hold buffers gave
equal digests in all three. The last step, ``optimize_mirroring``, flipped 35,314, 35,313 and 35,315 cells.
Run alone on the database written just before it, the step flipped the same 35,314 cells three times at
twelve threads, and a different set on one thread. Mirroring then ran in a session of its own on the
written database, on one thread, after placement and after the tree repair (8 s a time).

Runs 17a and 17b were then built from one commit. Synthesis, floorplan, grid, global placement, the tree,
the tree repair and the mirroring gave equal files. The placement database differed in the orientation of
one cell (``_120083_``, MY against R0), which the tree stage then set alike, so placement's own mirroring
then ran alone too (``f05a9df``). The global route database differed in 1,013,535 bytes while its log, its
DEF and every net's guides were equal. Pin access alone at twelve threads gave equal databases twice
(226 s a time, and over 20 minutes on one thread), so the difference lies in the repair or the incremental
route of that stage. Run 17b was stopped before detailed routing for memory, so whether the difference
reaches the routed database was not seen in these runs.

Clock balance
-------------

The tree stage now puts one BUFx8 ahead of each gate copy whose first register is clocked more than
60 ps before the latest sink. It found the three copies of the run 12 trial.

.. code-block:: text

   gate g_lane\[0\].u_lane.u_clock_gate.u_cell_part3: first register at 247.0 ps, latest sink at 325.6 ps, one BUFx8_ASAP7_75t_SL ahead
   gate g_lane\[1\].u_lane.u_clock_gate.u_cell_part3: first register at 258.6 ps, latest sink at 325.6 ps, one BUFx8_ASAP7_75t_SL ahead
   gate g_lane\[1\].u_lane.u_clock_gate.u_cell_part2: first register at 263.9 ps, latest sink at 325.6 ps, one BUFx8_ASAP7_75t_SL ahead

.. list-table::
   :header-rows: 1

   * - ``make check-clock`` figure, SS, wires estimated from placement
     - Run 16
     - Run 17a
   * - spread of late arrivals over every sink, tree and global route databases
     - 78.6 ps
     - 57.7 ps
   * - latest sink
     - 325.6 ps, ``u_chbuf1.u_macro/clk``
     - 325.6 ps, same
   * - hold buffers after the tree
     - 2,223
     - 2,095
   * - hold buffers at global route
     - 54
     - 48

The hold buffer counts of run 17a also include the test mode hold checks and leave out the holds that
started at ``scan_en`` and ``test_mode``, which no mode has.

Run 17a
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 16
     - Run 17a
   * - global route after repair, setup WNS at SS
     - -18.8 ps
     - -7.9 ps
   * - global route after repair, hold WNS at FF
     - 6.2 ps
     - 6.4 ps
   * - capture hold at global route, FF
     - -23.9 ps
     - +3.3 ps
   * - routed, extracted, setup WNS at SS before the ECO
     - -5.8 ps
     - -4.6 ps
   * - SLVT swaps
     - 150
     - 135
   * - final, func setup at SS (flow report)
     - +5.0 ps
     - +10.8 ps
   * - final, func hold at FF (flow report)
     - +3.0 ps
     - -4.3 ps
   * - final, capture and shift hold at FF (flow report)
     - -19.4 ps (capture)
     - -6.3 ps

Detailed routing gave three slew misses at SS, all on ``u_qr.root_scaled_next[3]`` (329.4 ps against the
Liberty limit of 320 ps, driver ``_130257_``, AOI211x1 in LVT). The electrical repair stage's reroute
branch ran for the first time. Its detailed route reported 1,088,016 violations at 30% of its first pass
with 37 GB in use, and we stopped it. The stage now first swaps each such driver to its SLVT twin, which
shares the layout, and reroutes only when a miss is left. On run 17a the one swap cleared the three misses.
The reroute branch itself stays broken and open.

The last hold misses at FF ran from ``scan_in[1]`` to ``u_qr.u_reflect.rounding_low[12]/SI``. Once
extracted, the port budgets count from ``g_lane[0].u_lane.u_pivot.chain_rank4_log[13]`` at 165.6 ps (func)
and ``u_r_bcast.u_base.x1_imaginary[8]`` at 163.6 ps (capture), about 16 ps earlier than the register picked
at global route. Two changes followed. The ECO stage swaps the cells on every hold path under 3 ps at FF,
test mode holds included, to the slower flavour where the cell keeps 30 ps of setup slack. On run 17a's
database it swapped three cells and took the misses to -0.9 ps (func) and -2.9 ps (shift and capture), so
it cannot close them alone. The repair at global route now aims 16 ps of hold above the uncertainty,
against 10 ps.

Run 18
------

Run 18 was the first attempt at the release run, ``make signoff THREADS=12`` in a clean clone of ``f3f0780``
with an empty build folder and home. With 16 ps of hold margin the global route repair inserted 1,450 hold
buffers, then took 4 off two setup misses at SS and inserted 962 more in the second round. It ended at
-7.5 ps of setup at SS and 13.4 ps of hold at FF, but capture hold at FF read -9.6 ps at global route:

.. code-block:: text

   chain_rst_n (in) -> input47/Y (BUFx2) -> _086380_/Y (AND2x2) -> _160768_/Y (INVx1) -> u_rst_engine.first_stage$_DFF_P_/D
   capture at FF, global route: setup WNS 3682.3 ps, TNS 0.0 ps; hold WNS -9.6 ps, TNS -9.6 ps

With ``test_mode`` free the reset pins also reach every engine register through the bypass, within func's
941 ps bound, so these paths missed setup by far in the repair session. The first hold repair may break
setup and mended them, but its buffers lay on setup misses, and the second round, which keeps setup, could
not put them back. The reset pins now carry no setup check in the repair session once the test holds are
added, and the test controls start no path at all (``b52daa4``). We stopped run 18 in detailed routing.

A second build of the same commit, run beside it to global route, gave equal files through the placement
before mirroring and after the tree, but the placement and the tree databases after mirroring differed.
The mirroring step, alone on one thread, again set ``_120083_`` to MY in one build and R0 in the other
(33,735 against 33,734 cells flipped). No cell is mirrored any more (``3b7d6ed``). The step had taken the
placed wire length down by 1.4% after placement and 1.5% after the tree repair.


Run 19, release 1.1
-------------------

Run 19 is one ``make signoff THREADS=12`` in a fresh clone of ``3b7d6ed`` with an empty build folder and an
empty home, and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the environment. Its flow
took 93 minutes, 37 of them in detailed routing and 20 in the global route stage, whose hold repair now works
to 16 ps.

.. code-block:: text

   after repair, SS and FF: setup WNS -1.3 ps, TNS -2.1 ps; hold WNS 9.7 ps, TNS 0.0 ps
   [INFO RSZ-0032] Inserted 1504 hold buffers.
   global route after repair, SS and FF: setup WNS -0.7 ps, TNS -1.3 ps; hold WNS 15.4 ps, TNS 0.0 ps
   capture at FF, global route: setup WNS 3681.3 ps, TNS 0.0 ps; hold WNS 14.1 ps, TNS 0.0 ps
   electrical misses at SS on the routed block (slew, capacitance): 0 0
   routed, extracted, SS and FF: setup WNS -3.0 ps, TNS -5.0 ps; hold WNS -0.2 ps, TNS -0.2 ps
   11 endpoints under 10 ps at SS, 62 cells swapped to SLVT, 0 kept for hold
   1 cells swapped to a slower flavour for hold under 3 ps at FF
   func at SS, extracted: setup WNS 0.5 ps, TNS 0.0 ps; hold WNS 30.9 ps, TNS 0.0 ps
   func at FF, extracted: setup WNS 190.9 ps, TNS 0.0 ps; hold WNS 3.2 ps, TNS 0.0 ps
   shift at FF, extracted: setup WNS 3703.9 ps, TNS 0.0 ps; hold WNS 0.6 ps, TNS 0.0 ps
   capture at FF, extracted: setup WNS 3703.9 ps, TNS 0.0 ps; hold WNS 0.6 ps, TNS 0.0 ps

A second build of ``3b7d6ed`` at twelve threads, run beside it to global route, gave equal files from
synthesis to the tree repair (``make compare-builds``: 1_synth.v, 2_floorplan.odb, 3_pdn.odb,
4_1_global.odb, 4_place.odb, 5_1_cts.odb, 5_cts.odb). Its global route database differed in bytes while
the stage's log (times aside), its DEF, every net's guides and every pin's preferred access points were
equal. It was stopped there, since two detailed routes at 33 GB each do not fit the machine beside each
other, so the routed stages were not compared.

Its own checks passed apart from two scripts of ours, which were fixed after ``3b7d6ed`` and passed on its
build. ``make hold-classes`` counted 10 hold buffers on capture paths of the reset pins and scan inputs as
unclassified, since it timed func alone (``630fa27``), and the chain budget case of ``views-bad`` expected a
slack difference of 10 to 11.9 ps where the build gave 9.4 ps (``5f7287f``). ``signoff run --record -j 8``
on the build gave SIGNOFF PASS with 28 checks and wrote ``runs/signoff.csv``: setup +0.509 ps in func at SS,
hold +0.627 ps in shift and capture at FF, 101,481 cells placed, 14,118.2 um2 of cells, 565,467 um of wire
and 70.14 mW. The machine was replaced before the release bars ran on that build, and the build was lost.

Run 20, the release run
-----------------------

Run 20 is one ``make signoff THREADS=12`` in a fresh clone of ``cfe798f`` with an empty build folder and an
empty home. Between ``3b7d6ed`` and ``cfe798f`` only scripts of our own checks, tests, formal proofs and
documents changed, so its flow is run 19's. The flow took 64 minutes on the new machine, 28 of them in
detailed routing, and every flow report equals run 19's:

.. code-block:: text

   after repair, SS and FF: setup WNS -1.3 ps, TNS -2.1 ps; hold WNS 9.7 ps, TNS 0.0 ps
   global route after repair, SS and FF: setup WNS -0.7 ps, TNS -1.3 ps; hold WNS 15.4 ps, TNS 0.0 ps
   capture at FF, global route: setup WNS 3681.3 ps, TNS 0.0 ps; hold WNS 14.1 ps, TNS 0.0 ps
   routing violations after detailed routing: 0
   routed, extracted, SS and FF: setup WNS -3.0 ps, TNS -5.0 ps; hold WNS -0.2 ps, TNS -0.2 ps
   11 endpoints under 10 ps at SS, 62 cells swapped to SLVT, 0 kept for hold
   1 cells swapped to a slower flavour for hold under 3 ps at FF
   func at SS, extracted: setup WNS 0.5 ps, TNS 0.0 ps; hold WNS 30.9 ps, TNS 0.0 ps
   func at FF, extracted: setup WNS 190.9 ps, TNS 0.0 ps; hold WNS 3.2 ps, TNS 0.0 ps

Stages run twice
~~~~~~~~~~~~~~~~

A second global route stage ran from run 20's tree database (equal SHA-256) beside the first, at twelve
threads. Its database again differed in bytes from run 20's (101,539,168 against 101,539,188 bytes). We
dumped both databases by object (every instance's master, place and orientation, every pin's net and
preferred access points, every net's guides and flags, the block's access points, blockages and
properties) and found them equal. The byte difference starts in the list of pins kept by one access point
of a buffer's input pin (``A`` at 45, 81 nm on M1). The list gets an entry each time pin access assigns the
point, so it holds repeated entries: 1,787 entries in run 20 and 1,788 in the second build, with the same
set of pins. The repair part of the stage moves and adds cells and pin access runs again on them. We did
not trace which call added the extra entry. No pin's preferred access point differs.

The routed stages then ran from the second build's global route database at twelve threads, after run 20's
flow had finished: detailed routing, the electrical repair, filler and extraction, and the ECO stage. Their
outputs equal run 20's byte for byte:

.. code-block:: text

   compare_builds: 6_2_route.odb equal
   compare_builds: 6_3_route_repair.odb equal
   compare_builds: 7_filled.odb equal
   compare_builds: 7_filled.spef equal
   compare_builds: final.odb equal
   compare_builds: final.def equal
   compare_builds: final.v equal
   compare_builds: final.spef equal
   compare_builds: PASS, 8 files equal

Detailed routing builds its own access points, so the repeated entries do not reach the routed database.
With run 19's twin, which gave equal files from synthesis to the tree repair, every stage has now been run
twice from one input. Every stage but the global route gave equal files. The global route gave databases
that differ only in such lists, and the stages after it gave equal files from either.

After the release run we tried to make the global route database itself repeat, each time with two runs
side by side from run 20's tree database at twelve threads. Every run gave run 20's stage summary and
run 20's objects, and only the access point lists differed:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Global route stage
     - Time
     - Databases
   * - as in the flow (run 20 and its twin)
     - 14.5 min
     - differ (1,787 and 1,788 entries)
   * - one thread from the first global route on (repair, incremental routes, detailed placement)
     - 18.4 min
     - differ
   * - as in the flow, address space randomization off (``setarch -R``)
     - 17.5 min
     - differ
   * - one thread for the whole stage, pin access included
     - 51 min
     - equal, byte for byte

The times are those of two runs side by side, and pin access alone took 31 minutes on one thread against
4 minutes at twelve. Since one thread in the repair part did not help and the lists do not follow the
address layout either, the extra entries come from the pin access or the first global route at twelve
threads. The one-thread databases hold run 20's objects and give its stage summary. We did not adopt the
one-thread stage in release 1.1, because the flow of the tagged commit would then differ from run 20's
and need a release run of its own, and because the lists reach no later stage. It costs about 35 minutes
a build.

Sign-off
~~~~~~~~

The project's own checks in run 20 passed, each gave the figures of run 19 with the fixed scripts, and each
failed on its bad inputs. ``signoff run --record`` then wrote a ``runs/signoff.csv`` equal to the committed
one, which run 19 wrote, and ``signoff run --release -j 12`` on the same build compared against it:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 314 s
   PASS  mutants      2 of 2 items passed
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_report_cycles=3454 synth_cells=95462 die_area_um2=34292 core_area_um2=34129 cell_area_um2=14118 wire_length_um=5.6547e+05 power_mw=70.139 period_ns=0.941 setup_slack_ns=0.000509 hold_slack_ns=0.000627 timed_endpoints=86448 exceptions=24 excepted_endpoints=3492 max_delays_ns=15.941
   SIGNOFF PASS riverside_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slack items cover func, shift and capture at SS, TT and FF. The worst hold, +0.6 ps, is the same path
in shift and capture at FF (``scan_in[0]`` to ``u_qr.u_rsqrt.step_low[3]/SI``), and capture setup at SS is
+6,105 ps. The main bench now catches mutant 23 (a channel buffer request stuck on) through the SRAM
checks in the SRAM models. Mutants 18 and 102 of the draw are caught by the schedule testbench only, and 92
and 109 survive both benches (``make mutant-proofs`` proves them equal to the QR unit).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 15 (1.0)
     - Run 19
     - Run 20 (1.1)
   * - Setup, func at SS
     - +5.0 ps
     - +0.5 ps
     - +0.5 ps
   * - Hold, worst mode at FF
     - +3.0 ps (func and shift)
     - +0.6 ps (shift and capture)
     - +0.6 ps (shift and capture)
   * - Cells placed
     - 100,128
     - 101,481
     - 101,481
   * - Hold buffers
     - 2,277
     - 3,609
     - 3,609
   * - Clock skew, every sink (``make check-clock``)
     - 70.7 ps
     - 51.6 ps
     - 51.6 ps
   * - Flow time at twelve threads
     - not recorded here
     - 93 min
     - 64 min (a new machine)

The release run was not repeated on a third machine, and the global route database still differs in the
access point list described above.
