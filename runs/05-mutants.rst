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
