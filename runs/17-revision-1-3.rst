Revision 1.3: one source, the QR's weak-channel precision and the chain ports in reset
======================================================================================

Revision 1.3 is the two-lane macro built from one source: the rank restriction of revision 1.2, which was an
ECO patch on release 1.1's block, is now in the RTL, bench, model and generator, and the macro is laid out
afresh by the project's flow. It mends three faults that both macros share:

- The QR rounded each inner product ``v^H y`` at ``2^15`` before the weight product, so a weak column's
  large ``1/sqrt`` turned that rounding into errors of several percent in R. The inner products are now
  summed exactly and rounded at ``2^(15 - h)``, ``h`` the denominator's exponent, into the same 24-bit
  operand, and the weight is rounded at ``2^19`` (plan, QR).
- The feedthrough's and the report merge's port flops took the chain reset one edge late, so the third
  ``core_clk`` edge after ``chain_rst_n`` fell still moved words while it cleared the stages behind them.
  Each port is now its flop ANDed with the inverse of the synchronized chain reset, low from the second
  edge (the form of ``b31e0fa``; run 29 laid out an earlier form, below).
- The written reason of the shift-mode exceptions on the reset pins was wrong; the exceptions stay, with the
  reason that holds.

Run 29 lays out the two-lane macro from a clean clone of ``a3e264a`` at twelve threads, with the first form
of the port mend; its sign-off failed on that form alone. Run 30 takes the four-lane macro from a clean
clone of ``9dda27c``, with the same first form, through global routing, as far as run 28 did. Run 31 took
the present form to global routing. Run 32 lays out the present RTL from a clean clone of ``ce7617e`` at
twelve threads, and the macro gives SIGNOFF PASS with ``--record``. Run 33 takes the four-lane macro of the
present RTL through global routing.

The QR before and after
-----------------------

The channel ``H[a][p] = 328 (-j)^(a p)``, every entry 0.01 of full scale with orthogonal columns of norm
656 LSB, has a diagonal R with ``|R_kk| = 656`` and rank 1 scores of ``256 log2(1,721,344) = 5303.1``. The
QR unit test now checks 18 such channels, of column norms from 33 to 16,384 LSB, against their exact R and
the scores that the model's lanes give from the R the RTL writes, against the channel's own determinants.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Before (RTL and model of ``3bb4565``)
     - After (``a3e264a``)
   * - ``make test-qr``, exact R
     - QR FAIL, 89 errors: ``R01 = R02 = R03 = (-21, 0)``, ``R12 = (-22, 8)``, ``R13 = (-12, 29)``,
       ``R23 = (-24, -4)``
     - PASS: worst error 2.00 LSB at 0.66 of its tolerance; ``R01..R03 = (0, 0)``, ``R12 = (1, -1)``,
       ``R13 = (0, -2)``, ``R23 = (-1, -1)``
   * - rank 1 scores of the 0.01 channel
     - 5,276 to 5,331 (489 of 864 scores fail)
     - 5,302 and 5,304 (864 scores within 0.56 of their tolerance)
   * - ``make model-accuracy`` against the channel, worst rank 1 and rank 4 at 0.01 of full scale
     - 0.177 and 1.019 (1,706 of 23,040 scores fail)
     - 0.013 and 0.056 (the rank 4 at ``sigma`` = 19 LSB, within ``15 / sigma``); PASS
   * - QR unit test, model vectors, 468 subbands with stalls
     - PASS against the old model
     - PASS against the new model, bit-exact; latency at most 94 cycles, start interval at most 95

The tolerance of the exact R is four standard deviations of the first-order error of the QR's roundings:
each rounding to the LSB at half an LSB, each inverse square root at its measured worst relative error. The
largest operand of the new weight product over 20,000 random and extreme channels was 3,268,231, below the
``2^22`` that the plan derives. Every bench run's expected vectors change with the model (regenerated, 25
files), and all twelve runs pass.

Chain ports in reset
--------------------

