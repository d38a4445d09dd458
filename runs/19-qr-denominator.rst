Revision 1.4: the QR's denominator for a weak working column
============================================================

A report whose 18 subbands carry ``H00 = 1 + j``, ``H01 = -30000 - 30000j`` and ``H11 = H22 = H33 = 8000``
came out of both macros and the model as ``0x00_0002_4510 0x20_0000_0000`` (rank 1, 148,752) where the
channel's own scores give about 142,348, and ``R01`` as 49,995 + 49,995j where ``|R01| = |H01|`` = 42,426.

Cause. The denominator was ``d = n2 + norm |x0|`` from the rounded square roots, while ``v0 = x0 + rnd(p
norm)`` carries its own rounding. For ``x = 1 + j``: ``norm = 1``, ``|x0| = 1``, ``d = 3``, but
``v0 = 2 + 2j`` and ``|v|^2 = 8``, so ``u^H u = 8 / 3`` and row 0 of every other column was scaled by
``1 - 8 / 3``. The mismatch is up to ``norm`` LSB squared, about ``1 / norm`` of ``d``, so it reached the
strong columns whenever a working column was a few tens of LSB or less.

Fix. ``d = v^H v / 2`` from the ``v0`` that is used, ``2d = |v0|^2 + n2 - |x0|^2`` (plan, QR), in the model and
the RTL (``47a456b``). The squares of ``v0`` take one more cycle a reflection. The first column's rows go to
the norm as they are read and the last R entry is written in the step that ends the subband, so R is still
written 96 cycles after the first read and a subband takes 96 steps.

Area. With exact squares of the 21-bit parts of ``v0 << (h - 1)`` synthesis gave 197 um2 more than
``2411921`` and 54.3% of the 14-pitch core with scan flops, so the layout took 15 pitches (run 44, stopped
in global placement). ``95dbdbc`` squares bits 20 to 4 only: that part lies between ``2^18`` and ``2^20.3``
whatever the column's strength, so ``2d`` stays within ``2^-12.4`` of itself, below the error of the
inverse square root. Synthesis then gave 53.9% (``2411921``: 53.8%, ``make floorplan`` of both)::

    synthesized cell area 13847.0 um2, macro area 3559.1 um2, scan flops add 983.7 um2
    fewest pitches for 54%: 14 (151.20 x 226.80 um, utilization 51.0%, 53.9% with scan flops)

Function before and after
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Before (``2411921``)
     - After (``95dbdbc``)
   * - ``make model-accuracy`` with the weak port draws (one port at 1 to 100 LSB beside three ports at 0.35
       of full scale) and the channel above
     - ACCURACY FAIL: 4,723 of 426,528 scores outside the channel bound, up to 2.00 in log2 (rank 4, one
       LSB port); 80 of 288 for the fixed channels
     - ACCURACY PASS: 0 of 426,528 and 0 of 432,288 outside
   * - bench ``test=extreme``, the channel above with ``RANK_ALLOW`` 0x1, 0x2 and 0x4 at the end, checked
       against the channel's own sums (142,348, 275,224 and 399,325, within 230)
     - BENCH FAIL, 8 errors, among them ``0x00_0002_4510``, ``0x08_0004_4CF4`` and ``0x10_0006_31B0``
     - pass: ``0x00_0002_2BF6``, ``0x08_0004_3302``, ``0x10_0006_17D0`` (142,326, 275,202 and 399,312)
   * - QR unit test, every bench run, model check, schedule bench
     - pass against their old vectors
     - pass against the new vectors; R within 96 cycles, start interval 96
   * - sign-off function groups, two lanes
     - 93.3% and 95.0%, survivors 30 and 95
     - 5 passed; lines and branches 100%; mutants 93.3% and 95.0%, survivors 7 and 95
   * - four-lane function checks (``lanes4-signoff-function`` and the ``lanes4-*`` checks of ``make test``)
     - 96.7% and 90.0%, survivors 94 and 107; 1,735 cycles a report
     - pass; mutants 93.3% and 85.0%, survivors 7, 94 and 97; 1,735 cycles a report

The "before" bench run took the new testbench and vectors with the RTL of ``2411921``: reports 12 to 14 are
the three above, and five earlier reports of ``test=extreme`` also change with the new QR. Survivor 7 sets
``vector_third`` at reset, which loads ``denominator_scaled`` and ``diagonal_raw`` once; both are written again
before they are read. Survivor 97 (four lanes) writes lane 3's ``xa_d13`` in every cycle of its pivot
unit; no proof or test for it has run.

Run 45: placement
-----------------

Run 45 laid out ``95dbdbc`` from a clean clone at twelve threads and was stopped after placement::

    Iter | ... |    WNS   |   StTNS    | Viol | Worst
    0*   |     | -476.619 |  -111579.0 | 1300 | u_qr.u_norm.square_cross[16]
    final|     | -167.306 |   -42893.2 | 1026 | u_qr.u_reflect.denominator_scaled[18]
    setup WNS -167.3 ps, TNS -76676.1 ps at SS in func

