Routed pass
===========

The RTL of ``a10c6ce`` through every stage from a clean build folder, with the flow of ``e982154``: the clock
gates become ICGx4 in LVT, hold repair leaves the scan enable free so that the shift paths are repaired too,
global routing keeps more of M2 and M3 free, and an ECO stage swaps setup-critical cells of the routed block
to SLVT. Six threads to global route, twelve for detailed routing.

Placement and clock tree
------------------------

.. code-block:: text

   synthesized 110766 cells (6 of them SRAMs), 14258.4 um2 of standard cells, macro area 3559.1 um2
   fewest pitches for 54%: 15 (162.00 x 243.00 um, utilization 45.5%, 48.6% with scan flops)
   cells 116470 and 6 macros
   cell area 15820.1 um2, macro area 3559.1 um2, utilization 49.4%
   setup WNS 0.1 ps, TNS 0.0 ps at SS in func
   shift mode at SS: setup WNS 3760.6 ps, TNS 0.0 ps, hold WNS 9.6 ps (placement, ideal clocks)
   after the tree at SS: setup WNS -52.4 ps, TNS -9247.2 ps; hold WNS -45.6 ps, TNS -9888.1 ps
   [INFO RSZ-0032] Inserted 10864 hold buffers.
   after repair, SS and FF: setup WNS -93.4 ps, TNS -3022.0 ps; hold WNS 11.4 ps, TNS 0.0 ps

With the scan enable free, hold repair now sees the shift paths too (7,009 endpoints under the margin at
first, worst -56.5 ps). It took 10,864 buffers, against 11,411 in run 08 without the shift paths.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              582580        260887           44.78%             0 /  0 /  0
   M3              943203        440846           46.74%             0 /  0 /  0
   M4              955289        173618           18.17%             0 /  0 /  0
   M5              957901        221982           23.17%             0 /  0 /  0
   M6              720860         20230            2.81%             0 /  0 /  0
   M7              776146         28691            3.70%             0 /  0 /  0
   Total          4935979       1146254           23.22%             0 /  0 /  0
   global route, SS and FF: setup WNS -112.6 ps, TNS -5855.7 ps; hold WNS 7.9 ps, TNS 0.0 ps
   [INFO RSZ-0032] Inserted 492 hold buffers.
   global route after repair, SS and FF: setup WNS -105.3 ps, TNS -3964.1 ps; hold WNS 9.9 ps, TNS 0.0 ps

Against run 08, M2 carries 261k instead of 333k of demand and M3 441k instead of 524k; M4 and M5 take the
rest. No overflow.

Every setup miss still ends at the report merge's output register ``u_report_merge.out_data`` and starts at
the chain input ``rpt_in_valid``:

.. code-block:: text

   470.0  810.0 ^ input external delay
    26.0  837.5 ^ hold11920/Y (BUFx2_ASAP7_75t_R)
    25.2  862.7 ^ hold11916/Y (BUFx2_ASAP7_75t_R)
    26.2  888.9 ^ hold11921/Y (BUFx2_ASAP7_75t_R)
    18.6  907.5 ^ hold1566/Y (BUFx2_ASAP7_75t_SL)
    54.4  962.0 ^ hold11917/Y (BUFx2_ASAP7_75t_R)
    27.5  989.4 v _184418_/Y (INVx1_ASAP7_75t_L)
   ...   (seven levels of logic)
    31.5 1263.9 v hold1512/Y (BUFx2_ASAP7_75t_R)
    16.9 1280.7 ^ _184787_/Y (OAI22x1_ASAP7_75t_L)
    32.5 1313.2 ^ hold1513/Y (BUFx2_ASAP7_75t_R)
  -105.3   slack (VIOLATED)

Hold buffers take 213 ps of that path. They serve short branches that share the driver: ``rpt_in_valid``
into the hold register's flags, and ``rpt_out_ready`` into the output register's enable. Timed alone at FF,
``rpt_in_valid`` keeps 24.6 ps of hold slack, so the buffers were placed for the short branch and charged to
the long one.

A trial on this database (placement estimates for both figures, SS and FF loaded) removed the 9 hold buffers
that lie on setup misses and repaired hold again without allowing setup to get worse:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - global route after repair
     - -86.4
     - +13.1
   * - 9 hold buffers removed
     - +3.1
     - -37.9 (46 endpoints)
   * - hold repaired, setup held (1 buffer)
     - +3.1
     - +5.0

