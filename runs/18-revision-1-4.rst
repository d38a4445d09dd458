Revision 1.4: scores of widely spread channels
==============================================

A report of one carrier whose 18 subbands all carry ``H[a][p] = 12000 + 250 [a = p]`` (singular values
48,250 and three of 250 LSB), with offsets 4,727 for rank 1 and 0 for rank 2, came out of both macros and
the model as ``0x08_0003_AA0A 0x20_0000_0000``: rank 2 with a wideband sum of 240,138. The channel's own
determinants give rank 1 by 136.5 a subband. With ``RANK_ALLOW`` 0x2 the report carried 240,138 where
about 235,229 is due, and the rank 2 candidate with ``i2 = 1`` scored 0.

Cause. The subband base normalized ``M = Rn^H Rn`` and ``adj(M)`` with one exponent a subband, so that the
largest diagonal entry lay just below ``2^15``, and kept 17 bits; the adjugate's triple products were rounded
by 16 bits, and the pivot unit rounded the Gram sums by four more bits before the rank 2 products. The part
of ``M`` that carries a weak singular value is about ``(sigma / sigma_1)^2`` of its largest entry, so once
``sigma_1 / sigma`` passed about 100 it lay below one LSB, and ``G11 G33 - |G13|^2`` and the adjugate terms
became differences of rounded values. The model did the same, and the accuracy draw had independent Gaussian
entries, whose singular values seldom spread that far.

Fix. Every determinant is now a sum of non-negative terms formed from R (plan, Scores). The base carries R
for the lanes with one exponent, ``adj(R)`` formed exactly from R's 2x2 minors and rounded once, and turned
copies of the entries that odd beams need. The lanes form the columns of ``R W`` and their 2x2 minors exactly
(rank 2 by Cauchy-Binet), rank 3 as ``16 |adj(R)^H c4|^2``, and square every value in floating point with
9-bit parts. The chain keeps its 24 cycles and the macro its 941 ps clock.

Function before and after
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Before (RTL and model of ``068af52``)
     - After (``fb029d9`` to ``e62884a``)
   * - ``make model-accuracy`` with the one- and two-layer draws and the fixed channels
     - ACCURACY FAIL: 46,469 of 412,992 scores outside the bounds, 35,337 of them against the channel; rank 2
       of the fixed channel off by 51.0 in log2, rank 3 of the one-layer draw at noise 0.001 by 68.4
     - ACCURACY PASS: 0 of 407,232 outside the channel bound and 0 of 412,992 outside the bound against R
   * - bench ``test=extreme`` with the new vectors (the issue's two reports at the end)
     - BENCH FAIL, 10 errors; reports 10 and 11 both ``0x08_0003_AA0A 0x20_0000_0000``
     - pass; ``0x00_0003_A068 0x20_0000_0000`` (rank 1, 237,672) and ``0x08_0003_96EA 0x20_0000_0000``
       (235,242)
   * - every bench run, lane and back-end unit tests
     - pass against the old vectors
     - pass against the new vectors (12 of 12 bench runs, LANE PASS at 2, 3, 4 and 6 lanes, BACK PASS)
   * - sign-off function groups (lock, design, bench, coverage, mutants)
     - not run on the old design with these vectors
     - 5 passed; lines and branches 100%; mutants 93.3% (all) and 95.0% (control), survivors 30 and 95

The "before" bench run took the new testbench and vectors with the RTL of ``068af52``. Six of the twelve
runs failed (workload, throttle, extreme, fast_reports, fast_config and masks), since many expected scores
move with the new arithmetic.

A reading of the new plan section by a reader who had no part in it (design review, G1 to G6) found that
the bound against R had a constant below the arithmetic's own error (a diagonal channel at 0.0154 against
0.0131). The constants are now derived by rank (0.014, 0.025, 0.014, 0.03) and that channel is drawn. It also
found three cases outside both bounds, which stay open: a port a few LSB strong beside strong ports (the QR's
denominator), pivots of a few LSB once R reaches half of full scale (R for the lanes), and pivots that the QR
leaves at 0.

