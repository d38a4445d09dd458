Release runs
============

Run 13 was meant as the run of release 1.0: one invocation of

.. code-block:: text

   make signoff THREADS=12 FLOW_BUILD=build/flow SIGNOFF_FLAGS=--release

in a fresh clone of ``f44771c``, with an empty build folder, an empty home folder and only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the environment. It built every stage from synthesis to
GDS, the flow's reports and the hand-off views, ran the project's own checks and their bad inputs, and
then ``signoff run signoff/riverside_csi.toml --release``. It took 4 hours 16 minutes, 70 minutes of them
in detailed routing (peak 33.2 GB). Sign-off failed on setup by 0.9 ps at one chain port. Run 14 took the
cause out of the SLVT swap stage (``9a49509``) and ran again from that stage on run 13's routed database.

Run 13 against run 12
---------------------

Synthesis, the floorplan, placement and the clock tree came out identical to run 12's: the same netlist,
and the placed and tree databases byte for byte. The repair stage after the tree differed in one line of
its log: its detailed placement mirrored 35,313 cells where run 12 mirrored 35,314. Every later stage
then differs from run 12 by a few picoseconds. Both runs had twelve threads, so that step is not
repeatable to the cell at a fixed thread count. We have not traced it further.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 12
     - Run 13
   * - global route after repair, setup WNS at SS
     - -18.8 ps
     - -16.0 ps
   * - detailed route, violations after the first pass
     - 22,079
     - 22,083
   * - detailed route, elapsed
     - 81 min
     - 70 min
   * - routed and extracted, setup WNS at SS before the SLVT swaps (flow)
     - -5.8 ps
     - -8.6 ps
   * - SLVT swaps
     - 131
     - 118
   * - sign-off setup, func at SS
     - +0.4 ps
     - -0.9 ps
   * - sign-off hold, FF
     - +3.0 ps
     - +1.7 ps

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 382 s
         fail setup/func/SS: -0.000882 ns (at least 0), est_out_ready to u_ingress.head_tag[2]$_DFFE_PP_/D;
              1 of 28660 endpoints miss, by 0.000882 ns in all
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL riverside_csi (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna,
   rebuilt, levels, faults

Every other check passed, and every own check passed and failed on its bad inputs. The record check found
the main figures within 2% of run 12's.

Cause
-----

The port budgets of the constraints count from the register nearest the mean clock arrival, which a
procedure of the sign-off tool picks while the constraints are read. The SLVT swap stage and the flow's
final reports read the constraints before the SPEF, so that register was picked from the arrivals before
extraction. Once the SPEF was read, the extracted clock reached it about 21 ps ahead of the mean. The swap
stage therefore saw the chain port paths with budgets that were off by that much. In run 12 the same path
(``est_out_ready`` to ``u_ingress.head_tag[2]``) happened to come out at +0.4 ps, and in run 13 at -0.9 ps.
The flow's own FF report showed the other side of the same fault as a hold miss on a scan input port
(-1.7 ps in run 12, -2.2 ps in run 13) that sign-off did not see.

A session on run 13's final database that read the SPEF before the constraints, and again after them for
the output loads, picked ``u_qr.u_reflect.scale_save[2][14]`` and gave the sign-off figures:

.. code-block:: text

   mean core_clk 178.5 ps (FF)
   worst slack min 1.7
   u_r_bcast.u_base.base[145]$_DFFE_PP_/SI    1.7 (MET)

The swap stage and the final reports now read the SPEF first (``9a49509``). The stages before routing
still read their constraints before any parasitics, which matters less there because their slack is
estimated and far from sign-off's.

Run 14
------

Run 14 is run 13's build folder at ``9a49509``. make ran the SLVT swap stage, GDS and the flow's reports
again, since only their scripts had changed, and the stages before them stayed as run 13 built them. The
project's own checks with their bad inputs and ``signoff run --release`` then ran side by side, as the two
halves of ``make signoff``.

.. code-block:: text

   routed, extracted, SS and FF: setup WNS -8.6 ps, TNS -12.6 ps; hold WNS 1.7 ps, TNS 0.0 ps
   32 endpoints under 10 ps at SS, 134 cells swapped to SLVT, 0 kept for hold
   func at SS, extracted: setup WNS 6.8 ps, TNS 0.0 ps; hold WNS 22.7 ps, TNS 0.0 ps

The swap stage now finds the same hold slack at FF as sign-off (+1.7 ps), and 32 endpoints under its
10 ps margin where it found 29.

``signoff run signoff/riverside_csi.toml -D flow_build=build/flow --release -j 12`` on run 14's final
database:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 674 s
   PASS  ir           2 of 2 items passed, 1427 s
   PASS  mutants      2 of 2 items passed, 1761 s
   PASS  drc          3 of 3 items passed, 1783 s
   PASS  rtl          7 of 7 items passed, 2169 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_report_cycles=3454 synth_cells=95462 die_area_um2=34292 core_area_um2=34129
            cell_area_um2=14018 wire_length_um=5.6447e+05 power_mw=70.064 period_ns=0.941
            setup_slack_ns=0.006839 hold_slack_ns=0.001674
   SIGNOFF PASS riverside_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
     - Run 14
   * - setup, func at SS
     - +0.4 ps
     - -0.9 ps
     - +6.8 ps
   * - setup, shift at SS
     - +3,718.7 ps
     - +3,720.4 ps
     - +3,720.4 ps
   * - hold, FF, both modes
     - +3.0 ps
     - +1.7 ps
     - +1.7 ps
   * - mean ``core_clk`` arrival, SS, TT and FF
     - 254.0, 203.8, 178.5 ps
     - 254.7, 204.4, 179.1 ps
     - 254.7, 204.4, 179.1 ps
   * - port skew, clock slew
     - 21.6, 22.6 ps
     - 20.9, 22.7 ps
     - 20.9, 22.7 ps
   * - routed cells, SLVT
     - 100,128, 2,054
     - 100,129, 2,042
     - 100,129, 2,058
   * - wire
     - 564,455 um
     - 564,473 um
     - 564,473 um
   * - power on the workload (SRAMs)
     - 70.1 mW (33.9)
     - 70.1 mW (33.9)
     - 70.1 mW (33.9)
   * - static drop, VSS and VDD
     - 1.20%, 1.19%
     - 1.20%, 1.19%
     - 1.20%, 1.19%
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The record check compares with ``runs/signoff.csv``, which still holds run 12's figures, and found every
main figure within 2%. A release cannot write the record, so the file was not renewed.

Own checks on run 14's final database (``make -k own-checks own-checks-bad``):

.. code-block:: text

   core_clk: 13910 sinks (6 SRAM clock pins), late arrivals at SS
     insertion max   302.7 ps at u_chbuf1.macro_write_data[14]$_DFF_P_/CLK (limit 350)
     skew             70.2 ps (limit 80)
   check_clock: PASS, insertion and skew within 350 and 80 ps on every clock
   check_cells: PASS, SLVT share 2.1% within 32%
   SCAN SHIFT PASS
   SS setup west to east: worst slack 291.6 ps; east to west 316.1 ps; hold 222.8 and 151.7 ps
   FF setup west to east: worst slack 578.6 ps; east to west 573.9 ps; hold 121.2 and 71.9 ps
   abutment geometry: PASS, chain pins meet across the seam and the M8 straps continue
   check_lef: PASS, 7 checks
   compare_liberty: PASS, 1322 arcs within 10 ps, worst difference 0.6 ps   (SS, TT and FF)
   FOURSTATE PASS: 7 control outputs checked in 640 core_clk cycles from cycle 1 after reset release
   check-model: PASS
   hold buffers: 2277 instances named hold*   (233 scan shift, 1256 SRAM inputs, 507 chain ports,
                                               258 register to register, 23 other)

The swaps do not touch the clock tree, so the clock figures equal run 13's. Every bad case of the own
checks failed with its expected message, in run 13 and in run 14. The hold-classes script still reads its
constraints before the SPEF, so its "other" class shows the -2.2 ps of the old port budget.

Mutants at a release
--------------------

Under ``--release`` sign-off counts only the main testbench for coverage and mutants, not the schedule
testbench (``riverside_csi_schedule_tb``). Coverage stayed at 100% of lines and branches. Mutants 23 (the
channel buffer 0 request stuck on) and 102 (the pivot unit's ``multiplying`` flag stuck on), which the
schedule testbench catches in run 12, survived in run 13, so 29 of 30 and 17 of 20 were caught (bars 85%
and 70%). The checks that catch them should move into the main testbench. That has not been done.

Run 15, release 1.0
-------------------

Run 15 is the release run: ``make signoff THREADS=12 FLOW_BUILD=build/flow SIGNOFF_FLAGS=--release`` in
a fresh clone of ``3a65ead`` (flow, RTL and tests as at ``9a49509``), with an empty build folder, an empty
home folder and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the environment. It took
4 hours 15 minutes, 74 minutes of them in detailed routing (peak 32.8 GB), and make exited without error.

The repair stage after the tree mirrored 35,315 cells this time (run 12: 35,314, run 13: 35,313), yet its
timing summary, the global route after repair (setup WNS -18.8 ps at SS, TNS -221.1 ps) and the detailed
route's violation counts by iteration (22,079, 2,834, 1,773) equal run 12's. The step is still not
repeatable in its log, and we have not traced which cells differ.

.. code-block:: text

   routed, extracted, SS and FF: setup WNS -5.8 ps, TNS -12.0 ps; hold WNS 3.0 ps, TNS 0.0 ps
   29 endpoints under 10 ps at SS, 150 cells swapped to SLVT, 0 kept for hold
   func at SS, extracted: setup WNS 5.0 ps, TNS 0.0 ps; hold WNS 23.5 ps, TNS 0.0 ps

``signoff run signoff/riverside_csi.toml -D flow_build=build/flow --release -j 12``, the last step of the
same invocation:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 320 s
   PASS  ir           2 of 2 items passed, 1129 s
   PASS  mutants      2 of 2 items passed, 1270 s
   PASS  rtl          7 of 7 items passed, 1552 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_report_cycles=3454 synth_cells=95462 die_area_um2=34292 core_area_um2=34129
            cell_area_um2=14018 wire_length_um=5.6446e+05 power_mw=70.073 period_ns=0.941
            setup_slack_ns=0.004971 hold_slack_ns=0.002991 timed_endpoints=57633 exceptions=18
            excepted_endpoints=3280 max_delays_ns=15.941
   SIGNOFF PASS riverside_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst setup path at SS is ``u_qr.u_update.reduced_carry[1][5]`` to ``u_qr.u_update.updated[34]``
(+5.0 ps), and the worst hold path at FF, in both modes, ends on the scan input of
``u_r_bcast.u_base.base[145]`` (+3.0 ps). The record check compared the figures with ``runs/signoff.csv``
(run 12) and found every main figure within 2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - setup, func at SS
     - +6.8 ps
     - +5.0 ps
   * - setup, shift at SS
     - +3,720.4 ps
     - +3,718.7 ps
   * - hold, FF, both modes
     - +1.7 ps
     - +3.0 ps
   * - mean ``core_clk`` arrival, SS, TT and FF
     - 254.7, 204.4, 179.1 ps
     - 254.0, 203.8, 178.5 ps
   * - port skew, clock slew
     - 20.9, 22.7 ps
     - 21.6, 22.6 ps
   * - routed cells, SLVT
     - 100,129, 2,058
     - 100,128, 2,073
   * - wire
     - 564,473 um
     - 564,455 um
   * - power on the workload (SRAMs)
     - 70.1 mW (33.9)
     - 70.1 mW (33.9)
   * - static drop, VSS and VDD
     - 1.20%, 1.19%
     - 1.20%, 1.19%
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

Own checks of the same invocation (``make -k own-checks own-checks-bad``):

.. code-block:: text

   core_clk: 13910 sinks (6 SRAM clock pins), late arrivals at SS
     insertion max   302.7 ps at u_chbuf1.macro_write_data[52]$_DFF_P_/CLK (limit 350)
     skew             70.7 ps (limit 80)
     SRAM clock pins 249.3 to 288.4 ps
   check_clock: PASS, insertion and skew within 350 and 80 ps on every clock
   check_cells: PASS, SLVT share 2.1% within 32%   (100128 cells, utilization 51.9%)
   SCAN SHIFT PASS   (chains of 1986, 1986, 1986, 1987, 1986, 1986, 1987 and 217 flops)
   SS setup west to east: worst slack 287.0 ps; east to west 318.0 ps; hold 228.7 and 149.8 ps
   FF setup west to east: worst slack 580.6 ps; east to west 573.9 ps; hold 123.1 and 71.2 ps
   abutment geometry: PASS, chain pins meet across the seam and the M8 straps continue
   check_lef: PASS, 7 checks
   check_sdc: PASS   (func and shift)
   compare_liberty: PASS, 1322 arcs within 10 ps, worst difference 0.6 ps   (SS, TT and FF)
   FOURSTATE PASS: 7 control outputs checked in 640 core_clk cycles from cycle 1 after reset release
   check-model: PASS
   hold buffers: 2277 instances named hold*   (236 scan shift, 1253 SRAM inputs, 507 chain ports,
                                               258 register to register, 23 other)

Every bad case of the own checks failed with its expected message. The hold-classes script of this
commit reads its constraints before the SPEF, so its "other" class shows -1.7 ps on a scan input port
that sign-off does not see. Pin and strap positions in the LEF view equal those of runs 12 to 14.

Release 1.0 is this run's commit, ``3a65ead``, with the run record, the README and the integration notes
updated to its figures in the commit tagged ``v1.0``. Run 15 counted the main testbench alone for mutants,
so mutants 23 and 102 survive as in runs 13 and 14.

After the release
-----------------

``make hold-classes`` now reads the SPEF before its constraints and again after them, as the swap stage
does. Run directly on run 15's final database and SPEF (``openroad -threads 2 scripts/hold_classes.tcl``
with ``HOLD_DB`` and ``HOLD_SPEF`` set), it counts the same 2,277 buffers in the same classes, and the
least slack of the "other" class is +6.5 ps where the release run's script gave -1.7 ps, in line with
sign-off's hold at FF (+3.0 ps, a scan input path). The chain port class moves from +9.3 to +17.5 ps.

A release cannot write ``runs/signoff.csv``, so ``signoff run signoff/riverside_csi.toml -D
flow_build=build/flow --record -j 4`` then ran on run 15's build folder. It gave SIGNOFF PASS (28 passed,
the record not compared) with the same figures, and wrote them into the file, which now holds run 15's
figures in place of run 12's (setup 0.004971 ns where run 12 had 0.000434 ns, power 70.0727 mW).
