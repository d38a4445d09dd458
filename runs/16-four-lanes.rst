Four-lane macro: bench, trial synthesis and placement
=====================================================

Run 28 takes the four-lane macro, ``riverside_csi_lanes4``, from its patched copy (``make lanes4-source``:
the revision 1.2 patches and ``lanes4/10-rtl.patch``) through the lane-aware bench and the project's own flow
up to global routing, in ``build/lanes4``. The flow files are the two-lane macro's, with
``lanes4/settings.tcl`` on top, which sets nothing that the floorplan derives. Eight threads up to the clock
tree repair, one for global routing.

Bench
-----

The bench takes the lane count by ``+lanes=N`` and the generator by ``--lanes N``. With two lanes every
generated file equals release 1.2's (``make bench-data-equal``: 23 base files and 25 files of the revision
1.2 copy, committed, by default and with ``--lanes 2``), and every run's output equals release 1.2's.

The first four-lane bench failed two runs of twelve, ``fast_reports`` and ``fast_config``:

.. code-block:: text

   ERROR cycle 7065: wait 1 ends 1710 cycles after the one before, expected 1728 to 1800

The expected spacing of report-start words came from the interface section written for four lanes, which
took 18 subbands of 96 cycles as the shortest report. The QR takes 95 cycles a subband, and with four lanes
it runs ahead of the lanes until both R buffers are full, so start words in a backlog can leave 18 x 95 =
1,710 cycles apart. A probe of a 15-report backlog gave 1,710, 1,710 and 1,721 cycles, then 1,741 and 1,751
in turn. The interface and the generator now give 1,710 to 1,800 cycles for four lanes. The RTL was not
changed.

The mutant check then left mutant 29 alive (bit 8 of the carry into ``stage3_upper_carry`` of lane 1's log
unit stuck at 0). The ``extreme`` run's saturation cases were picked for two lanes and fall into lanes 0 and
3 only with four. The generator now adds a saturating winner for lanes 1 and 2 at four lanes (pool entries 6
and 7), after the two-lane cases, and the two-lane files stay unchanged. Sign-off's function groups on the
four-lane configuration at ``1bf4102``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Four lanes
     - Two lanes, revision 1.2 (same bench)
   * - bench
     - 16 of 16 items, ``report_cycles`` 1,746 (goal at most 1,800)
     - 16 of 16 items, 3,454
   * - coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
   * - mutants, main bench alone
     - 96.7% and 85.0% (survivor 94, the QR's ``busy`` stuck at 1)
     - 96.7% and 85.0%

The model check, the schedule bench with 13 clock gates, the four-state simulation (0 unknown samples), the
control tests with the ``ID`` lane code, and the compare of the four-lane copy's expected reports with the
two-lane copy's for the same inputs (all twelve runs equal; the scripts differ only in the two ``ID`` reads
and the two wait checks) pass. Each changed check fails on its bad input at four lanes.

Trial synthesis and outline
---------------------------

.. code-block:: text

   synthesized cell area 14398.9 um2, macro area 3559.1 um2, scan flops add 1244.0 um2
   fewest pitches for 54%: 15 (162.00 x 243.00 um, utilization 45.8%, 49.0% with scan flops)
   scan flops: 17065 replaced, 0 flops without a scan twin

The frozen synthesis script gave 111,331 cells in the netlist (111,340 counted by module before
flattening), against the limit's 150,000. The largest units are the R broadcast base (21,489 cells), the four
lanes' Gram units (13,044) and log units (12,760), and the QR with its multiplier, reflection, update, norm
and root (41,275). The floorplan rule derived 15 pitches, the outline of the specification's goal, and 14
would give 56.3%. Runs 08 and 09 gave the same outline.

Placement
---------

.. code-block:: text

   cells 117288 and 6 macros
   cell area 15995.5 um2, macro area 3559.1 um2, utilization 49.9%
   setup WNS -1.0 ps, TNS -1.7 ps at SS in func
   shift mode at SS: setup WNS 3770.9 ps, TNS 0.0 ps, hold WNS 12.4 ps (placement, ideal clocks)

Scan flops, clock gates, port buffers (174 inputs, 158 outputs), OCV and uncertainty are in. The twenty worst
``core_clk`` paths all end in the QR, in its update, reflection, norm and multiplier stages (one starts at the
engine reset synchronizer), and none starts or ends in a lane or the R broadcast. The floorplan check passes 9 checks (chains of 2,405 to 2,406 flops on
``core_clk`` and 225 on ``apb_clk``), and ``signoff run --early`` on the globally placed database passes.

The placement picture is ``runs/place_lanes4.png``. ``make lanes4-units`` draws the registers by unit
(``runs/units_lanes4.png``), and each lane holds together:

.. code-block:: text

   unit       registers  centre x  centre y radius 80%
   lane0           1250     109.8      57.9       40.0
   lane1           1251     137.5      58.4       41.3
   lane2           1251     110.9     192.3       51.3
   lane3           1252     136.4      94.9       29.3
   r_bcast         4544      87.4     109.2       74.2
   wideband        1581     128.9     152.0       45.3
   qr              4219      38.9     137.5       77.2

Lanes 0, 1 and 3 sit south and east of the R broadcast, and lane 2 north-east of it, between the R buffers
and the wideband unit. About 270 of lane 2's registers, its offset and score-output stages, lie on the way
south to the register block and the wideband unit's inputs. No lane is scattered, so no placement region was
added.

Clock tree
----------

.. code-block:: text

   core_clk: 16846 sinks (6 SRAM clock pins), late arrivals at SS
     insertion max   339.8 ps at u_chbuf1.macro_write_data[16]$_DFF_P_/CLK (limit 350)
     skew             59.3 ps (limit 80)
   after the tree, SS and FF: setup WNS -77.6 ps, TNS -11629.8 ps; hold WNS -40.0 ps, TNS -14732.9 ps
   [INFO RSZ-0032] Inserted 2654 hold buffers.
   after repair, SS and FF: setup WNS -1.0 ps, TNS -6.3 ps; hold WNS 10.0 ps, TNS 0.0 ps

``make check-clock`` on the tree database passes at 339.8 ps, estimated. The plan keeps about 21 ps for the
difference between estimated and extracted insertion, and 339.8 ps leaves 10. The latest sinks are the
write-data registers of channel buffer 1, in the north-west corner, farthest from the clock pin at the south
centre. Hold repair took 2,658 buffers, against 3,609 in release 1.1's whole flow.

Global route
------------

The stage ran on one thread, as the four-lane settings ask: 7,639 s (2 h 7 min), 79 minutes of it in pin
access, at a peak of 3.9 GB resident. Up to its first timing summary its log equals, but for the run times,
that of a second run at six threads started from the same tree database, which took 14 minutes for pin
access and was stopped during its hold repair.

.. code-block:: text

   M2              581015        255259           43.93%             0 /  0 /  0
   M3              943203        456174           48.36%             0 /  0 /  0
   M6              720860         12912            1.79%             0 /  0 /  0
   Total          4934414       1152634           23.36%             0 /  0 /  0
   global route, SS and FF: setup WNS -38.6 ps, TNS -3466.5 ps; hold WNS 2.7 ps, TNS 0.0 ps
   [INFO RSZ-0032] Inserted 1974 hold buffers.
   global route after repair, SS and FF: setup WNS -2.5 ps, TNS -19.4 ps; hold WNS 15.8 ps, TNS 0.0 ps
   capture at SS, global route: setup WNS 3411.9 ps, TNS 0.0 ps; hold WNS 33.5 ps, TNS 0.0 ps
   capture at FF, global route: setup WNS 3628.1 ps, TNS 0.0 ps; hold WNS 15.2 ps, TNS 0.0 ps

The router left no overflow after one extra iteration, and the incremental route after the repair ended
without an overflow message. The congestion map of the
tree database (``runs/congestion_lanes4.png``) shows its densest areas in the R broadcast, around its
placement hole, and south-west of it. M6 and M7 carry under 4% of their tracks, as in the two-lane macro.

Before repair the worst setup endpoint was ``u_qr.u_reflect.vector[29]``, and after it the misses left are
all in the QR: from the reflection's shift register ``shift_third[0]`` into the multiplier's operand
registers, and from the operands into the partial products (-2.5 to -1.3 ps). No lane, R broadcast or port
path is among them, so the new long wires of four lanes do not set the period at global route. Hold repair
took 1,974 more buffers against the 16 ps margin of this stage, 4,632 with the tree's, about the 4,400 that
the plan budgets.

What was not run
----------------

- Detailed routing and every later stage, extraction, sign-off timing and the layout checks of the four-lane
  macro. They follow in the layout closure.
- Gate-level simulation of the four-lane netlists.
- A rebuild of the two-lane macro. No file that its stages read has changed since release 1.2 (``rtl/``,
  ``constraints/``, ``flow/``, ``design.json`` and the ECO's Tcl and RTL patch), and ``make -n -B`` prints the
  same commands at ``0c8a16b`` and at ``ada071f`` for every stage from synthesis to the ECO's final database
  (164 lines). The Makefile gained the four-lane targets, and the bench patches and ``eco/apply.sh`` changed,
  which only the bench and the copy's vectors read.