The bench now checks all four chain ports at every edge from the third ``core_clk`` edge that samples
``chain_rst_n`` low through the third that samples it high (in test mode from the second, through the
first). On the old RTL:

.. code-block:: text

   ERROR cycle 4684: chain port active in chain reset at edge 3 after chain_rst_n fell: est_in_ready 1 rpt_in_ready 1 est_out_valid 1 rpt_out_valid 0
   BENCH FAIL chain_reset: 2 errors

Both forms of the mend pass every run. ``make bench-bad`` fails ports that clear one edge late (edge 3
after the fall) and resets of one flop, which release the ports one edge early (edge 3 after the rise).

Function checks
---------------

Sign-off's function groups at ``4d0a0a1`` (the first form of the port mend), ``make signoff-function`` and
``make lanes4-signoff-function``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Two lanes
     - Four lanes
   * - bench
     - 16 of 16 items, ``report_cycles`` 3,454
     - 16 of 16 items, ``report_cycles`` 1,746
   * - coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
   * - mutants, main bench alone
     - 96.7% and 85.0%, survivors 92 and 109
     - 96.7% and 85.0%, survivor 94

The first run of the coverage group failed on its exclusion of the QR's rounding constant at a shift of 19,
which matched nothing: weights are now rounded at ``2^19`` and reach it, so the exclusion went. ``make
mutant-proofs`` proves mutants 92 (360 s), 109 (1,211 s), 102 (199 s) and 18 (479 s) equal to their units on
the changed RTL, and its five bad cases fail. The four-lane copy's model check, schedule bench, bad inputs,
four-state simulation, control tests and the compare of its reports with the two-lane macro's (all twelve
runs equal) pass.

The present form (``b31e0fa``) passes the control tests, the twelve bench runs and ``make bench-bad``. Its
four-state bad case ``merge_valid_reset`` (a merge whose valid flop has no reset) now shows its unknown value
at the third cycle after release, since the blocked port hides it during reset, and fails with that message.
``.ci/run`` in a clean clone of ``027a5cd`` with an empty home (``make -j 5 test THREADS=3``) passed in 31 min
41 s beside a six-thread layout run: both macros' function groups gave the figures above (bench 16 of 16,
3,454 and 1,746 cycles, mutants 96.7% and 85.0%), and their layouts to global placement with ``--early``
passed.

Run 29: the two-lane layout
---------------------------

The layout picture is ``runs/route_29.png`` and the congestion map of its global route ``runs/congestion_29.png``.

``make gds THREADS=12`` in a clean clone of ``a3e264a``, then ``make flow-reports``, ``make -k own-checks
own-checks-bad THREADS=4`` and ``signoff run signoff/riverside_csi.toml --record`` beside them, the clone
moved next to the project so that sign-off compares the lock (these are the parts of ``make signoff``).

.. code-block:: text

   synthesized cell area 12453.0 um2, macro area 3559.1 um2, scan flops add 1042.5 um2
   fewest pitches for 54%: 14 (151.20 x 226.80 um, utilization 46.9%, 50.0% with scan flops)
   placement: cells 102559, setup WNS -2.1 ps, TNS -8.3 ps at SS in func
   after the tree repair, SS and FF: setup WNS -0.5 ps; hold WNS 9.9 ps (1,936 hold buffers)
   global route after repair, SS and FF: setup WNS -1.5 ps, TNS -6.4 ps; hold WNS 15.8 ps
   routing violations after detailed routing: 0 (4,345 s)
   routed, extracted, SS and FF: setup WNS -19.0 ps, TNS -68.5 ps; hold WNS 7.5 ps
   34 endpoints under 10 ps at SS, 175 cells swapped to SLVT, 1 kept for hold
   func at SS, extracted: setup WNS 13.6 ps; hold WNS 26.6 ps; func at FF: hold WNS 7.5 ps

The worst placed path runs from the QR's step decode through the new shift and rounding of the inner
product into the multiplier's operand register (876 ps of 874 allowed before repair). The routed block
lost 19 ps against the global route estimate, more than release 1.1's 3 ps, and the SLVT swaps took it to
+13.6 ps.

