Mutants and the tests that answer them
======================================

``signoff run --only mutants`` on the RTL of ``7fed68b`` with the bench of ``4c96a11`` drew 30 mutants
over all modules and 20 in control logic. The check passed at 26 of 30 and 16 of 20 (CI run of
``0605952``). The survivors were then read one by one.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 29
     - bit 8 of the score's offset carry in ``csi_pivot_log2`` stuck at 0
     - caught since the ``extreme`` run adds offsets with a non-zero low byte whose scores saturate in
       one lane at a time
   * - 30
     - a Booth row carry of the broadcast engine's imaginary products stuck at 1 (a +4 on the
       imaginary part of every product whose digit is not negative)
     - caught by a new report of rank-two channels in the ``extreme`` run: the adjugate's normalization
       then shifts left by less than 15 bits, so the error reaches the rank 3 score
       (``ERROR cycle 10129: own report 4: 16000456fa 2010000004, expected 1600044b212005445104``)
   * - 94
     - ``busy`` stuck at 1 in the QR's ``finish``
     - survives; ``step`` counts only while ``busy`` is high and is cleared by reset, start and finish,
       so ``step`` is 0 whenever ``busy`` is low and the mutant changes nothing after reset. The tool's
       proof from a zero start does not reach that invariant.
   * - 93, 110
     - the pivot unit's ``multiplying`` flag never falls
     - survive; the extra digit products reach the determinant sum after both determinants are read, and
       the next chain's first product clears the sum. What is left keeps the lane's clock gate open.
   * - 103
     - the reset of ``stage2_valid`` lost in lane 2
     - survives; it needs an engine reset exactly one cycle long while ``stage1_valid`` is high, and its
       stray score is rewritten before it is read. 58 one-edge resets at other phases, outside the
       bench, did not expose it.
   * - 22, 24
     - a clock gate's test pin stuck open; a channel-buffer request stuck on
     - power and idle reads only; no port can show them

With the new report the check passes at 29 of 30 and 16 of 20 (``build/mut5/run2``, bench of
``74909d4``). The arguments for 93, 94, 103 and 110 are reasoning, not proofs.

Control mutant 109 of the later draws (runs 12 to 14) holds ``step_root`` of ``csi_qr_rsqrt`` at 1. The root
pipeline's operand registers (``root_factor``, ``result_mantissa``, ``root_factor_half``) then load in every
cycle instead of only at a root operation, and the second inverse of each reflection also writes ``root``,
about eight cycles after it enters. Every root operation still reaches the sum stage and ``root`` with the
same value, because its operands are loaded in the same cycle as before and the pipeline behind them is
unconditional. The mutant therefore changes nothing as long as each read takes the root in the cycle that it
arrives: ``root_next`` and ``root_scaled_next`` when the operand stage holds ``OP_VECTOR``, with
``root_sum_valid`` high, and ``root`` at ``capture_first_root``, one cycle after a root operation wrote it.
The QR unit test now asserts both for every reflection (``make test-qr``, 6 reads a subband counted). It
failed as expected with ``capture_first_root`` moved from tau 8 to 9 and with ``OP_VECTOR`` moved from tau
10 to 11 in a copy of the RTL, and passed with the mutant applied by hand. This is an argument resting on
the unit test's 468 subbands, not a proof; sign-off's own proof gives up on it, so 109 stays a survivor.

Proofs of control mutants 92 and 109
------------------------------------

``make mutant-proofs`` proves each of the two survivors equal to the unmodified unit, in the place that
sign-off draws it, and so replaces the arguments above for 94 and 109. ``signoff run signoff/riverside_csi.toml --only mutants`` on ``8aa8374`` lists them in
its ``mutants/mutants.csv`` as follows.

.. code-block:: text

   92,control,survived,,"rtl/csi_qr.sv:77: u_qr.busy stuck at 1 in 'busy && step == 7'(LAST_STEP)', in the logic of u_qr.finish"
   109,control,survived,,"rtl/csi_qr_rsqrt.sv:169: u_qr.u_rsqrt.step_root stuck at 1 as the condition of 'if (step_root) begin', in the logic of u_qr.u_rsqrt.result_mantissa"

Mutant 92 is the change that this record calls 94 above. Mutant 109 holds ``step_root`` at 1 in the load
of ``result_mantissa`` alone, so ``root_factor``, ``root_factor_half``, ``result_root`` and ``root`` load
as in the original. The paragraph above describes a wider change than sign-off draws.

The miter
~~~~~~~~~

``tests/formal/qr_miter.sv`` holds the QR unit (``csi_qr`` with its submodules and its clock gate) and a
copy whose modules take the prefix ``mutant_`` and to which the case's sed script has been applied
(``tests/cases/formal/92.sed`` and ``109.sed``, on a copy in the build folder). The two units share every
input. Both start from one arbitrary state, the same in both, the reset is asserted in the first cycle,
and from the next cycle on all 177 output bits are compared in every cycle. Every other input is free in
every cycle, the reset and ``test_mode`` included. The unit holds no SRAM wrapper, and its channel read
data are free inputs, which covers anything the wrappers return.

The unit's clock gate is the kit cell, read through its simulation model in ``tb/sim``, which is a latch
open while the clock is low, ANDed with the clock. A gated register therefore loads at a rising edge exactly
when the gate's enable was high in the cycle before, and ``tests/formal/prepare_miter.py`` turns each
gated register into a register of the main clock with that enable, after checking that the gate has this
form. The same script gives both copies their common first state. Unknown values in the RTL as Yosys
reads it, from out-of-range selects and unassigned branches, are taken as zero in both copies alike.

