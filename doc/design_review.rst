Riverside-CSI design review
===========================

The plan was read against the requirements before any design work, by readers who had no part in it and
who had the requirements and the plan only. Each reading worked concrete cases through the plan, for
ordinary operation, for limits, errors and mode changes, and for the budgets. A second reading of the plan
later added the cases S1 to S5. Rows C1 and C2 record a change of the plan and a conflict that the first
implementation found. One reader later read the subband Gram base of C1 and the change to two lanes
against the requirements and the specification, and added L1 to L3. No independent reader has reviewed C2.
The plan of revision 1.2, the rank restriction built as an ECO, was read in the same way and gave E1 to
E5. The plan of release 2.0, the four-lane macro, was read with the four-lane run records, the register map
and the bench and generator where a case needed them, and gave D1 to D5. That reading ran nothing. Three
faults found in the released two-lane block, which the four-lane macro shares, gave F1 to F3. The scoring
arithmetic that forms every determinant as a sum of squares (plan, Scores) was read against the
requirements and the plan by a reader who had no part in it, with the model to work cases, and gave G1 to
G6. That reading did not read the RTL.
The table keeps each finding with its failing case, its severity, the fix or the reason for none, and the
test or run that covers it. Bench runs are named by their plusargs (``test=NAME``) in the top-level
testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Each Householder update needs the scale of ``v^H v``, which exists only after the first inverse. With
       that second inverse in series and two Newton steps each, a subband takes 86 to 95 of its 96 cycles.
     - serious
     - One Newton step after a larger seed table for each inverse. The second inverse is a reciprocal square
       root that runs beside the update's inner products, about 21 cycles a reflection.
     - QR unit test (``make test-qr``) on random and extreme channels, R bit-exact and the 96-cycle bound;
       the RTL assertion in ``csi_qr`` in every bench run
   * - R2
     - The formatter interlock stalled the lanes but not the QR. At 8 stall cycles a report the QR runs a
       subband ahead after 13 reports and overwrites R that the broadcast has not loaded.
     - serious
     - The QR starts subband ``g + 2`` only after the broadcast has loaded subband ``g``; stalls propagate
       back to ``est_in_ready``.
     - Bench run ``test=throttle``: ``est_out_ready`` and ``rpt_out_ready`` throttled over many reports,
       every report bit-exact
   * - R3
     - With one pivot per Gram row, rank 1 {c3} and rank 2 {c1, c4} have no pivot, so 32 candidates go
       unscored.
     - moderate
     - Six pivots per chain, one every four cycles in each lane.
     - Bench run ``test=workload`` with channels and offsets chosen so that every rank and both ``i13``
       values win; lane unit test (``make test-lane``) on every chain score
   * - R4
     - With a lane of about 8,000 cells, "nearest 50,000 cells" picks three lanes, and a report takes 2,592
       cycles against the 1,800 goal.
     - serious
     - None to the rule: the requirements accept 2 to 6 lanes and give the 1,800 figure for four. The report
       goal follows the lane count that trial synthesis sets.
     - ``FIGURE report_cycles`` of ``test=workload``; trial synthesis record in runs/
   * - R5
     - A core reset emptied the feedthrough and merge registers, lost words in flight, cut a half-sent report
       and stopped all four carriers.
     - serious
     - ``chain_rst_n`` for the feedthrough, the merge and its FIFO, asserted only with the whole array; own
       reports leave only whole.
     - Bench run ``test=core_reset``: words of other carriers and upstream reports pass through the reset,
       none lost or cut
   * - R6
     - After a core reset alone the core's configuration returned to defaults while the registers kept theirs,
       so the copy served the wrong carrier with no sign at the registers.
     - serious
     - On leaving reset the engine's configuration is invalid; the register block re-sends the last transfer
       and the ingress takes no own word until it lands. ``STATUS.ENGINE_RESET`` shows the state.
     - Bench run ``test=core_reset`` with a non-default carrier and offsets, an APB access and an estimate
       word in the first cycle after the reset ends
   * - R7
     - Configuration applied only at a report boundary never reaches a copy that sees no words of its set
       carrier.
     - serious
     - The handshake ends in a pending copy, compared with every tag at once.
     - Bench run ``test=config``: carrier change on an idle copy, then that carrier's report
   * - R8
     - With reports filling, being scored and being formatted at once, one switch point scores part of a
       report with old settings and labels another with the new carrier.
     - serious
     - The configuration is sampled with a report's first word and travels with the report.
     - Bench run ``test=config``: offsets and carrier number written and committed in mid-report, every
       report against the model
   * - R9
     - The reset dropped every unit enable, so the clock gates closed and the synchronous resets behind them
       never acted.
     - serious
     - Every clock gate is open while its reset is asserted.
     - ``make test-control`` (the wrapper test opens a closed gate by its reset); ``make fourstate``, whose
       bad input with the gate closed in reset fails; gate-level simulation from random starts passed on the
       synthesized and placed netlists of ``d83eec6`` (``signoff --only gatesim``), not yet on a routed one
   * - R10
     - An APB reset could change the held data while the core samples it.
     - moderate
     - A transfer register that the APB reset does not clear, changed only with request and acknowledge
       both low, and the reset values sent only after the acknowledge has fallen.
     - Bench run ``test=apb_reset``: ``apb_rst_n`` during a transfer, then the configuration in use checked
   * - R11
     - An outline of 116.64 um is 10.8 M9 pitches, so abutted copies drift off the modem's grid; M9 is
       vertical and cannot join copies at the seam.
     - serious
     - The width is the fewest whole 10.8 um pitches with utilization at or below 54%; M8 joins copies at
       the seam, M9 meets the grid to the north and south.
     - ``make place-check`` (outline, aspect, pitch, utilization) in CI; ``make abutment`` compares the
       edge pins and M8 straps (passed on run 12's routed block)
   * - R12
     - 384 SRAM inputs at about five hold buffers each plus scan hold repair take about 2,400 cells of the
       3,500 budgeted for repair and the tree.
     - moderate
     - Repair and tree budgeted at 6,000 cells, about 2,000 of them SRAM hold buffers.
     - Run 09 (routed, cells by class in its record): 11,353 hold buffers, 8,344 of them on scan shift
       paths. Run 12 (``make hold-classes``, by class in its record): 2,277, with 1,253 at the SRAM inputs
       and 236 on shift paths, after the chains were stitched again by clock leaf; closed
   * - R13
     - ``cells = 100000`` lets synthesis reach 150,000 cells before the size check fails.
     - moderate
     - None to the limit: 50,000 is an estimate. The planned size is held by the trial count and the lane
       rule, and the outline by the utilization check.
     - Trial synthesis record in runs/
   * - R14
     - Insertion delay (350 ps) and skew (80 ps) are not in the specification's limits, and the sign-off
       clock figures leave out the SRAM clock pins.
     - moderate
     - None to the limits. A script of the project's measures both over every sink at SS.
     - ``make check-clock`` (fails on its bad inputs): run 09's routed block 357.2 ps extracted, 7.2 ps over
       the limit; run 12's, with the tree in SLVT, 302.7 ps and 70.7 ps of skew; closed
   * - S1
     - ``core_rst_n`` falls 10 ps before a clock edge while the formatter writes a report. An asynchronously
       asserted synchronizer output changes the D inputs of synchronous-reset flops inside their setup
       window, so some reset and some do not, and the merge FIFO can commit a corrupt report.
     - serious
     - Each reset synchronizer samples the pin on both edges with two plain flops, so assertion is timed as
       well as release, and every synchronous reset, clock-gate enable and handshake is driven from there.
     - Bench run ``test=core_reset``; static timing of the reset nets as ordinary paths (placed run)
   * - S2
     - ``chain_rst_n`` alone empties the merge FIFO after the formatter has written word 0. The formatter,
       on the engine reset, later writes the last word, and the FIFO commits a report without its first
       word.
     - serious
     - The engine's reset is the AND of ``core_rst_n`` and ``chain_rst_n``, so a chain reset holds the
       engine in reset too and releases it no earlier than the chain stages. All reports in progress are
       dropped.
     - Bench run ``test=chain_reset``
   * - S3
     - After ``apb_rst_n`` alone, copy 2 returns to the default carrier 0, captures carrier 0's words and
       sends conflicting reports for carrier 0. Every unconfigured copy does the same after power-up.
     - serious
     - ``CTRL.ENABLE``, 0 after reset. A disabled copy forwards every word and captures none.
     - Bench run ``test=apb_reset``: no own report after the reset until software commits again
   * - S4
     - A copy has taken 40 of 144 words of carrier 1 when the modem stops that carrier, and software assigns
       carrier 3. The copy stays in mid-report on carrier 1 for ever and produces nothing.
     - serious
     - Tags are compared with the pending carrier number, and a change of carrier or enable drops the open
       report.
     - Bench run ``test=config``: carrier change in mid-report
   * - S5
     - Offsets need two APB writes. A report's first word between them samples new offsets for ranks 1 and 2
       with old ones for ranks 3 and 4.
     - moderate
     - A transfer starts only on a ``COMMIT`` write (or after a reset) and copies all fields at once.
     - Bench run ``test=config``: offset registers written one at a time across a report start, committed
       after it
   * - C1
     - With per-chain Gram matrices of ``A = R W`` and pivots by elimination, a lane needed about 150
       wide products a chain and came to 30,000 cells, so four lanes alone were twice the macro's
       estimate.
     - serious
     - Scores from ``M = R^H R``, ``adj(M)`` and ``|det R|^2``, formed once a subband in the R broadcast:
       a lane only turns and adds their entries and takes six products a chain (plan, Scores).
     - ``make model-accuracy``; lane and back-end unit tests; every bench run
   * - C2
     - Each reflection is one serial chain of 30 cycles (two inverse square roots, the products around
       them and the update), and three of them fill the 96 cycles. Stages of at most 600 ps of
       logic need about 40 cycles a reflection, 120 a subband.
     - serious
     - None. The QR's worst stage was 834 ps unplaced, and the flow closes it: Kogge-Stone adders, LVT
       logic, and SLVT swaps on the routed block where a path still misses.
     - Placement record 04 (worst paths in ``csi_qr_update`` and ``csi_qr_reflect``). Run 09: the
       routed block meets setup at SS in sign-off with the QR as it stands, after 333 cells went to SLVT
       in the ECO stage, so the stages fit the period and no RTL change followed
   * - L1
     - The interface allowed one report per carrier every 1,728 cycles, but two lanes take 3,456. At that
       rate both channel buffers are full when the fourth report arrives, ``est_in_ready`` stays low for
       about 1,140 cycles and longer with each later report, and every other carrier's words wait too. The
       design description carried no lane count, so two lanes set only in make would have compared a
       two-lane netlist with four-lane RTL.
     - serious
     - ``LANES = 2`` as the top module's default, with no lane count set in make, the flow or the design
       description. The interface gives one report per carrier every 3,456 cycles as the rate the modem
       may use, and what the ports show above it. The bench's figure and the report goal follow.
     - ``FIGURE report_cycles`` of ``test=workload`` against the specification's goal of 3,600 cycles;
       bench run ``test=fast_reports``, with reports faster than that rate, other carriers' words and
       upstream reports passing in order with none lost
   * - L2
     - The outline of 15 pitches (162.0 um by 243.0 um) came from the four-lane netlist. With two lanes
       the rule gives 14 pitches, 151.2 um by 226.8 um at about 49%, and 13 pitches would be 57%.
     - moderate
     - The floorplan derives 14 pitches from the two-lane netlist, with no override, and the outline is a
       goal in the specification's limits.
     - ``make place-check`` (outline, aspect, pitch, utilization) in CI; sign-off's ``die_area_um2``
       goal
   * - L3
     - The plan gave the rank 4 score as ``8 + sum lg |R_kk|^2`` with ``lg 0 = 0``, while the model and
       the RTL give a rank 4 term of 0 when any ``|R_kk|^2`` is 0. With port 3 silent and the other
       ports orthogonal at ``|R_kk| = 1``, the plan scored rank 4 at 98.0, above rank 3 at 94.0, where
       the model and the RTL report rank 3, so a testbench written from the plan would expect rank 4.
     - moderate
     - The plan states that the rank 4 term is 0 when any diagonal entry of R is 0.
     - Bench run ``test=extreme`` with a channel whose port 3 is silent
   * - E1
     - The mask copy of ``u_qr.config_record`` must sit on the ungated clock and load on the QR's start.
       Most QR registers sit behind a gate whose enable is ``busy | rst``, and with two lanes each
       subband starts with ``busy`` low, so a mask flop clocked from a gated neighbour keeps its reset
       value 0, which reads as 0xF, and a report committed with ``RANK_ALLOW = 0x1`` can carry rank 2.
     - serious
     - Each new register of the ECO takes the clock net of the RTL register that it parallels, and its
       next state is that register's cone with the data sources replaced. Equivalence with the patched
       synthesis runs before routing.
     - ``make eco-equiv`` before the ECO's routing; sign-off's ``equiv`` and ``rtl`` on the ECO
       configuration; bench run ``test=masks`` with single-rank masks
   * - E2
     - The ECO rests on the routed block's reroute and hold repair, which failed before: the reroute
       branch of the electrical repair went to about a million violations on run 17a's block, and hold
       repair on the routed block rerouted the whole block and stopped at 35 GB. With +0.5 ps of setup and
       +0.6 ps of hold in revision 1.1, repairing only the touched paths can leave misses elsewhere.
     - serious
     - The incremental route is first shown on the release 1.1 database with a one-net change, with its
       time and memory. The ECO routes in a session that has not extracted and writes the database
       before extraction, then times the whole block in every mode at SS and FF and closes what is left
       with added buffers and same-footprint swaps.
     - ``make eco-route-trial`` on the release 1.1 database (run 24); the ECO run's whole-block timing
       in func, shift and capture at SS and FF (runs 25, 26 and 27, run 27 being the release run)
   * - E3
     - New APB shadow and transfer flops sit at the south centre among ``core_clk`` flops. In a
       ``core_clk`` chain an ``apb_clk`` flop (mean arrival 58.1 ps at FF) feeds a ``core_clk`` flop
       (180.5 ps) with both shift clocks pulsed together, and the shift constraints take hold between
       the clocks as false, so the miss is not seen.
     - moderate
     - A new flop joins the chain of the register that it parallels, just ahead of it, so it joins a
       chain of its own clock and the APB flops join the ``apb_clk`` chain.
     - ``make scan-shift`` on the ECO database, which shifts every chain and checks that each chain has
       one clock
   * - E4
     - The expected data come from the model through the case generator. ``test=registers`` would read
       ``ID`` 0x4353_4902 against 0x4353_4901, and ``test=apb_reset`` would read ``CTRL`` as 0x0000_0F00
       against 0.
     - moderate
     - The patch covers the model, the configuration class and the generator as well as the RTL and the
       testbench, and the vectors are generated again in the copy. One new bench run with masks brings
       the bench to twelve runs, the limit.
     - ``make eco-bench`` and ``make eco-check-model`` on the patched copy
   * - E5
     - The routed repair's legalization lets resized cells move. An upsized cell between two locked cells
       moves, so ``cells_moved`` is at least 1 and the kept placement fails.
     - moderate
     - Repair after the ECO uses added buffers and same-footprint flavour swaps only, and the edit stage
       locks every start cell while the new ones are placed and stops if any start cell moved or changed
       its master. The new logic is sized and buffered in the edit stage, before routing, since the
       repair after routing found no free site for its buffers once the fill was back (run 23c).
     - sign-off's ``frozen`` check and its ``cells_moved`` figure on the ECO configuration (runs 25, 26 and
       27; run 27 under the release bars)
   * - D1
     - The bench's SRAM check counts each score macro's accesses in a 192-cycle window against a budget of
       60. With four lanes a subband takes 96 cycles and up to 32 accesses, so a window holds 64, or 92 at
       a report boundary, and ``test=workload``, ``test=fast_reports`` and ``test=fast_config`` fail on the
       RTL and on both netlists. The schedule bench has room for 11 checked clock gates, and four lanes
       give 13.
     - serious
     - The bench takes the lane count by one plusarg (``+lanes=N``), the window follows it, and the gate
       record has a bit per gate. With two lanes nothing changes. The lane-aware bench is locked before
       the flow work starts.
     - ``make bench`` and the schedule bench at two lanes, passing unchanged; the bench at four lanes on
       the four-lane copy (sign-off's bench group, ``make lanes4-signoff-function``), 16 of 16 items, and
       the schedule bench with 13 gates; ``make bench-window`` and ``bench-bad`` fail on a schedule over
       the four-lane budget and on the other lane count (run 28, in CI).
   * - D2
     - The generator takes the report period as 18 x 48 x 4 = 3,456 cycles and writes it into the
       expected waits of ``test=fast_reports`` and ``test=fast_config``. With four lanes the waits end
       about 1,728 cycles apart, so both runs fail with "expected 3456".
     - serious
     - The generator takes the lane count as an option (``--lanes N``). With two lanes the waits are
       exactly ``18 x 48 x ceil(8 / N)`` = 3,456 cycles apart and every generated file stays byte for
       byte as in revision 1.2. With four, the QR's 96 cycles a subband set the shortest spacing, 18 x 96
       = 1,728 cycles, and the report goal the longest, 1,800.
     - The compare of the two-lane generated files, committed and of the revision 1.2 copy, with release
       1.2's, byte for byte (``make bench-data-equal``, failing on a changed file); both runs at four lanes
       on the four-lane copy, which first failed at 1,710 cycles against the 1,728 then expected (run 28)
       and pass with the bounds above. Both in CI.
   * - D3
     - The generator and the control test expect ``ID`` 0x4353_4902, which ``test=registers`` reads twice.
       A new ``ID`` for the four-lane macro fails both, and a new variant register would fail the run's
       reads of unused addresses.
     - serious
     - The lane count goes into ``ID`` bits 7:4 as ``LANES / 2 - 1``, with no new register: the four-lane
       macro reads 0x4353_4912 and the two-lane revisions keep 0x4353_4901 and 0x4353_4902. The expected
       ``ID`` follows the lane count in the generator and in the control test.
     - ``test=registers`` on both macros (``make bench`` and ``make eco-bench`` at two lanes, the bench
       at four lanes on the four-lane copy) and the control tests at both lane counts, each failing on the
       other macro's ``ID`` (``make lanes4-bench-bad lanes4-control-bad``, run 28, in CI).
   * - D4
     - Release run 27 took 6 h 51 min for the two-lane base and its ECO, and the four-lane flow takes at
       least the base's 2 h 16 min, so one run of both takes more than nine hours. The four-lane detailed
       route peaked at 39.0 GB in run 09 and the ECO's route at 36.6 GB in run 26, so the two cannot run
       beside each other in 48 GB.
     - serious
     - ``make signoff`` signs off one macro a run from a clean checkout: the two-lane macro by default and
       the four-lane macro with ``VARIANT=lanes4``.
     - The release run of each macro: run 27 for the two-lane macro; ``make signoff VARIANT=lanes4`` from
       a clean checkout, not yet run.
   * - D5
     - A change to a file that the two-lane build reads was allowed only where a rebuild gives byte-equal
       stage outputs, but that macro's global route database differs between builds of one commit (16 of
       17 files equal in runs 22 and 27). The one-thread setting under which the stage repeats is not in
       the two-lane flow, and adding it would change a released macro.
     - moderate
     - The comparison takes every stage output byte for byte except the global route database, which is
       compared object by object as in release 1.1, against run 27. The four-lane build runs its global
       route on one thread (``make lanes4-global-route``), so its every stage repeats.
     - The compare run that the README names (``make compare-builds`` against run 27's build, with the
       global route database dumped by object), whenever a file that the two-lane build reads changes.
       None has changed for release 2.0 so far: ``make -n -B`` prints the same commands for every stage
       at release 1.2 and now, so no compare run was needed (run 28). The four-lane global route on one
       thread logged the same routing and timing as a run on six threads up to its repair (run 28); a
       repeat of its database is not yet shown.
   * - F1
     - A weak channel, every entry at 0.01 of full scale and orthogonal columns of norm 656 LSB: each inner
       product ``v^H y`` was rounded at ``2^15`` before the weight product, so the large ``1/sqrt`` of a weak
       column turned its rounding into R entries of -21 LSB where 0 is exact, a rank 1 score 0.11 above the
       channel's capacity, and errors up to 1.0 in log2 for rank 4 at 0.01 of full scale. The accuracy check
       compared the model with its own R and could not see it.
     - serious
     - The inner products are summed exactly and rounded at ``2^(15 - h)``, ``h`` the denominator's exponent,
       into a 24-bit operand, in the model and the RTL alike (plan, QR). ``make model-accuracy`` compares
       with the determinants of the channel itself.
     - QR unit test (``make test-qr``): 18 channels with orthogonal columns against their exact R and rank 1
       to 4 scores (fails on the old RTL with 89 errors); ``make model-accuracy`` and its bad input
   * - F2
     - Every chain port busy and ``chain_rst_n`` falling: the port flops cleared only at the third
       ``core_clk`` edge, which still took a word at ``est_in`` and handed words over at ``est_out`` and
       ``rpt_out``, while the same edge cleared the skid buffer and the merge FIFO. A word was lost, or a
       report left without its last word.
     - serious
     - Each port is its flop ANDed with the inverse of the synchronized chain reset, so the ports are low
       from the second edge and rise no earlier than the third edge after release. Port flops reset from
       the synchronizer's first stage would give the same edges, but a first stage that feeds anything but
       the second breaks the crossing rules (sign-off crossings failed on that form in run 29).
     - Bench run ``test=chain_reset``, which checks every edge of both windows; ``make bench-bad`` fails
       port flops one edge late on assertion and one edge early on release. Layout: sign-off slack of run 32
       times the gated ports against their budget (output setup +51.2 ps at SS, ``rpt_out_valid``)
   * - F3
     - The written reason of the shift-mode exceptions on the reset pins said that the pins reach only the
       synchronizers' first stages. Through the test bypass they reach every register's synchronous reset,
       every clock gate's enable and ``apb_pready``.
     - minor
     - The exceptions stay, with the reason that holds: the tester keeps the reset pins steady while it
       shifts (``constraints/shift.sdc`` and the logic configuration of sign-off).
     - No test: a reason is text. Sign-off requires a reason for each exception and crossing, not its truth.
   * - G1
     - A port a few LSB strong beside a strong one: ``H00 = 1 + j``, ``H01 = -30000 - 30000j``,
       ``H11 = H22 = H33 = 8000``. The QR's denominator ``d = n2 + norm |x0|`` comes from rounded roots and
       differs from ``|v|^2 / 2``, so the reflection is not unitary. ``R01`` is 1.67 times ``|H01|`` and rank
       2 ``i13 = 0`` scores 61.16 against the channel's 59.73, 1.44 in log2 where the bound is 0.05.
     - serious
     - ``d`` is taken from the ``v0`` that is used, ``2d = |v0|^2 + n2 - |x0|^2``, in the model and the
       RTL (plan, QR), to within ``2^-12.4`` whatever the column's strength. The squares of ``v0`` and
       their sum take two more steps a reflection. The norm without a square stage gives one back, the
       last reflection's two-row column and the bypassed phase operand one more, and the last R entry is
       written in the step that ends the subband, so R is still written within 96 cycles. ``R01`` is now
       29,956 + 29,956j, and the reports lie within the bound.
     - ``make model-accuracy``: one weak port at 1 to 100 LSB beside three ports at 0.35 of full scale,
       and this channel (the model of ``2411921`` has 4,723 scores outside the bound). Bench
       ``test=extreme``: this channel with ``RANK_ALLOW`` 0x1, 0x2 and 0x4 against the channel's own
       scores (the RTL of ``2411921`` fails the three reports)
   * - G2
     - R reaching half of full scale with pivots of a few LSB: row 0 of H ``(-16389, -16389)``, ``(5474,
       5474)``, ``(5474, 5474)``, ``(5470, 5470)``, rows 1 and 2 ``2 + 2j`` on and above the diagonal and
       ``H33 = -2 - 2j``. ``sR = 2`` rounds rows 1 to 3 of the lanes' R to 0, and rank 2 scores 0 against
       36.6.
     - moderate
     - None. R at its full 17 bits needs three more bits in the lanes' sums and multiplier operands, and the
       four-lane macro already stands at 54.9% of its fixed outline with the present lanes. The plan states
       the limit. No report was found to change.
     - Plan, Scores (Accuracy)
   * - G3
     - The constant of the bound against R was 0.012, below the arithmetic's own error. A diagonal channel,
       ``(-19418, -28316)``, ``(-26591, 23388)``, ``(-21605, 29550)``, ``(31005, 17565)``, gave rank 2 errors
       of 0.0154 against a bound of 0.0131.
     - minor
     - Constants derived from the widths for each rank (0.014, 0.025, 0.014 and 0.03), and the channel
       joins the draw.
     - ``make model-accuracy`` (fixed channels)
   * - G4
     - Two layers over noise of about 1 LSB, where the QR leaves ``R33 = 0``: the rank 4 score is the offset
       alone and misses the channel's 71.0 by more than its bound of 61.6.
     - minor
     - None. A pivot read as 0 loses the whole determinant, which no ``1 / sigma_min`` term covers. The plan
       gives the range of ``sigma_min`` where it can happen.
     - Plan, Scores (Accuracy)
   * - G5
     - The rank 3 exponent with its units reaches 76 for ``H = -32768 I`` (88 seen), beyond the 6-bit
       exponent of the format table.
     - minor
     - The units are added in the log2 unit, whose characteristic has 10 bits, and the plan says so.
     - Lane unit test, bit-exact against the model on full-scale channels and extreme R entries
   * - G6
     - The Accuracy text put the rank 1 worst case in the wrong draw, left ``sigma_R`` and the skip of
       references below 1 undefined, and gave ranges that the turned entries exceed.
     - minor
     - The text is corrected.
     - No test: text