The flow now does this after each hold repair (``move_hold_buffers_off_setup_paths`` in
``flow/procs.tcl``). This run's routed database does not have it, since it was already in detailed routing.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.   [INFO DRT-0199]   Number of violations = 28178.
   [INFO DRT-0195] Start 1st optimization iteration.   [INFO DRT-0199]   Number of violations = 3143.
   [INFO DRT-0195] Start 2nd optimization iteration.   [INFO DRT-0199]   Number of violations = 2314.
   [INFO DRT-0195] Start 3rd optimization iteration.   [INFO DRT-0199]   Number of violations = 57.
   ...                                                 [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 17:13:43, elapsed time = 01:37:08, memory = 35311.64 (MB), peak = 39024.98 (MB)
   Total wire length = 676411 um (M2 134363, M3 258393, M4 124168, M5 128279, M6 13963, M7 17242)

The block routed with no violation in 97 minutes on twelve threads. The first iteration left 28,178
violations, against 34,388 on run 08's database with the platform's adjustments (most of both on M2). Run 08's
database was routed once more at the start of this session, eight threads: it again had 34,388 after the first
iteration and was stopped in the second, in favour of this run.

Filler, extraction and ECO
--------------------------

Two faults stopped the final stages and were fixed in the flow (commit ``1d91b80``), after which they ran on
this database:

- ``filler_placement`` stopped with ``DPL-0050`` (no filler for the RVT implant), since repair had placed RVT
  and SLVT cells. The filler now comes in every flavour and is placed again after the ECO's swaps.
- The SRAM clock buffers had the names of the nets that they drive, which Verilog cannot hold, and every
  netlist reader in sign-off stopped (``Cannot add cell `\clock_sram_u_chbuf0.u_macro'``). The filler stage
  renames such nets before extraction, and the tree names its buffers ``clock_buffer_*`` from now on.

.. code-block:: text

   routed, extracted, SS and FF: setup WNS -83.6 ps, TNS -2577.0 ps; hold WNS 5.1 ps, TNS 0.0 ps
   93 endpoints under 10 ps at SS, 333 cells swapped to SLVT, 6 kept for hold
   func at SS, extracted: setup WNS 12.5 ps, TNS 0.0 ps; hold WNS 14.9 ps, TNS 0.0 ps
   func at TT, extracted: setup WNS 131.7 ps, TNS 0.0 ps; hold WNS 10.4 ps, TNS 0.0 ps
   func at FF, extracted: setup WNS 188.1 ps, TNS 0.0 ps; hold WNS 5.1 ps, TNS 0.0 ps

The last three lines are the flow's reports, one corner a session, on the final database. The ECO took the
setup miss from -83.6 ps to +12.5 ps without a new hold miss. With SS and FF loaded together the port
paths time against a reference register that is right for neither corner alone, which is why the first line
is worse than the single-corner reports that sign-off also makes.

Cells by class in the final netlist (design review R12):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - logic from synthesis and timing repair
     - 93,994
   * - flops
     - 16,723
   * - hold buffers
     - 11,353
   * - clock tree buffers
     - 1,400
   * - repair buffers named by the repair (slew, setup)
     - 714
   * - port buffers
     - 331
   * - clock gates
     - 47
   * - tie cells
     - 2
   * - SRAMs
     - 6
   * - total (4,799 taps and 155,282 filler and decap cells aside)
     - 124,570

Own checks on the final database
--------------------------------

.. code-block:: text

   core_clk: 16512 sinks (6 SRAM clock pins), late arrivals at SS
     insertion min   292.2 ps at u_ingress.write_address[4]$_SDFF_PP0_/CLK
     insertion max   357.2 ps at u_score1.u_macro/clk (limit 350)
     skew             65.0 ps (limit 80)
     latest register 351.9 ps at u_report_merge.hold_valid$_SDFFE_PP0P_/CLK
   check_cells: PASS, SLVT share 0.9% within 32%
   utilization: 52.7% (17098.6 um2 standard cells, 3559.1 um2 macros, 39191.0 um2 core)
   SCAN SHIFT PASS (8 of 8 chains)
   abutment timing SS: PASS; setup 250.3 ps west to east, 233.2 ps east to west; hold 214.9 and 175.7 ps
   abutment timing FF: PASS; setup 563.0 and 553.0 ps; hold 108.1 and 96.2 ps
   abutment geometry: PASS, 116 of 116 chain pins meet their partner, 45 M8 straps at each edge

With extracted wires the insertion is 357.2 ps, against 392.1 ps on run 08's tree with estimated wires; it
misses the specification's 350 ps by 7.2 ps at one SRAM clock pin, and by 1.9 ps at the latest register.
The scan-shift simulation first stopped on the new gate cell, for which it had no model
(``no simulation model with a function for cell ICGx4_ASAP7_75t_L``); with one added, every chain passed.

Sign-off
--------

Three whole runs of ``signoff run signoff/riverside_csi.toml`` on the final database, the last with
``--record``:

- The first (constraints of ``1d91b80``) stopped at the netlist readers until the SRAM clock nets were renamed;
  after that fix it failed shift hold on the three reset pins (-15 to -17 ps at the synchronizers' first
  stages) and slew. The shift constraints now bound the reset pins with no hold check, as the functional
  ones do. It was stopped after its timing checks, since the constraints had changed under it.
- The second dropped the shift mode's two hold exceptions across the clocks, which the first run's
  exceptions check had reported as matching nothing; 69 APB to core paths then missed hold by up to 145 ps,
  so both came back (``493e9cb``). It was stopped after its timing checks.
- The third, with the constraints of ``493e9cb``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 62 pins over; worst _122349_/B 1.007 ns (at most 0.32), _114088_/C 1.004 ns (at most 0.32)
   FAIL  rtl          5 of 6 items passed
           fail registers: 2485 of 16802 registers' next states differ from the RTL: g_lane[0].u_lane.u_gram.sum_high[1][0], ...
           note: 569 registers of the RTL have no partner: u_qr.u_reflect.denominator_part[0][11], ...
           note: 357 registers of the final netlist have no partner: _103222_, _103223_, ...
   figures: setup_slack_ns=0.012473 hold_slack_ns=0.00514 power_mw=85.779 ir_drop_pct=1.22 port_skew_ns=0.0363
   SIGNOFF FAIL riverside_csi (not signed off): 26 passed; failed: rtl, electrical

Both failures stand in ``signoff/pending``. The slew misses are 34 loads of the one tie-low cell and long
nets of the R broadcast and the QR; the flow now gives each tied pin a tie cell, and the long nets need
electrical repair on the routed block. The register proof fails on registers that synthesis merged or left
without an RTL name; the final netlist equals the synthesized one (equiv) and passes every bench run
(gatesim), so synthesis must keep each register under its name. Neither fix has been through a routed run.
Not run on this database: the Liberty views and abutment from a flow with the later changes.