Sign-off with ``--record``: 27 checks pass, and crossings fails:

.. code-block:: text

   FAIL  crossings    16 of 17 items passed, 358 s
           fail reset/chain_rst_n: chain_rst_n to u_rst_chain.first_stage: stage 1 of 2 (u_rst_chain.first_stage) must feed one flip-flop of its own clock and nothing else, and feeds u_ingress.out_valid, u_ingress.ready, u_report_merge.out_valid and 2 more
   SIGNOFF FAIL riverside_csi (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first stage may be metastable after the pin moves, so it may feed only the second. The port form of
``b31e0fa`` gives the same edges from the second stage's output; its layout is not yet run. The other
figures of run 29, for what the next layout of the same outline should show:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 29
     - Release 1.1 (run 20)
   * - cells synthesized, placed (taps and filler aside)
     - 97,015 and 102,799
     - 95,462 and 101,481
   * - setup and hold, every mode and corner
     - +13.6 ps (func, SS) and +7.5 ps (FF)
     - +0.5 ps and +0.6 ps
   * - clock insertion and skew at SS (``make check-clock``)
     - 286.0 ps and 54.2 ps
     - 303.6 ps and 51.6 ps
   * - static IR drop, power at the workload
     - 1.34% (9.3 mV), 70.3 mW
     - 1.20%, 70.1 mW
   * - scan chains (``make scan-shift``)
     - 2,010 to 2,011 flops on ``core_clk``, 225 on ``apb_clk``, 8 of 8 pass
     - 1,986 to 1,987 and 217
   * - hold buffers (``make hold-classes``)
     - 3,377
     - 3,609
   * - views against own timing
     - func 1,322 arcs, worst 0.6 ps; shift 1,328 and capture 1,340, worst 0.8 ps
     - the same counts, 0.6 and 0.8 ps

The own checks that finished pass: clock, cells (SLVT 2.2%), scan shift, abutment timing at SS and FF,
geometry and DRC, four-state, model check, LEF, standalone SDCs and the Liberty compare.

Run 30: the four-lane layout to global routing
----------------------------------------------

``make lanes4-global-route THREADS=3`` in a clean clone of ``9dda27c`` (global route on one thread):

.. code-block:: text

   synthesized cell area 14569.0 um2, macro area 3559.1 um2, scan flops add 1253.5 um2
   fewest pitches for 54%: 15 (162.00 x 243.00 um, utilization 46.3%, 49.5% with scan flops)
   placement: cells 118927, utilization 50.4%, setup WNS -0.7 ps, TNS -1.6 ps at SS in func
   after the tree repair, SS and FF: setup WNS -0.5 ps, TNS -0.5 ps; hold WNS 10.0 ps
   global route: 0 overflow (M2 44.4%, M3 48.7%), wirelength 883,199 um, 7,905 s
   global route after repair, SS and FF: setup WNS -3.4 ps, TNS -6.2 ps; hold WNS 15.3 ps
   capture at FF, global route: hold WNS 11.8 ps

Against run 28 the outline is the same (15 pitches), placement is 0.3 ps better and the global route after repair 0.9 ps
worse. The clock insertion was not measured on this run.

Run 31: the present port form to global routing
-----------------------------------------------

``make build/flow/6_1_global_route.odb THREADS=6`` in a clean clone of ``914d7d9``, the present RTL, to
judge the port form at placement and global route before a full layout:

.. code-block:: text

   placement: cells 102612, utilization 51.0%, setup WNS -0.3 ps, TNS -0.4 ps at SS in func
   after the tree repair, SS and FF: setup WNS -0.4 ps, TNS -1.0 ps; hold WNS 10.0 ps
   global route, SS and FF: setup WNS -33.4 ps, TNS -3234.3 ps; hold WNS 0.8 ps, TNS 0.0 ps

The global route before repair is 0.8 ps better in setup than run 29's (-34.2 ps) and 2.0 ps worse in hold.
Its repair had not ended when the session stopped, so the run ends there.

Run 32: the two-lane layout of the present RTL
----------------------------------------------

The layout picture is ``runs/route.png`` and the congestion map of its global route ``runs/congestion.png``.

``make gds THREADS=12`` in a clean clone of ``ce7617e`` (its RTL, constraints and flow are those of
``b31e0fa``; later commits changed documents only), then ``make flow-reports THREADS=12``, then ``make -k
own-checks own-checks-bad THREADS=4`` and ``signoff run signoff/riverside_csi.toml --record`` beside them,
the parts of ``make signoff``. Beside it, run 33 took the four-lane macro to global routing on three threads.

.. code-block:: text

   synthesized cell area 12463.5 um2, macro area 3559.1 um2, scan flops add 1042.5 um2
   fewest pitches for 54%: 14 (151.20 x 226.80 um, utilization 46.9%, 50.0% with scan flops)
   placement: cells 102612, utilization 51.0%, setup WNS -0.3 ps, TNS -0.4 ps at SS in func
   after the tree repair, SS and FF: setup WNS -0.4 ps, TNS -1.0 ps; hold WNS 10.0 ps
   global route: 0 overflow (M2 44.2%, M3 48.9%), 2,168 s
   global route after repair, SS and FF: setup WNS -8.0 ps, TNS -10.0 ps; hold WNS 15.5 ps
   routing violations after detailed routing: 0 (4,798 s, peak 34.0 GB)
   routed, extracted, SS and FF: setup WNS -24.5 ps, TNS -39.6 ps; hold WNS 5.6 ps
   24 endpoints under 10 ps at SS, 130 cells swapped to SLVT, 0 kept for hold
   func at SS, extracted: setup WNS 11.2 ps; func at FF: hold WNS 5.6 ps; shift and capture at FF: hold WNS 2.8 ps

Placement and the tree repeat run 31 (six threads) to the figure. The worst path at global route ran from
``est_in_tag[7]`` through three hold buffers into ``u_ingress.out_valid`` (-8.0 ps); after routing and the
swaps the worst is ``rpt_out_ready`` into the report merge's output word (+11.2 ps at SS). The gated chain
ports meet their budget with 51.2 ps to spare at SS (sign-off's output setup, ``u_rst_chain.second_stage``
to ``rpt_out_valid``).

The first sign-off run passed 27 checks and failed ``rtl``:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 5245 s
           fail registers: 16 of 14582 registers' next states differ from the RTL: g_lane[0].u_lane.u_gram.term[12], ...
           note: 14 registers of the RTL have no partner: g_lane[1].u_lane.u_gram.value_sixty_five[7], ...

Bits 8:2 of each lane's ``value_sixty_five`` are sign copies of bit 1, and synthesis keeps one register for
them; the check found no partner for the copies and so failed the gram terms that they feed. Run 29's
netlist kept the same two registers, and its rtl check passed. ``8f9689e`` lists the copies under
``[[retimed]]`` with that reason, so that what they feed rests on the check's random runs. ``signoff run
--only rtl`` on the same build then passed, with 24 of 43,707 compare points on 20,000 random cycles.

With that configuration, a second ``signoff run --record`` on the same build (``-j 8``, 59 minutes) gave:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 3533 s
           note: not a full proof: 24 of 43719 compare points rest on 20000 random cycles (u_qr.u_rsqrt.step_high[10], ...)
   figures: bench_report_cycles=3454 synth_cells=97100 die_area_um2=34292 core_area_um2=34129 cell_area_um2=14353 wire_length_um=5.7764e+05 power_mw=70.218 period_ns=0.941 setup_slack_ns=0.011169 hold_slack_ns=0.002778 timed_endpoints=87528 exceptions=24 excepted_endpoints=3580 max_delays_ns=15.941
   SIGNOFF PASS riverside_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the same ``runs/signoff.csv`` as the first run, committed as ``324e0b4``. ``signoff run
--release`` on the same build, in the clone moved to ``324e0b4`` (``-j 10``, 44 minutes), compared the figures
with that record and gave ``SIGNOFF PASS riverside_csi: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``. Mutants: 100% (30 of 30, mutant 7 proved
equivalent) and 90.0% (18 of 20), the survivors being control mutants 92 and 109, which ``make
mutant-proofs`` proves equal.

Every own check passed, and each failed on its bad inputs:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 32
     - Release 1.1 (run 20)
   * - cells synthesized, placed (taps and filler aside)
     - 97,100 and 103,495
     - 95,462 and 101,481
   * - setup and hold, every mode and corner (sign-off)
     - +11.2 ps (func, SS) and +2.8 ps (shift and capture, FF); func at FF +5.6 ps
     - +0.5 ps and +0.6 ps
   * - clock insertion and skew at SS (``make check-clock``)
     - 296.1 ps and 76.9 ps (earliest sink the clock pin of ``u_rbuf0``, 219.2 ps)
     - 303.6 ps and 51.6 ps
   * - sign-off clocks: skew, port skew, clock slew
     - 46.6 ps, 26.0 ps, 23.5 ps
     - 21.0 ps of port skew, 22.3 ps of clock slew
   * - static IR drop, power at the workload
     - 1.21% (8.46 mV), 70.2 mW
     - 1.20%, 70.1 mW
   * - SLVT share (``make check-cells``)
     - 2.0% (2,046 of 103,495)
     - 2.1%
   * - scan chains (``make scan-shift``)
     - 2,010 to 2,011 flops on ``core_clk``, 225 on ``apb_clk``, 8 of 8 pass
     - 1,986 to 1,987 and 217
   * - hold buffers (``make hold-classes``)
     - 4,032 (2,084 scan shift, 1,193 SRAM inputs, 384 chain ports, 331 register to register, 40 other)
     - 3,609
   * - views against own timing
     - func 1,322 arcs, worst 0.6 ps; shift 1,336 and capture 1,356 arcs, worst 1.1 ps
     - 1,322, 1,328 and 1,340 arcs, 0.6 and 0.8 ps
   * - standalone SDC against the project's, port slack
     - worst 0.37 ps
     - worst 1.05 ps
   * - abutment, SS and FF
     - setup 140.3 ps (SS), hold 87.2 ps (FF); DRC: no marker within 5 um of the seam beyond one copy's
     - 285.3 ps and 69.8 ps

The test views gained ten combinational arcs: with ``test_mode`` high the chain reset synchronizer is bypassed,
so ``chain_rst_n`` reaches the four gated chain ports (307 to 385 ps at SS into 10 fF). The clock skew of
``make check-clock`` rose from run 29's 54.2 ps to 76.9 ps, within 80 ps, because the R buffer ``u_rbuf0``'s
clock pin is now reached at 219.2 ps; sign-off's own skew figure is 46.6 ps.

Run 33: the four-lane layout of the present RTL to global routing
------------------------------------------------------------------

``make lanes4-global-route THREADS=3`` in a clean clone of ``ce7617e`` (global route on one thread), beside
run 32:

.. code-block:: text

   synthesized cell area 14567.7 um2, macro area 3559.1 um2, scan flops add 1253.5 um2
   fewest pitches for 54%: 15 (162.00 x 243.00 um, utilization 46.3%, 49.5% with scan flops)
   placement: cells 118866, utilization 50.4%, setup WNS -0.5 ps, TNS -0.9 ps at SS in func
   after the tree repair, SS and FF: setup WNS -0.9 ps, TNS -2.2 ps; hold WNS 9.9 ps
   global route: 0 overflow (M2 44.1%, M3 49.4%), wirelength 880,440 um, 7,984 s
   global route after repair, SS and FF: setup WNS -1.7 ps, TNS -4.3 ps; hold WNS 15.2 ps
   capture at FF, global route: hold WNS 15.2 ps

The four-lane macro of the present RTL is thus laid out as far as runs 28 and 30 took it, with no overflow
and 1.7 ps of setup left at global route (run 30: 3.4 ps). Its detailed routing and sign-off are not run.