Placement of the new lanes
--------------------------

The first form of the lanes missed the clock by 320 ps after placement repair. Each trial below is ``make
place`` of the two-lane macro; the paths named are the worst after repair.

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 14 14

   * - Trial
     - Lanes
     - Synthesized area
     - Utilization with scan flops
     - After repair
   * - first form (07:25 tree, uncommitted)
     - single 16 x 17 multiplier, operands and values decoded from the step in their own cycle
     - 17,031 um2
     - 52.9%
     - -320.1 ps, 1,111 endpoints (``u_columns.product``, value and minor adders)
   * - second (uncommitted)
     - registered factors, minors one step later, value sums as one adder tree
     - 17,029 um2
     - 52.9%
     - -153.7 ps, 870 endpoints (minor, value, squares, floating sums)
   * - third (uncommitted)
     - operands and values picked a cycle ahead, the multiplier in two registered halves, one more square
       stage, log2 offset added in its table stage
     - 17,215 um2
     - 53.5%
     - -67.9 ps, 160 endpoints (floating sums, values)
   * - fourth, the RTL of ``d9c57df``
     - one-hot picks, sums picked a step ahead, both exponent differences side by side, one adder for the
       factors
     - 17,217 um2
     - 53.6%
     - -20.1 ps, 21 endpoints (``u_pivot.xa_d13``); TNS -208.6 ps

The third trial found a hazard of the extra square stage: the product ``Q33 YS`` read ``YS`` in the step that
wrote its last term, so D14 lost ``|y1|^2`` (the lane test caught it). The product moved one step later, with
A c3 row 0 in its place.

Run 34, a clean clone of ``5f78431`` at twelve threads, repeated the fourth trial's placement exactly and
was stopped at global routing. After the clock tree and its repair the floating sums of both lanes missed by
33.1 ps (TNS -4,148.7 ps, hold +10.0 ps). Their step still held the pick of the other register, the compare of
the exponents, both shifts and the 22-bit add::

    other_pick[2] (271.9) -> OA222 other mux -> exponent compare -> shift amounts -> shifter -> add
    -> q33_d1[25] (1161.3)   slack -33.1 ps at SS

Every cell on the path was SLVT already, so the swaps of the routed block could not close it. ``217a4b4``
forms both shifts and the sum's exponent a step ahead, in the square stage, from the exponent that the picked
register will hold, taking the current sum's exponent where that sum writes the register. The results are
unchanged (lane test, bench and schedule bench pass), and run 36 lays out that commit.

The lanes take about 1,420 um2 each, against 886 before. The two-lane macro keeps its 14 pitches (53.6%
against 54%). The four-lane netlist (``make lanes4-floorplan`` on the same RTL) needs 16 pitches, 48.3%
there, and 55.0% at its specification's 15, so the four-lane outline no longer holds.

Runs 36 and 37
--------------

Run 36 lays out ``217a4b4`` from a clean clone at twelve threads (``make gds``), and run 37 takes the
four-lane macro of the same commit to global routing (``make lanes4-global-route``, two threads, global route
on one).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Stage
     - Run 36, two lanes
     - Run 37, four lanes (16 pitches)
   * - Placement after repair
     - -19.9 ps, TNS -2,293.5 ps; 114,895 cells, 54.6%
     - -55.7 ps, TNS -20,889.5 ps; 141,833 cells, 49.4%
   * - Tree, then its repair
     - -201.5 ps, then -51.6 ps (TNS -930.6 ps); hold +9.4 ps at FF
     - -134.6 ps, then -79.3 ps (TNS -28,507.4 ps); hold +9.9 ps at FF
   * - Global route after repair
     - 0 overflow (M2 48.3%, M3 54.8%); -62.1 ps, TNS -1,509.7 ps; hold +15.8 ps
     - running when this record was written
   * - Detailed route
     - 1,978 violations after the second optimization pass; not ended when this record was written
     - not run

