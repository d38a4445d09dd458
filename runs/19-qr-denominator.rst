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
denominator came from the multipliers beside ``v0`` and needed no carry chain after it. ``d`` from ``v0``
needs two more in series, the squares' sum and the addition that precedes them in ``v0`` itself, and the
schedule has room for one: two stages a reflection would make the last R write 97 or later against 95. The
mend therefore misses the 941 ps clock by about 170 ps after placement, and no layout of it went further.

Not tried: a norm total formed in the accumulate stage (a carry chain behind four carry-save levels) or
the phase product fed from the inverse's bypass, each worth one cycle in some reflections; a sum of the
squares carried into the inverse's table stage; a scaled column for the whole reflection, which would move
the inner products' scale into the column sums.