Run 40 placed ``f3503d8`` at -0.4 ps (-364.1 ps before repair). A timing run on the global placement, after
``repair_design`` and with ideal clocks, gave the new stages' slack:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Endpoints (step of the reflection)
     - Slack
     - Logic
   * - ``u_norm`` squares (first column, step 3)
     - -507.4 ps
     - channel buffer read word, buffer select, row select, 9 x 9 products
   * - ``u_reflect.magnitude`` (tau 12)
     - -334.9 ps
     - ``v0``'s 27-bit carry chain (645 ps), saturation, shift by ``h - 1``, one's complement
   * - ``u_reflect.denominator_scaled`` (tau 13)
     - -257.6 ps
     - partial products, six carry-save levels, 34-bit carry chain
   * - ``u_reflect.vector`` (tau 12, as before)
     - -42.0 ps
     - ``v0``'s carry chain and saturation
   * - ``u_reflect.vector_save`` (tau 11) and the table stage of the inverse (tau 14)
     - +359.6 and +201.3 ps
     - carry-save reduction; seed table

Diagnosis. With this flow a carry chain of 27 to 34 bits takes 550 to 650 ps at SS after placement (ABC
maps it as a chain of a dozen cells), so a step holds one carry chain and a few carry-save levels. The old
denominator came from the multipliers beside ``v0`` and waited on no carry chain. ``d`` from ``v0`` waits on
two in series, the one that forms ``v0`` and the squares' sum, and the schedule of ``95dbdbc`` gave it one
step after ``v0``. That form missed the 941 ps clock by about 170 ps after placement, and no layout of it went
further.

Trial 48: a step for the squares and a step for their sum
--------------------------------------------------------

``6776ded`` gives the denominator two steps after ``v0``: the squares of ``v0 << (h - 1)`` in carry-save form
at tau 13, their sum at tau 14, the table stage at 15. The cycles come from three places:

- The norm unit took a row's square in one stage (three 9 x 9 products of each part, each ending in a carry
  chain) and added it to its carry-save sum in the next. It now puts the square's rows, ``y^2`` and the one's
  complement correction, straight into the sum's carry-save tree, so every norm is ready a step earlier,
  one step a reflection. The 106 registers of the squares go.
- The phase product reads the inverse of ``|x0|^2`` in the step that registers it, so ``|x0|^2`` enters at
  tau 0. Column 2 has two rows below row 1, so its norm is ready a step before a three-row column's, and
  reflection 2 starts 29 steps after reflection 1.
- The last R entry is written in the step that ends the subband, as in ``95dbdbc``. The first column's rows
  go to the norm through the update register again, which leaves the channel buffer's read word out of the
  norm's paths.

Reflections start at steps 8, 38 and 67, reflection 1's four sums move to tau 7, 8, 9 and 11, after the last
updates of reflection 0, and the last R write stays at step 95. R is bit-exact with the model as before (QR
unit test, every bench run, model check, schedule bench). Synthesis gave 53.8% of the 14-pitch core with scan
flops (13,808.9 um2 of cells, 978.2 um2 more for scan).

``make place`` of that commit at six threads (trial 48)::

    Iter | ... |    WNS   |   StTNS    | Viol | Worst
    0*   |     | -347.993 |   -33620.1 | 1161 | g_lane[1].u_lane.u_columns.linear_sum_real[3]
    final|     |   -0.064 |    -5941.1 |    1 | u_qr.u_reflect.twice_save[11]

Before repair the worst QR endpoints were the squares' carry-save registers (-341.8 ps), whose path started at
``norm_half`` and spent 330 ps in the decrement to ``h - 1`` and its fan-out to the shifter, and the norm's sum
(-148.5 ps), which took its first-row flag from a compare of the step through 76 gates. ``04f2423`` captures
``h - 1`` with the norm's exponent, a copy for each part of ``v0``, and registers the norm's row flags from the
write-back stage before. Its outputs are unchanged, and run 49 lays it out.

Run 49
------