The unit for 109 is ``csi_qr``, not ``csi_qr_rsqrt``. The mutated square root loads ``result_mantissa``
in every cycle and its pipeline behind that register has no enable, so ``root_next`` and
``root_scaled_next``, outputs of ``csi_qr_rsqrt``, follow every operation that passes the step stage.
Only ``csi_qr``, the one module that instantiates the square root, reads them at known times.

The engine is ABC through ``yosys-abc``. Signal correspondence (``scorr``, induction of depth one from
the common first state) merges each register of the mutated copy with its twin, and the case is proved
when no register is left and the compared output is a constant. A bounded search (``bmc3``, 10 cycles)
runs first, and a case that ``scorr`` does not close goes on to ``bmc3`` over 110 cycles and to ``pdr``.
A case fails unless it ends proved equal; a counterexample, an undecided engine or the time-out
(``FORMAL_TIMEOUT``, 1,800 s a case) fails it.

Mutant 92
~~~~~~~~~

The miter has 4,409 register bits a copy, 8,517 registers and 182,578 AND nodes after mapping.
``scorr`` closes it with no strengthening. Its induction assumes that the two copies agree in one
cycle, ``finish`` included, which rules out ``busy`` low with ``step`` at 94 in that cycle. That state
has no other predecessor, since ``step`` counts only while ``busy`` is high and returns to 0 with it, so
the copies agree in the next cycle too.

.. code-block:: text

   No output asserted in 12 frames. Resource limit reached (conf limit 0). Time =     2.60 sec
   NBeg = 182578. NEnd = 0. (Gain = 100.00 %).  RBeg = 8517. REnd = 0. (Gain = 100.00 %).
   TOTAL       =    98.97 sec (100.00 %)
   UNSATISFIABLE  Time =     0.01 sec
   92: proved equal (scorr, 1-step induction; no counterexample in 10 cycles; scorr leaves no register and a constant output; 138 s)

The proof rests on the reset. With the reset cycle taken out of the miter (a copy of the wrapper, not
committed), ``bmc3`` finds a counterexample in the first compared cycle, from a start with ``busy`` low
and ``step`` at 94.

Mutant 109
~~~~~~~~~~

``scorr`` alone did not close this miter. It left more than 8,100 of the 8,517 registers, with the
conflict limit at 1,000 and at 100,000. The two copies' root pipelines differ wherever a non-root
operation has passed the step stage, so the proof needs facts that hold only in some cycles, and one of
them goes through the 16 by 15 bit root product. Equal operands giving equal products is hard for the
SAT solver when the product is built twice: ``dsat`` took 374 s on that product alone, and the
MiniSat-based ``sat`` was undecided at 100,000 conflicts. The case therefore adds three things, each
proved in the same run.

- Three invariants, in ``tests/cases/formal/109.svh``, checked with the outputs: ``result_mantissa``
  is equal in both copies while ``result_root`` is high, the product registers while
  ``root_product_valid`` is high, and ``root_sum`` while ``root_sum_valid`` is high.
- One assumption on the original unit: when the operand stage holds ``OP_VECTOR``, ``root_sum_valid`` is
  high. The miter assumes it, and a run of its own proves it on the original unit from the same start
  (``pdr``, 40 registers in its cone).
- Shared products, in ``tests/cases/formal/109.share``: in a cycle in which both copies hold the same
  ``result_mantissa`` and ``root_factor``, the mutated copy takes the next value of its product
  registers from the original copy, and otherwise a free value. The same holds for ``root_sum`` and its
  five source registers. A combinational check shows that the mutated copy computes those next values
  from the named sources alone, by the same function as the original, so the shared value is the value
  it would compute itself. The free value only widens the mutated copy.

.. code-block:: text

   Property proved.  Time =     0.60 sec
   UNSATISFIABLE  Time =     0.01 sec
   No output asserted in 12 frames. Resource limit reached (conf limit 0). Time =     0.87 sec
   NBeg = 180788. NEnd = 602. (Gain =  99.67 %).  RBeg = 8517. REnd = 39. (Gain =  99.54 %).
   TOTAL       =   320.76 sec (100.00 %)
   UNSATISFIABLE  Time =     0.01 sec
   109: proved equal (scorr, 1-step induction; assumption proved by pdr; shared next values alike; no counterexample in 10 cycles; scorr leaves no register and a constant output; 373 s)

The 39 registers left by ``scorr`` are the cone of the assumption, which folding then removes with the
output. The conflict limit is 30,000 for both mutants; at the default of 1,000 this case did not close.

The failing case and the run time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/cases/formal_bad/start_while_busy`` holds ``busy`` at 0 in the start condition ``(!busy ||
finish)``, so that a new subband can start while one runs. ``make mutant-proofs`` runs it and expects a
counterexample.

.. code-block:: text

   Output 0 of miter "miter/miter" was asserted in frame 4. Time =     0.35 sec
   start_while_busy: counterexample in cycle 3 after reset (bmc3; 33 s)
   mutant-proofs-bad: start_while_busy fails as expected

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Time
   * - Mutant 92
     - proved equal
     - 138 s
   * - Mutant 109
     - proved equal
     - 373 s
   * - ``start_while_busy``
     - counterexample in cycle 3, as expected
     - 33 s
   * - ``make mutant-proofs -j 3``
     - passes
     - 6 min 14 s

The figures are from ``make mutant-proofs -j 3`` at ``d893d74`` with an empty ``build/formal``. The
target stays out of ``make test``, since it takes well over two minutes. Sign-off's own mutant check
is unchanged and still counts 92 and 109 as survivors, because its proof from a zero start gives up on
them. A first miter that kept the gate's latch and stepped both clock phases (Yosys ``clk2fflogic``)
did not close under ``pdr`` within 10 minutes for mutant 92, and we did not pursue it.