After the tree of run 36 the worst endpoints are lane 0's minors (-24 to -52 ps) and lane 1's values (-15 to
-22 ps). The minor path runs from ``product_third`` on one part of lane 0's split clock gate to
``minor_real`` on another part whose clock arrives 61 ps earlier, and its four-term sum ends in a ripple
carry chain of about a dozen stages; every cell on it is SLVT already::

    product_third (287.7) -> XOR negation -> four-term sum, carry chain -> minor_real[32] (1175.1)
    capture clock 1167.8 - 941 = 226.8 ps                       slack -51.6 ps at SS

``4db88b6`` reduces the minor update's four terms and each value part's four terms with carry-save adders to
two, which one prefix adder sums, and keeps the one-hot value pick in two copies, one for each part. A
placement of that logic at three threads, coded before the output registers were split by part for lint,
ended its repair at 0.0 ps with no violating endpoint and read -1.9 ps (TNS -22.1 ps) after the last
legalization.

Run 38 and the value stage
--------------------------

Run 38, a clean clone of ``10e62b3`` (the lanes of ``4db88b6``) at twelve threads, placed the macro at
-64.3 ps (TNS -8,940.5 ps, 55.0%) and was stopped in the tree repair. Before repair the worst endpoint stood
at -419.0 ps, against -345.5 ps in the three-thread placement above, and the repair gave up after 3,100
iterations with 423 endpoints still failing::

    Iter | ... |    WNS   |   StTNS    | Viol | Worst
    0*   |     | -419.023 |  -189474.3 |  966 | g_lane[1].u_lane.u_columns.value_imaginary[33]
    final|     |  -62.268 |   -25623.5 |  423 | g_lane[1].u_lane.u_columns.value_imaginary[18]
    [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path is one value part in one cycle: the pick of R's entries from the broadcast base (about
180 ps), the turns (80 ps), three carry-save levels (135 ps), the 20-bit adder (380 ps, mapped as a chain),
and the sign bit's fanout to 16 register bits and the output multiplexer (100 ps). Fourteen more endpoint
groups lay between -30 and -50 ps (the multiplier halves, the minors, the score unit's sums, the QR
multiplier), which the repair of the three-thread placement had closed. The value path decides how much of
the repair is left for them.

Two trials ran on run 38's placement, each with four threads, to see whether the tree's skew between
parts of a lane's split gate could be taken out in the flow. Keeping each lane's gate whole, with one
subtree of 1,032 registers, took the tree's worst slack before repair from -233.4 to -166.1 ps, but the
latest register rose from 324.1 to 347.1 ps and the spread from 95.6 to 156.4 ps at the tree stage, with
the specification's limits at 350 and 80 ps after extraction. The gates stay split.

``f3503d8`` moves the pick and the carry-save reduction into the cycle before the value's step: the pick is
decoded from ``next_step``, the reduction leaves a sum and a carry vector for each part, and the step only
adds them. The new base is valid one cycle before step 0 (the broadcast registers the base and the lanes'
start at the same edge), and step 0 picks R33 alone, so no read leaves the chain's base or beam. The
minor update's routing (``to_imaginary``, ``negative``, ``negate_product``) is registered from the products'
phase, so its sum starts from registers. The register count is about the same: 82 registers a lane for
the sum and carry vectors and their flags in place of the two 31-bit copies of the pick, and three for the
minor routing. Outputs and cycle timing are unchanged: the lane test at 2, 3,
4 and 6 lanes, every bench run, the schedule bench and the model check pass.