Run 49 lays out ``04f2423`` from a clean clone at twelve threads (``make gds``, ``make flow-reports``), then
runs ``signoff run --record`` and the own checks with their bad inputs side by side on that build, the parts
of ``make signoff``. Run 50 takes the four-lane macro of the same commit to global routing (three threads,
global route at four; the stock target runs that stage on one thread, under which it repeats byte for byte,
and would have taken about 2.2 hours).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage
     - Run 40 (``f3503d8``)
     - Run 49 (``04f2423``)
     - Run 50, four lanes (``04f2423``, 16 pitches)
   * - Synthesis, with scan flops
     - 53.8%
     - 53.9% (13,862.1 um2 of cells)
     - 48.7%
   * - Placement after repair
     - -0.4 ps (-364.1 ps before)
     - -15.1 ps, TNS -779.2 ps (-298.8 ps before)
     - -17.6 ps, TNS -2,138.7 ps (-330.2 ps before)
   * - Tree, then its repair
     - -225.9 ps, then -8.9 ps; hold +9.6 ps at FF
     - -166.5 ps, then -11.8 ps (TNS -719.0 ps); hold +10.0 ps at FF
     - -151.1 ps, then -46.2 ps (TNS -2,248.9 ps); hold +10.0 ps at FF
   * - Registers moved off branch nets after the tree
     - not in the flow
     - 0 (one at 37.5 um from its driver, no leaf buffer nearer)
     - 2
   * - Global route after repair
     - 0 overflow (M2 48.8%, M3 56.6%); -8.2 ps; hold +12.4 ps
     - 0 overflow (M2 49.0%, M3 55.9%); -2.3 ps, TNS -19.7 ps; hold +15.2 ps
     - 0 overflow (M2 44.2%, M3 51.1%); -31.9 ps, TNS -680.5 ps; hold +14.2 ps
   * - Detailed route
     - 0 violations after seven passes, 4,326 s, peak 37.0 GB
     - 0 violations after seven passes (24,781, 3,208, 2,327, 56, 4, 4, 0), 5,471 s, peak 36.2 GB
     - not run
   * - Routed and extracted, before the ECO stage
     - -12.7 ps, TNS -73.6 ps at SS; hold +6.2 ps at FF
     - -22.6 ps, TNS -411.4 ps at SS; hold +9.9 ps at FF
     - not run
   * - After the SLVT swaps
     - +1.1 ps at SS after 530 swaps (72 endpoints under 10 ps)
     - +3.8 ps at SS after 742 swaps (112 endpoints under 10 ps); hold +26.5 ps at SS
     - not run

After placement and after the tree the worst endpoints of run 49 are the lanes' (``u_pivot.ys_d3_zz``,
``u_columns.linear_sum``), as in run 40's placement trials; the QR's new stages are not among them. The worst
path of the routed block runs from lane 1's ``active`` to its ``linear_sum_real``.

Run 50's worst path after the global route repair runs from the R broadcast's ``lane_start`` to lane 0's
``linear_sum_imaginary``, as in run 41 (-13.5 ps there); the QR is not among its worst endpoints.

Sign-off of run 49::

    FAIL  electrical   16 of 19 items passed, 1026 s
            fail capacitance/func/FF: 1 pins over; worst _170383_/Y 23.1 fF (at most 23.04)
    FAIL  slack        54 of 55 items passed, 1033 s
            fail pending/setup/func/SS: nothing fails under the pending row riverside_csi:slack:setup/func/SS
    FAIL  clocks       30 of 31 items passed, 1949 s
            fail pending/slew/*/TT: nothing fails under the pending row riverside_csi:clocks:slew/*/TT
    SIGNOFF FAIL riverside_csi (not signed off): 24 passed; failed: slack, clocks, electrical

Setup, hold and every clock pin's slew now pass, so the two pending rows of run 40's slew and run 45's setup
go. The one real miss is the capacitance at FF of ``_170383_/Y``, an AOI21x1 (the largest AOI21) driving a
91 um wire to one AO21x1 input: 22.4 fF of wire and 0.66 fF of pin at FF make 23.1 fF against 23.04 fF. At
SS the pin is 0.55 fF and the net stays under the limit, and the route repair stage counts slew and
capacitance at SS only, so nothing buffered it. An SLVT twin of either cell has the same limit and a pin no
smaller, so a flavour swap does not mend it: the repair must count FF as well and buffer such a net before
detailed routing. Not done in this run; the miss stands in ``tb/pending``.

``signoff run --only clocks,slack,electrical`` on the same build with the new ``tb/pending`` (own ``--out``)
gave electrical OPEN (the row holds the miss), slack PASS (54 of 54 items) and clocks PASS (30 of 30).

The own checks on run 49's build (``make -k own-checks``) all passed: clock insertion 326.2 ps and skew 64.7
ps at SS, SLVT 4.6%, scan shift through all eight chains, the abutment at SS and FF (worst setup 180.5 ps,
worst hold 100.6 ps) with its geometry and DRC, the four-state simulation, the model check, 4,325 hold
buffers by class, and the views (Liberty within 0.9 ps on every arc, standalone SDC within 0.22 ps, LEF 8
checks). Each of their bad inputs failed as it must (``make -k own-checks-bad``). The other figures of the full run: 0 router violations, DRC and LVS clean, IR
drop 1.22% (8.58 mV), 73.7 mW at the workload (typical-only SRAM models), port skew 26.4 ps, mutants 96.7%
and 95.0% (survivor 95), rtl 108 of 40,883 compare points on random cycles, gatesim 24 of 24.