A placement trial of the value stage alone (without the minor routing) ended at -15.2 ps (TNS -55.6 ps,
four endpoints, all lane 1's ``minor_real`` and ``minor_imaginary``), with -271.8 ps before repair and the
value paths no longer among the worst. Its minor path started with 225 ps of decoding from
``product_third`` before the first carry-save level, which the registered routing removes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Placement (twelve threads unless named)
     - Before repair
     - After repair
     - Worst after repair
   * - run 38, lanes of ``4db88b6``
     - -419.0 ps
     - -64.3 ps, TNS -8,940.5 ps
     - lane 1 ``value_imaginary``
   * - trial, value stage only (four threads)
     - -271.8 ps
     - -15.2 ps, TNS -55.6 ps
     - lane 1 ``minor_real``

Run 39, the four-lane macro of ``10e62b3``, was stopped in its tree repair once ``f3503d8`` changed the
lanes.

Run 40
------

Run 40 lays out ``f3503d8`` from a clean clone at twelve threads (``make gds``), then runs ``make
flow-reports``, the own checks with their bad inputs and ``signoff run --record`` side by side on that
build, the parts of ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - Run 36 (``217a4b4``)
     - Run 40 (``f3503d8``)
   * - Placement after repair
     - -19.9 ps, TNS -2,293.5 ps; 114,895 cells, 54.6%
     - -0.4 ps, TNS -0.7 ps; 115,175 cells, 54.8% (-364.1 ps before repair)
   * - Tree, then its repair
     - -201.5 ps, then -51.6 ps; hold +9.4 ps at FF
     - -225.9 ps, then -8.9 ps (TNS -64.7 ps); hold +9.6 ps at FF
   * - Global route after repair
     - 0 overflow; -62.1 ps, TNS -1,509.7 ps; hold +15.8 ps
     - 0 overflow (M2 48.8%, M3 56.6%); -8.2 ps, TNS -30.4 ps; hold +12.4 ps
   * - Detailed route
     - stopped at the third pass
     - 0 violations after seven passes (25,056, 3,056, 2,057, 30, 1, 1, 0), 4,326 s, peak 37.0 GB
   * - Routed and extracted, before the ECO stage
     - not reached
     - -12.7 ps, TNS -73.6 ps at SS; hold +6.2 ps at FF
   * - After 530 SLVT swaps (72 endpoints under 10 ps)
     - not reached
     - func +1.1 ps at SS, +126.8 ps at TT, +184.0 ps at FF; hold +35.2, +18.4 and +6.2 ps; shift hold
       +5.0 ps at FF

Synthesis gave 109,502 cells and 13,599 flops, 53.8% of the 14-pitch core with the scan flops. After the
tree the worst endpoints were the chain input ``est_out_ready`` into the ingress's ``buffer_config1``
(-8.9 ps, a 112.6 ps wire across the block), and after global routing lane 1's multiplier operands from
the broadcast base (-8.2 ps). The lanes' own paths stayed above +10 ps from there on. The worst path of
the routed block is the QR's, as in revision 1.3::

    u_qr.u_reflect.shift_third[6] -> u_qr.multiplier[47]          slack +1.1 ps at SS (func, extracted)

Sign-off of run 40 gave SIGNOFF FAIL, 26 checks passed and one failed::

    FAIL  clocks       27 of 30 items passed
            fail slew/func/TT: 61.256 ps (at most 60), u_chbuf1.macro_address[7]$_DFF_P_/CLK; 1 of 13599 pins over

The clock tree builder hung that register on the branch net ``clknet_5_21_0_core_clk_regs``, beside the four
leaf buffers that the net drives, 64.7 um from the net's driver, so its clock pin sees 19.4 ps of wire and
61.3 ps of slew at TT where the other pins see about 14 ps. It was there in the tree stage's database
already. Every own check on the build passed and failed on its bad inputs.

Run 42 tried to move the register on run 40's routed block, in a clone of run 40's build from its detailed
route. The route repair stage found each register on a branch net farther from its driver than a leaf
cluster's diameter (30 um) and moved it to the leaf net of the nearest leaf buffer on the same branch,
where that buffer was nearer to it than the driver. On run 40's block that moved
``u_chbuf1.macro_address[7]`` (4.8 um from ``clkbuf_leaf_18_core_clk_regs``) and left
``u_qr.control_early[41]`` (35.2 um from its driver, no leaf buffer nearer). The register's data input had
72.4 ps of hold slack at FF and its output 679.3 ps of setup slack, so one tree level more was harmless.
Both nets then went through an incremental global and detailed route at twelve threads.

- The first form routed the two nets after the stage's extraction, which drops the router's patches from
  every wire, and the detailed route stood at 1,276,358 violations at 30% of its first pass, as in run
  17a. It was stopped.
- The second form routed them before any extraction. The detailed route went from 226 to 211 violations
  in two passes and then stopped::

      [ERROR DRT-1231] Pin u_qr.multiplicand\[51\]$_DFF_P_/SE does not have access point

  This is the failure of the ECO routes of revision 1.2 on this block (runs 23 and 24), where a scan
  flop's pin on an untouched net lies across an edge of the router's window. Those runs needed the window
  check to take the wires off about 2,800 untouched nets and an hour of routing at 37 GB.

The stage is back to its earlier form (``f069dc7``), so a clean build reaches GDS again. The same move now
runs in the tree stage (``flow/cts.tcl``), after the tree is built and before any routing. Trial 43 ran
that stage and its repair on run 40's placement at twelve threads: the tree was run 40's (-225.9 ps and a
latest sink of 324.6 ps before repair), the move took ``u_chbuf1.macro_address[7]`` to
``clknet_leaf_18_core_clk_regs`` (5.0 um) and left ``u_qr.control_early[41]``, and the repair ended at
-6.5 ps (TNS -49.8 ps) with +9.6 ps of hold at FF, against run 40's -8.9 ps. Its global route had no
overflow and ended its repair at -9.0 ps (TNS -42.7 ps) with +12.4 ps of hold, against run 40's -8.2 ps
and +12.4 ps. No detailed route from that stage has run, nor sign-off, and the miss stands in
``tb/pending``.

Run 41
------

Run 41 takes the four-lane macro of ``5289072`` (the lanes of ``f3503d8``) to global routing (``make
lanes4-global-route``, two threads, global route on one), at 16 pitches.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - Run 37 (``217a4b4``)
     - Run 41 (``5289072``)
   * - Placement after repair
     - -55.7 ps, TNS -20,889.5 ps; 141,833 cells, 49.4%
     - -0.7 ps, TNS -2.9 ps; 142,067 cells, 49.5%
   * - Tree, then its repair
     - -134.6 ps, then -79.3 ps; hold +9.9 ps at FF
     - -70.2 ps, then -1.7 ps (TNS -10.6 ps); hold +9.5 ps at FF
   * - Global route after repair
     - not ended
     - 0 overflow (M2 44.5%, M3 49.9%); -13.5 ps, TNS -520.3 ps; hold +15.4 ps (8,035 s)

Synthesis gave 135,379 cells and 16,101 flops, 48.6% of the 16-pitch core with the scan flops (55.3% at
15 pitches). After global routing the worst paths start at the R broadcast's single ``lane_start`` register,
which reaches all four lanes and feeds their ``next_step`` and the value pick decoded from it::

    u_r_bcast.lane_start -> g_lane[0] next_step -> value pick -> carry-save -> linear_sum_real[15]
                                                                   slack -13.5 ps at SS (global route)

In run 40's routed two-lane block no lane path has less than +10.5 ps. The
tree stage estimated the latest sink at 356.5 ps (``u_score1``'s clock pin) before repair, over the
plan's 350 ps for that estimate; ``make check-clock`` has not run on the four-lane tree. The lanes lie in
four groups (``make lanes4-units``: 80% of lane 1's registers within 35.3 um of its centre, of lane 2's
within 69.3 um). The pictures are ``runs/place_lanes4_41.png`` and ``runs/units_lanes4_41.png``.
