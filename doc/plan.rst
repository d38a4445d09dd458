Riverside-CSI plan
==================

Riverside-CSI finds the rank, the wideband PMI and the subband PMIs of one downlink carrier from its
channel estimates, and reports them on a chain that runs through four abutted copies of the macro. It
computes 5G NR Type I single-panel CSI for four CSI-RS ports and four receive antennas, over reports of
18 subbands. The macro is built in ASAP7 and closes at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C.

The ports, report words and registers are specified in the interface note. This note gives the
function, the arithmetic (which the reference model in ``model/csi_model.py`` implements bit for bit),
the memories, flow control, resets, the floorplan and the clocking.

Function
--------

For each subband the engine takes the 4x4 complex channel ``H`` (receive antenna by CSI-RS port),
triangularizes it with three complex Householder reflections into ``H = Q R``, and scores every
codebook precoder ``W`` by the capacity of ``A = R W``. Because ``Q`` is unitary,
``A^H A = W^H H^H H W``, so the scores computed from ``R`` equal those computed from ``H``. Rank,
wideband PMI and subband PMIs are then chosen jointly over the report.

All arithmetic is fixed point. Every rounding is half up (add half an LSB, then shift right) and every
result that can exceed its field then saturates. Below, ``rnd(x, s)`` is that rounding shift and
``Qm.n`` means a two's complement number with ``n`` fraction bits and ``m + n`` bits in all.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Format
     - Note
   * - Channel estimates
     - Q1.15
     - 16-bit I and Q
   * - QR working columns
     - Q3.15
     - 18 bits; a Householder update keeps each column's norm, at most 2.83
   * - R entries
     - Q2.15
     - 17 bits, saturated; full-scale channels saturate the diagonal
   * - R for the lanes
     - 15-bit parts and an exponent
     - components within ``2^13`` after the exponent (0 to 3); turned entries rounded once
   * - ``adj(R)``
     - 17-bit parts and an exponent
     - exact, then rounded once so that every component lies within ``2^15``
   * - Squares and determinants
     - 22-bit mantissa, 6-bit exponent
     - parts rounded to lie within ``2^9`` before each square or product; the exponents of the units are
       added in the log2 unit
   * - Scores
     - unsigned 8.8
     - 16 bits, log2 of the pivot product
   * - Wideband sums
     - unsigned 32
     - at most 18 x 65535

Codebook and candidates
-----------------------

The codebook is the four-port one with (N1, N2) = (2, 1) and (O1, O2) = (4, 1). Every entry is an
eighth-turn phase, ``exp(j pi t / 4)``. For beam ``l`` (``i11``, 0 to 7) and co-phase ``f`` (0 for 1,
1 for j) the four columns are

- ``c1 = [1, u, phi, phi u]``, ``c3 = [1, u, -phi, -phi u]``,
- ``c2 = [1, -u, phi, -phi u]``, ``c4 = [1, -u, -phi, phi u]``,

with ``u = exp(j pi l / 4)`` and ``phi = j^f``. A chain ``(l, f)`` adds its columns in the order c1, c3,
c2, c4, and gives six candidates. Sixteen chains give the 96 candidates.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Candidate
     - Columns
     - Group
     - ``i2``
   * - rank 1
     - c1
     - 0
     - ``f``
   * - rank 1
     - c3
     - 0
     - ``f + 2``
   * - rank 2, ``i13 = 0``
     - c1, c3
     - 1
     - ``f``
   * - rank 2, ``i13 = 1``
     - c1, c4
     - 2
     - ``f``
   * - rank 3
     - c1, c3, c2
     - 3
     - ``f``
   * - rank 4
     - c1, c3, c2, c4
     - 4
     - ``f``

The codebook's ``1/sqrt(P)`` normalization is a constant per rank and is left to the rank offsets.

QR
--

Reflection ``k`` (0 to 2) works on the column ``x`` made of rows ``k`` to 3 of column ``k``:

1. ``n2 = sum |x_i|^2`` and ``a0 = |x0|^2``, both exact in Q.30.
2. The reciprocal square roots of ``n2`` and ``a0``, in parallel, give ``norm = sqrt(n2)`` and the
   phase ``p = x0 / |x0|`` (``p = 1`` when ``x0 = 0``).
3. ``R_kk = -rnd(p norm)``, ``v = x + rnd(p norm) e0``.
4. ``d = v^H v / 2``, formed from the ``v0`` that is used: ``2d = |v0|^2 + n2 - a0``. Its reciprocal
   square root ``g`` runs beside the inner products ``s_j = v^H y_j`` of the columns ``y_j`` still to be
   updated.
5. ``w_j = s_j g`` and ``u = v g``, so that ``u^H u = 2`` to the precision of ``g`` and every value stays
   within its column's norm. Then ``y_j' = y_j - w_j u``, and ``R_kj`` is the first entry of ``y_j'``.

``d`` must come from the rounded ``v0`` itself. A denominator built from the rounded roots,
``n2 + norm |x0|``, differs from ``v^H v / 2`` by up to ``norm`` LSB squared, and for a column of a few
LSB that makes the reflection far from unitary, which scales the strong columns' entries in row ``k``.
``2d`` is summed pre-scaled by ``4^(h - 1)``, ``h`` the exponent of ``n2``, where the magnitude of
``v0 2^(h - 1)`` lies between ``2^18`` and ``2^20.3`` whatever the column's strength. The squares take bits
20 to 4 of each part's one's complement magnitude (``a`` or ``-a - 1``), and ``n2 - a0`` its bits from 8
up, so ``2d`` comes out low by at most ``2^-12.4`` of itself, below the error of ``g``.

A zero column (``n2 = 0``) leaves the other columns unchanged and gives ``R_kk = 0``. After three
reflections ``R_33`` is the last entry of column 3. The ten entries R00, R01, R02, R03, R11, R12, R13,
R22, R23 and R33 go to the R buffer.

Each reciprocal square root normalizes its input ``u`` (up to 40 bits) by an even left shift ``2h``
into ``[2^38, 2^40)``, takes the top 16 bits as ``m``, and looks up a seed ``y0`` of ``1/sqrt(m)`` in
Q2.14 from the top six bits of ``m`` (48 entries, each the value at the middle of its interval). One
Newton step follows: ``y1 = rnd(y0 (3 - rnd(m rnd(y0^2, 14), 16)), 15)``. The result is
``1/sqrt(u) = y1 2^(h - 19)``, and ``sqrt(u) = rnd(m y1, 10 + h)``. The denominator's inverse takes the
pre-scaled ``d 4^(h - 1)`` of step 4, which lies in ``[2^34, 2^40)``, so its normalization is a shift by
0, 2 or 4. Products with ``y1`` then shift right by ``19 - h``, which is never negative. The seed and one
step give about 13 correct bits, close to the 15 fraction bits of R, and keep each inverse to about six
pipeline cycles.

The inner products ``s_j`` are summed exactly and rounded once, at ``2^(15 - h)`` with ``h`` the exponent
of ``d``, into a 24-bit operand ``s_q = rnd(s_j 2^(h - 15))``; then ``w_j = rnd(s_q y1, 19)``. Since
``|s_j| <= |v| |y_j|``, ``|v|`` exceeds ``sqrt(2 d) < 2^(20.5 - h)`` by at most ``2^-13`` of it and no
column's norm exceeds ``2^16.5``, ``|s_q|`` stays below ``2^22``, and ``w_j`` keeps its precision however
weak the column is. Every other product with a reciprocal square root scales a value that holds its own
precision: ``u = v g``, the phase and the roots.

QR latency
~~~~~~~~~~

R of a subband is fully written at most 96 cycles after its first channel word is read, and the QR can
start a new subband every 96 cycles. The schedule is fixed and does not depend on the data. A reflection
is one dependent chain: the norm, the first inverse square root, the square root, ``v0``, the squares of
``v0`` and their sum for the denominator, the second inverse square root beside the inner products, ``w``
and ``u``, and the update of the next column's first rows. Each step holds at most one carry chain, so
the squares take a step in carry-save form and their sum another. The norm adds each row's square rows
straight into its carry-save sum, and the phase product reads the inverse of ``|x0|^2`` in the step that
registers it. A reflection then takes 30 cycles, and 29 before the last one, whose column has two rows.
The schedule is 96 steps: the first channel read at step 0, reflections at steps 8, 38 and 67, and the
last R write at step 95, the step that ends the subband. Four real multipliers, each of four registered 18 x 6 partial
products, carry every product. An SVA property in ``csi_qr`` and the QR unit test hold the bound.

Scores
------

The score of a candidate is the log2 of the determinant of its Gram matrix ``A^H A`` with ``A = R W``,
plus the offset of its rank. That determinant is the product of the candidate's pivots in chain order,
so the scores of a chain nest: rank 2 adds the pivot of c3 (or c4) after c1 to the score of c1, rank 3
adds the pivot of c2 after c1 and c3, and rank 4 that of c4 after all three. It is the capacity at
high SNR less a constant per rank.

Every determinant is a sum of non-negative terms, squares and products formed from R's entries, so none
is a difference of rounded quantities. A weak pivot then keeps the precision of the R that the lanes see,
however far it lies below the strongest one: adj(R) from the full R for rank 3, and R rounded to 14 bits
against its largest component for ranks 1 and 2.

Subband base
~~~~~~~~~~~~

The R broadcast forms the base once a subband, and every lane gets it:

- R for the lanes, ``r = rnd(R, sR)``, with one exponent ``sR`` (0 to 3) so that every component lies
  within ``2^13``. The entries of columns 1 and 3 (``R01``, ``R03``, ``R11``, ``R13``, ``R23``) also come
  turned by ``exp(j pi / 4)``, as ``(re - im) K`` and ``(re + im) K`` with ``K = 92682 = round(2^17 /
  sqrt 2)``, formed from the unrounded R and rounded once by ``17 + sR`` bits, so they lie within
  ``sqrt 2`` times that range.
- ``adj(R) = det(R) R^-1``, exact from R's 2x2 minors (triple products in ``Q.45``), then rounded with
  one exponent ``eA`` so that every component lies within ``2^15``. The entries 11, 12, 13 and 33 also
  come turned by ``exp(-j pi / 4)`` with ``K`` and one rounding, within ``sqrt 2`` times that range.
- The rank 4 score. The four columns of a chain are orthogonal with ``|c|^2 = 4``, so every rank 4
  candidate has the same determinant, ``256 |det R|^2``, whose log2 is ``8 + sum lg |R_kk|^2``. It
  is exact from R's diagonal. When any diagonal entry of R is 0, ``det R`` is 0 and this term is 0,
  not 8 plus the other diagonal terms, so the rank 4 score is the rank 4 offset alone.

This is the constant-rotation method of "A High Performance Pipelined Discrete Hilbert Transform
Processor" (sections 2.4 and 3.8): multiplication by plus or minus j as swap and negate, odd eighth-turns
as a sum and a difference times one constant. A lane applies the quarter turns itself, so it never
multiplies by W.

Chain determinants
~~~~~~~~~~~~~~~~~~

For a chain ``(l, f)`` the columns are ``c = s * t`` with the phases ``t = [1, u, phi, phi u]``,
``u = exp(j pi l / 4)``, ``phi = j^f``, and a sign pattern ``s`` (c1 ``++++``, c3 ``++--``, c2 ``+-+-``,
c4 ``+--+``). With ``T_ik = u R_ik`` for the entries of columns 1 and 3, the lane forms these sums of
entries:

- ``P0 = R00 + T01``, ``S0 = R02 + T03``, ``S1 = R12 + T13``, ``S2 = R22 + T23``, so that ``A c1`` is
  ``[P0 + phi S0, T11 + phi S1, phi S2, phi u R33]`` and ``A c3`` the same with ``-phi``.
- ``X = [R00 + phi T03, phi T13, phi T23, phi u R33]`` and ``Y = [T01 + phi R02, T11 + phi R12, phi R22,
  0]``, which are ``A (c1 + c4) / 2`` and ``A (c1 - c4) / 2``.
- ``z = adj(R)^H c4``, from the adjugate's rows, whose squared norm is the rank 3 determinant.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Candidate
     - Determinant
     - Formed as
   * - rank 1 {c1}, {c3}
     - ``|A c1|^2``, ``|A c3|^2``
     - four squares
   * - rank 2 {c1, c3}
     - ``4 ((|R11|^2 + |P0|^2) (|R33|^2 + |S2|^2) + |mc|^2)``, ``mc = P0 S1 - T11 S0``
     - one product of two sums and a square
   * - rank 2 {c1, c4}
     - ``4 (|m01|^2 + |m02|^2 + |m12|^2 + |R33|^2 |Y|^2)``, ``mij = Xi Yj - Xj Yi``
     - three squared minors and a product
   * - rank 3 {c1, c3, c2}
     - ``16 |z|^2``
     - four squares: the complementary minor of c4, since the chain's columns are orthogonal
   * - rank 4
     - ``256 |det R|^2``
     - per subband

The rank 2 forms are Cauchy-Binet: the Gram determinant of two vectors is the sum of their squared 2x2
minors. ``P`` has only rows 0 and 1, and ``Y`` has no row 3, so most minors fold into one product of two
sums. The minors are exact complex products, three real multiplications each, on one multiplier a lane.

Each value is squared in floating point. Its parts are shifted, with rounding, to lie within ``2^9``, and
the square keeps twice the shift as its exponent. A product of two sums rounds both mantissas to lie
within ``2^9``. A sum of two such numbers truncates the smaller to the larger exponent. Every term is
non-negative, so each determinant carries a relative error of a few ``2^-9`` (see Accuracy).

The log2 unit gives ``lg(x) = 256 (b + e) + L(f)`` for a value ``x 2^e``, where ``b`` is the position of
the leading one of ``x``, ``f`` the seven bits below it, and ``L`` a 128-entry table of ``log2(1 + f)``
in eight fraction bits (each the value at the middle of its interval). A zero value gives 0. Every
determinant of rank ``r`` is counted in units of ``2^(-30 r)``, so the exponent of a rank 1 determinant
gains ``2 sR``, that of rank 2 gains ``2 + 4 sR`` and that of rank 3 gains ``4 + 2 eA``. The score is
``lg`` plus the offset of its rank, saturated to 16 bits. Offsets are unsigned, so software sets
``offset_r = (4 - r) c`` to charge ``c`` per layer of noise (in 8.8), plus any rank preference.

Accuracy
~~~~~~~~

``make model-accuracy`` compares the model's scores with floating-point determinants of the quantized
channel itself, the Gram matrix of ``H W``, so that the errors of the QR count as well as those of the
lanes, and with those of the QR's own R, the Gram matrix of ``R W``. Four kinds of channel are drawn
(seed 1):

- I and Q of every estimate with a standard deviation of 0.01, 0.05, 0.2, 0.5 and 1.0 of full scale,
  60 channels at each.
- One or two strong layers (rank 1 terms of 0.3 to 1.6 of full scale) over noise of 0.001, 0.003, 0.01
  and 0.02 of full scale, 500 channels at each, whose singular values spread widely.
- One weak port: port 0 with I and Q at a standard deviation of 1, 3, 10, 30 and 100 LSB beside three
  ports at 0.35 of full scale, 40 channels at each, so that the first reflection works on a column of a
  few LSB.
- Three fixed channels: ``H[a][p] = 12000 + 250 [a = p]``, with singular values of 48,250 and three of
  250 LSB, a diagonal channel whose roundings line up to give the largest rank 2 error against R that we
  know of, and ``H00 = 1 + j``, ``H01 = -30000 - 30000j``, ``H11 = H22 = H33 = 8000``, whose first
  column is one LSB strong.

``sigma_min`` is the smallest singular value of ``H`` times the candidate's columns at unit norm
(``H W / 2``), in LSB of Q1.15, and ``sigma_R`` the same for R. A comparison whose reference determinant
is below 1, where ``lg`` gives 0, is not made.

R's entries carry an error that grows with the channel's largest singular value ``sigma_1``. No scoring
arithmetic removes it, and exact determinants of the QR's R miss those of the channel by up to
``21.6 / sigma_min`` in log2 at ``sigma_1 = 36,777`` LSB. A candidate's score must therefore lie within
``max(0.05, (15 + sigma_1 / 2^9) / sigma_min)`` of the channel's. Against R's own determinants, which
leave only the base and the lanes, a score must lie within ``c + (1.5 + sigma_1 / 2^10) / sigma_R``. The
constant ``c`` follows from the widths. A square whose parts are rounded to lie within ``2^9`` errs by up
to ``2^-8``, a product of two sums adds ``2^-9`` for each rounded factor, and the log2 table adds up to
0.0073. That gives ``c`` = 0.014 for ranks 1 and 3 (sums of squares), 0.025 for rank 2 (a product of two
sums of squares) and 0.03 for rank 4 (four table lookups). The ``sigma_1`` term is the rounding of R to
the lanes' 14 bits, and the 1.5 the rounding of the turned entries.

A channel with a column norm of 2 of full scale or more saturates R's diagonal, so its scores are bounded
against R only. In the seed 1 draw that is 57 channels at 1.0 and 3 at 0.5. Of the other 426,528 scores
none misses the first bound, and none of the 432,288 misses the second (``95dbdbc``). The worst errors
against the channel are 0.023 for rank 1, 0.68 for rank 2, 1.12 for rank 3 and 3.31 for rank 4, all in
the one-layer draw at noise 0.001, where ``sigma_min`` is a few tens of LSB. The Gaussian draws
stay within 0.031 for ranks 1 to 3 and 0.056 for rank 4. The weak port draws stay within 0.012 for ranks
1 to 3, and reach 1.42 for rank 4, whose ``sigma_min`` is then that of the weak port itself. The fixed
channels lie within 0.039.

The bounds do not hold for every channel in range. Where a candidate's ``sigma_min`` lies below
``(15 + sigma_1 / 2^9) / 3`` LSB, a pivot can read 0, and the score can then fall as low as the rank's
offset alone.

Joint choice
------------

For every beam and group the subband score is the best over the group's ``i2`` values. The wideband sum
of a (beam, group) is the sum of these best scores over the 18 subbands. The winner is the largest sum,
searched with the group as the outer index and the beam as the inner one, so ties go to the lower rank,
then to ``i13 = 0``, then to the lower beam. Rank and ``i13`` follow from the group and ``i11`` is the
beam. Each subband's ``i2`` is the best ``i2`` of the chosen group in that subband, the lowest on ties.

Data flow and units
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Unit
     - Job
   * - ``csi_ingress``
     - Feedthrough (two-entry skid buffer, ``chain_rst_n``), own-word check, report parsing, channel
       buffer writes, configuration sampling
   * - ``csi_qr`` with ``csi_qr_norm``, ``csi_qr_rsqrt``, ``csi_qr_reflect``, ``csi_qr_update``
     - Three reflections per subband, ten R entries to the R buffer
   * - ``csi_r_bcast``
     - Loads the next subband's R, forms R for the lanes, its turned entries, ``adj(R)`` and the rank 4
       score into a spare bank, and starts the lanes together
   * - ``csi_lane`` (``LANES`` copies) with ``csi_pivot_log2``
     - Columns of ``R W``, their minors, determinants, log2 and scores, one chain every 24 cycles
   * - ``csi_wideband`` with ``csi_argmax`` and ``csi_report``
     - Score-word assembly and writes, wideband read, add and write, the score-memory port, the choice
       of rank and wideband PMI, subband PMI read-back, report words
   * - ``csi_report_merge``
     - One register stage on the report chain, own reports from a FIFO that commits whole reports
   * - ``csi_regs``
     - APB registers and the configuration and status crossings

Lane ``k`` owns beams ``k``, ``k + LANES``, and so on, and runs for each beam the chain with ``f = 0``
and then ``f = 1``. A chain takes 24 cycles (four per pivot), so a subband takes
``max(96, 48 ceil(8 / LANES))`` cycles: 96 for four or six lanes, 144 for three and 192 for two. This
macro has two lanes, so each lane runs four beams, a subband takes 192 cycles and a report
18 x 192 = 3,456 cycles. The QR still writes each subband's R within 96 cycles and then waits for its
credit, so it also starts one subband every 192 cycles.

Lane count and budgets
----------------------

Trial synthesis counts the cells with four lanes and then sets ``LANES`` (2, 3, 4 or 6) to come
nearest to 50,000 placed cells. Four lanes gave 114,675 cells and two lanes 98,773 (run 01), so a lane
is about 7,950 cells and the rule sets ``LANES = 2``. The macro stays about twice the estimate because
the QR and the R broadcast with its subband base, about 71,000 cells together in run 01, do not
depend on the lane count. We pad nothing and cut no function.

``LANES = 2`` is the default of the top module, and make, the flow and the design description set no
lane count, so the bench, sign-off and the flow all build the same two-lane macro.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Item
     - Plan
     - Basis
   * - Placed cells
     - about 100,000 with ``LANES = 2``
     - 98,773 cells in trial synthesis (run 01), against the requirements' estimate of 50,000
   * - Subband
     - 192 cycles
     - ``48 ceil(8 / 2)``
   * - Report
     - 3,456 cycles, the specification's goal at most 3,600
     - 18 x 192, measured as ``FIGURE report_cycles`` in the bench's workload run
   * - Outline
     - 14 pitches, 151.2 um by 226.8 um, about 49% utilization
     - see Floorplan

RTL freeze
----------

The RTL is frozen at two lanes. It is the RTL of the first full pass (commit ``a10c6ce``, routed in
run 09) with ``LANES = 2`` as the default of the top module and of every unit that takes a lane count
(commit ``562badd``). The unit tests, every bench run, the model check, the four-state run, mutants and
coverage pass with it. From then on an RTL change cites the report, the review finding or the failing
test that calls for it, and is recorded with it. Coverage joins CI at the freeze, and the outline (see
Floorplan) joins the specification's limits.

Memories
--------

All six macros are single-port. Every macro input comes from a flop in the wrapper and every read output
goes straight into a flop in the wrapper, so a read takes three cycles from the request to the data.
The macros have a typical view only, so timing derates them by 10%, which makes the access about
240 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Instance
     - Cell
     - Address map
   * - ``u_chbuf0``, ``u_chbuf1``
     - fakeram_256x64
     - One report each, ping-pong by report: ``subband x 8 + word``
   * - ``u_rbuf0``, ``u_rbuf1``
     - fakeram7_256x34
     - Even and odd subbands: ``parity x 128 + (subband / 2) x 10 + entry``, entry order R00, R01,
       R02, R03, R11, R12, R13, R22, R23, R33, real part in bits 16:0
   * - ``u_score0``, ``u_score1``
     - fakeram_256x64
     - Beams 0 to 3 and 4 to 7: ``slot x 12 + (beam mod 4) x 3 + k`` for scores, and
       ``228 + parity x 10 + n / 2`` for wideband sums, with ``n = (beam mod 4) x 5 + group``

``parity`` is the report sequence bit. Score word ``k = 0`` holds rank 1 for ``i2`` 0 to 3, ``k = 1``
rank 2 for (``i13``, ``i2``) = (0, 0), (0, 1), (1, 0), (1, 1), and ``k = 2`` rank 3 and rank 4 for
``i2`` 0 and 1, the first score in bits 15:0. Sum ``n`` sits in bits 31:0 when ``n`` is even and in
bits 63:32 when it is odd.

Subband scores rotate through 19 slots, one more than a report needs. Report ``n + 1`` writes its first
subband into the free slot, and only its second subband overwrites report ``n``'s first. The formatter
reads report ``n``'s chosen words in that window, and an interlock stalls the lanes at the start of
report ``n + 1``'s second subband until the formatter is done, so the order never rests on timing alone.
A score macro sees 12 score writes, 10 sum reads and 10 sum writes in a subband, and 10 argmax reads
plus up to 18 formatter reads at a report boundary, at most 60 of the 192 cycles of a subband.

Flow control
------------

Each stage waits for the next, so no buffer is overwritten before it is read:

- The ingress fills the channel buffers in turn and stalls an own report-start word while both hold
  reports that the QR has not finished reading.
- The QR starts subband ``g + 2`` only after the R broadcast has loaded subband ``g``, a credit of two
  subbands, so a lane stall holds the QR and the QR holds the channel buffers.
- The lanes start a subband only when all of them are idle, the spare R bank is loaded and the
  formatter interlock is clear.
- The formatter writes into the merge FIFO only while it has room, and the FIFO sends a report only
  once it holds all of it.

A stall on ``rpt_out_ready`` therefore reaches ``est_in_ready`` through the FIFO, the formatter, the
lanes, the QR and the channel buffers, and no result is lost. The modem must send each carrier at no
more than one report every 3,456 cycles. The interface note gives what is seen at the ports when
reports come faster.

Configuration
-------------

Configuration crosses from ``apb_clk`` to ``core_clk`` by a four-phase request and acknowledge
handshake. A transfer starts only on a ``COMMIT`` write, at the end of the APB reset (with the reset
values) and when the engine asks for it after its own reset. It copies ``CTRL`` and both offset
registers at once into a transfer register, so that a report is never scored with half of a software
update. The transfer register changes only while the request and the synchronized acknowledge are both
low, and the APB reset does not clear it. The core copies it into its pending configuration when it
sees the request.

The ingress compares tags with the carrier number of the pending configuration, so a new carrier takes
effect at once, even in the middle of a report of the old carrier. A change of carrier or enable while a
report is open drops that report. Otherwise the ingress samples the pending configuration (carrier and
offsets) with a report's first word, and the sample travels with the report through the QR, the lanes
and the formatter. Every report is therefore computed and labelled with one configuration, and an idle
copy takes a new configuration at once.

The enable bit is 0 after reset. A copy with the enable bit at 0 forwards every word and captures none,
so a copy that software has not yet configured, or whose APB reset has just returned it to the reset
values, never takes another copy's carrier.

Resets
------

The three resets are asserted asynchronously at the pins. Each is synchronized on both edges by two
flops of its clock, and drives synchronous resets only from there, so that assertion and release both
reach the flops as timed signals. In ``test_mode`` the synchronizers are bypassed. No flop in the design
has an asynchronous reset, since no ASAP7 scan flop has one.

- ``chain_rst_n`` resets the feedthrough, the report merge and its FIFO, and holds the chain ports low.
  Each chain port is its flop ANDed with the inverse of the synchronized chain reset, so the ports are low
  from the second ``core_clk`` edge after the pin falls, one edge before that reset clears the stages
  behind them, and no transfer completes at the edge at which they are cleared. The synchronizer's first
  stage feeds only its second, as the crossing rules ask; a port path is one gate longer than its flop.
  The engine's reset is the AND of ``core_rst_n`` and ``chain_rst_n`` before its synchronizer, so a
  chain reset also holds the engine in reset and releases it no earlier than the chain stages. All
  reports in progress are then dropped, and the FIFO never commits a report that lost its first word.
- ``core_rst_n`` alone drops the reports in progress in the engine and empties its buffers. The chain
  stages keep running, and a report already committed to the merge FIFO still leaves whole. When the
  reset ends, the engine's configuration is invalid, the register block sees that through a
  synchronizer and re-sends the last transfer, and the ingress takes no own words until it has arrived.
- ``apb_rst_n`` alone returns the registers to their reset values and holds ``apb_pready`` low. After
  it ends, the register block waits for the acknowledge to fall and then sends the reset values.

Every clock gate is open while its reset is asserted, so the synchronous resets behind it act.

Clocks and modes
----------------

``core_clk`` (941 ps) drives everything but the APB side of the register block, which runs on
``apb_clk`` (5 ns, asynchronous). Clock gates (ASAP7 ICG with test enable) sit on the QR, on each lane,
on the wideband unit and on the ingress write side. There are two test modes, both with both clocks at
10 ns and 3 ns of each period outside every port. In ``shift``, ``test_mode`` and ``scan_en`` are high, the
clock gates are open and the reset synchronizers are bypassed. In ``capture``, ``test_mode`` is high and
``scan_en`` low, so every flop takes its functional input while the gates stay open and the reset pins
drive the synchronous resets directly. The reset pins are then data of ``core_clk`` and ``apb_clk``, and
their paths into the synchronizers' first stages and through the bypass are timed like any input. There
are eight scan chains, seven on ``core_clk`` and one on ``apb_clk``, stitched by placement. SRAM contents
are not scanned.

Chain ports carry 470 ps outside on each side of the seam, so two abutted copies share one cycle. Inside,
a port path keeps ``941 - 470 - 30 = 441`` ps less the register's setup and clock-to-output, about
380 ps, which the feedthrough and merge registers at mid-width spend on about 76 um of wire to each edge.
APB ports carry 2.5 ns of the 5 ns period. The clock insertion delay is at most 350 ps and the skew at
most 80 ps over every sink, SRAM clock pins included, so chain registers of neighbours meet hold without
padding at the top.

Clock tree
----------

The tree is built after placement by ``flow/cts.tcl`` and is the same in both modes.

- Each clock pin drives one root buffer beside it, so the port's driver sees a few femtofarads and the
  tree starts at the south centre.
- Each clock gate with more than 320 registers is split into copies by region: its registers are halved
  along the longer side of their spread until each part holds at most 320, and each copy, with the gate's
  clock, enable and test inputs, sits at the median of its part's clock pins. In the four-lane netlist
  of run 08 the QR's gate became 16 copies, each lane's 4 and the wideband unit's 8. A copy's subtree
  then reaches its registers in two or three levels, and its enable meets registers that the tree
  clocks only about 100 ps later.
- The tree builder gives SRAMs a macro tree of their own, clocked apart from the registers that feed and
  read them. Their clock pins are therefore left out of the build, and each then gets a buffer beside the
  pin, driven by the net that drives the nearest ungated leaf buffer, so the SRAM is clocked with that
  leaf's registers.
- The tree builder can hang a register on a branch net beside the leaf buffers that the net drives
  (run 40: 64.7 um from the driver, 61.3 ps of clock slew at TT). After the build, each register farther
  than a leaf cluster's diameter (30 um) from the driver of such a net moves to the nearest leaf buffer of
  that branch, where that buffer is nearer to it.
- The tree's buffers, root buffers and gate copies are SLVT, which took 12% off the insertion delay
  (run 12 trial).
- Every gate copy is an ICGx4, which takes about 15 ps off each gated branch against the ICGx1
  in RVT that synthesis maps (run 07).
- A gate copy whose earliest register is clocked more than 60 ps before the latest sink gets one BUFx8
  ahead of its clock pin, before any hold repair. Three copies in the lanes set the spread this way
  (run 12 trial).
- Repair after the tree runs at SS and FF together with a hold margin of 10 ps, and clones no gate, since
  the gates' subtrees are built. Hold repair leaves the scan enable and ``test_mode`` free and times the
  reset pins, so that the shift paths from each scan flop to the next and the capture paths of the reset
  pins are repaired with the functional paths. All three modes have the same tree, the same hold
  uncertainty and the same minimum port delays.
- No cell is mirrored to shorten wires. The mirroring step of the placer flipped a different set of
  cells of one database from run to run, on one thread too, for 1.5% of wire length.
- Hold repair buffers a driver for its shortest branch, so its buffers can land on a long branch too. On
  the chain input ``rpt_in_valid`` they took 213 ps of the path into the report merge's output register
  (run 09). After each hold repair, the hold buffers that lie on setup misses at SS are removed and hold
  is repaired again without letting setup get worse, for up to four rounds.

Routing and ECO
---------------

Global routing keeps half of M2's tracks and 40% of M3's free, and 20% above. With 25% on every layer
(the platform's setting), M2 and M3 took 80% of the wire and most of the detailed router's violations
while M6 and M7 stayed nearly empty (run 08). The routed block then gets its filler and is extracted.
The setup misses that remain are closed on that database by an ECO stage (``flow/eco.tcl``): each cell
on a path with less than 10 ps of setup slack at SS goes to its SLVT twin, unless a hold path through it
has less than 20 ps at FF. The flavours share one layout, so no wire moves and the extraction stays
valid. The stage writes the final database, DEF, netlist and SPEF.

Rank restriction
----------------

``CTRL.RANK_ALLOW`` (bits 11:8, reset 0xF, a mask of 0 taken as 0xF) restricts the reported rank, and
``ID`` reads 0x4353_4902. The interface gives the field and its outcomes. The restriction is part of the
source, and the macro is laid out with it by the flow. Revision 1.2 built it as an ECO on the routed block
of release 1.1, as the last part of this section describes; that ECO runs at ``913cd83`` and is not built
now.

The mask follows the carrier number through the design, four bits beside its two:

- the register block's shadow, the transfer register and the engine's pending configuration;
- the ingress's two channel-buffer records, written with the offsets at a report's first word;
- the QR's record of the report that it reads, the R broadcast's bank of two records and its band
  register;
- the wideband unit's queue of two subband contexts and the register of the report being chosen;
- the argmax, which marks each candidate as allowed or not from its group.

The argmax compares the allowed mark ahead of the value, so an allowed candidate beats every candidate
that is not, and two candidates of one kind compare as in revision 1.1. With every rank allowed the marks
are all 1 and every choice is unchanged. A report of a mask with no allowed group cannot occur, since 0
means every rank.

Revision 1.2's ECO: the patch in ``eco/rank`` changes the RTL, the testbench, the model and the case
generator. Its make targets (at ``913cd83``) apply it to a copy under the build folder, regenerate the
expected vectors there, and synthesize the copy
with the frozen synthesis script. That netlist is the reference of equivalence. The ECO script then
edits the routed database:

- Each new register is a scan flop of the master of the register that it parallels, on that register's
  clock net, and its next state is that register's next-state cone copied with the data sources
  replaced. A copy of ``u_qr.config_record[65]`` therefore sits on the ungated clock and loads on the
  QR's start, as the RTL register does.
- The new argmax and register read logic is a small module (``eco/rank_patch.sv``) mapped to the kit's
  cells and joined to the block through a table of flop outputs, ports and D pins. It takes the present
  next state of each changed register and passes it on unless the mask decides.
- New flops join the scan chain just ahead of the register that they parallel, which has their clock,
  so every chain keeps one clock.
- New cells go into free sites next to the cells that they join while every start cell is locked.
- The new logic is then repaired on wires estimated from placement, before any routing: electrical
  repair and hold repair may size new cells and buffer nets that join a new cell, while every other net,
  the clock nets and the start cells that drive open nets are dont_touch. The patch comes mapped with
  unit-size cells, and one of its selects loads 65 pins.
- Equivalence with the patched synthesis runs before any routing. Nets that touch a new cell lose their
  wires, and the incremental global route and the detailed route connect them again. So do the untouched
  nets whose pins the detailed router would find without an access point on a routed block (DRT-1231);
  a check of the router's windows lists them before routing (about 2,800 on this block). This routes far
  more than the touched nets, and we list it as an open item against the aim of routing only those.

From the routed ECO on, the block goes through the base flow's own later stages: the electrical repair,
the fill and extraction, and the flavour swaps, which change cells only to their twins of the same
layout. The ECO has its own sign-off configuration, with a frozen table whose start is the final
database of revision 1.1.

Floorplan
---------

The outline is a rectangle 1.5 times as tall as it is wide. Its width is a whole number ``n`` of
10.8 um M9 strap pitches, so the straps of abutted copies stay on the modem's grid. The core stops two
rows (0.54 um) short of the north and south edges. We take the smallest ``n`` that keeps utilization
(standard-cell area plus macro area over core area) at or below 54%::

   (A_cells + A_macros) / (10.8 n x (16.2 n - 1.08)) <= 0.54

``A_cells`` is the synthesized cell area with every flop replaced by its scan flop, and ``A_macros`` is
4 x 16.72 x 42.0 + 2 x 8.93 x 42.0 = 3,559 um2. For the two-lane netlist we estimate ``A_cells`` at
about 13,300 um2 from the two-lane trial synthesis (12,309 um2 before the scan flops, run 01). That
figure and the utilizations below are to be confirmed by the two-lane synthesis run.

.. list-table::
   :header-rows: 1
   :widths: 15 30 25 30

   * - Pitches
     - Outline
     - Die area
     - Utilization (estimate)
   * - 13
     - 140.4 um by 210.6 um
     - 29,568 um2
     - about 57%
   * - 14
     - 151.2 um by 226.8 um
     - 34,292 um2
     - about 49%

The outline is therefore 14 pitches, 151.2 um by 226.8 um. ``flow/floorplan.tcl`` derives it from the
netlist with no override, and it is fixed at RTL freeze as the goal ``die_area_um2`` in the
specification's limits, so a netlist that gives another pitch count misses that goal. The four-lane
netlist (15,685 um2 of cells with scan flops, run 04) needed 15 pitches, 162.0 um by 243.0 um, and
runs 04 to 09 used that outline.

- A 12 um by 12 um keep-out covers the north-east corner for the modem cluster's process and thermal
  monitor. East pins stay below it and west pins mirror them.
- The channel buffers stack on the west edge in the north half, mirrored so that their pins face east
  into the QR, which sits between them and the R buffers near the middle of the north half.
- The R broadcast register sits at the centre of the lanes, which fill the middle and the south-east.
- The score buffers stack on the east edge below the keep-out, pins facing west, with the wideband unit
  at their pin field.
- Chain pins sit on both side edges between the south logic and the macros. The feedthrough and merge
  registers sit at mid-width, so each half of a crossing has about 76 um of wire.
- The APB block, the synchronizers and the clock entry sit at the south centre, next to their pins.
- Each macro sits on a row whose placement puts its pins' centres on the M4 tracks (every 2.16 um in
  y). Detailed routing found no way out of pins a quarter of a track off (run 08), so each stack steps
  down from its top row until its pins are on the tracks.

Signals route on M2 to M7. The grid has M1 and M2 rails, M5 and M6 straps that also reach the macros'
M4 pins, and M8 and M9 straps at the 10.8 um pitch. The horizontal M8 straps run to the west and east
edges, so abutted copies join at the seam, and the vertical M9 straps meet the modem's grid to the north
and south. Static IR drop stays within 2% per rail with 3 mW for each 256x64 macro and 2 mW for each
256x34 macro.

Release 2.0: four-lane macro
----------------------------

The two-lane macro takes 3,454 cycles a report. The rate in the requirements, one subband every 96 cycles
and about 1,800 cycles a report, needs four lanes. The QR already writes each subband's R within 96 cycles
and then waits for its credit (see QR latency), so four lanes balance it. With more lanes the QR would set
the rate, and five lanes would gain nothing over four, since the lanes share 16 chains. Release 2.0
therefore adds a second macro, ``riverside_csi_lanes4``, with the function of revision 1.2 (rank
restriction included) and ``LANES = 4``. Its limits are the two-lane macro's except for the report goal, at
most 1,800 cycles, and its own outline. The two-lane macro stays as released.

Source
~~~~~~

The four-lane macro is built from a copy of the design. ``make lanes4-source`` applies the revision 1.2
patches and the lane patch (``lanes4/10-rtl.patch``) to a copy under the build folder. The lane patch sets
the default of ``LANES`` in the top module to 4 and ``ID`` to 0x4353_4912. Bits 7:4 of ``ID`` hold
``LANES / 2 - 1``, so the two-lane revisions keep 0x4353_4901 and 0x4353_4902. The top module is still
``riverside_csi`` and nothing else in the RTL changes, so with the same inputs every report equals the
two-lane macro's bit for bit. The bench gets no patch for the lane count. It takes the count as a plusarg
(``+lanes=4``), the generator of the expected data takes it as an option (``--lanes 4``), and the copy's
vectors are generated at four lanes.

Synthesis of the copy with the frozen script gave 136,186 cells, the six SRAMs among them, 16,905.8 um2 of
standard cells and 15,932 flops (run 50, ``04f2423``). By unit, before flattening:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Unit
     - Cells
     - Area (um2)
   * - ``csi_qr`` with its submodules
     - 43,778
     - 5,315.7
   * - ``csi_r_bcast`` with its base, schedule and log2 table
     - 28,856
     - 3,781.8
   * - four ``csi_lane`` with ``csi_lane_columns``, ``csi_pivot_log2`` and log2 tables
     - 47,703
     - 5,813.7
   * - ``csi_wideband``, ``csi_argmax``, ``csi_report``
     - 10,196
     - 1,250.8
   * - ``csi_ingress``, ``csi_report_merge``, ``csi_regs``, synchronizers
     - 4,153
     - 573.9
   * - SRAM wrappers with the six SRAMs, clock gates, top level
     - 1,489
     -
   * - Whole macro
     - 136,175 (136,186 flattened)
     - 16,905.8 of standard cells

A lane with its column and score units is about 11,900 cells, 35% of the macro for all four. The QR and
the R broadcast do not depend on the lane count.

Budgets
~~~~~~~

Each budget below is scaled from the synthesis above and from the two-lane macro's measured figures of
release 1.1 (run 20). Run 50 measured the four-lane macro of revision 1.4 (``04f2423``) against them up to
global routing, and its figures stand in its run record.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Item
     - Plan
     - Basis
   * - Synthesized cells
     - 136,186, against the specification's ceiling of 150,000
     - the trial above, against the limit of 100,000 cells (twice the estimate), which lets synthesis
       reach 150,000 before the size check fails (review R13)
   * - Routed cells (taps, filler and decap aside)
     - about 144,800
     - release 1.1 grew from 95,462 synthesized to 101,481 routed cells (6.3%), so 136,186 x 1.063
   * - Hold buffers
     - about 4,100
     - release 1.1's 3,609 scaled by the flops, 3,609 x 15,932 / 14,121
   * - Subband
     - 96 cycles
     - ``48 ceil(8 / 4)``, two beams a lane
   * - Report, sustained
     - 1,728 cycles of scoring plus any hold of the formatter interlock at the report boundary, within
       the specification's goal of 1,800. In a backlog, start words leave 1,728 to 1,800 cycles apart.
     - 18 x 96 for the lanes and for the QR, which also takes 96 cycles a subband. The bench's workload
       run gave 1,735 cycles (sign-off bench at ``95dbdbc``).
   * - Outline
     - 15 pitches, 162.0 um by 243.0 um (39,366 um2), the specification's goal; revision 1.4 needs 16
       pitches, 172.8 um by 259.2 um
     - the floorplan rule, see Outline and placement below
   * - Utilization
     - 48.7% synthesized with scan flops at 16 pitches (55.4% at 15), about 51% routed, at most 54%
     - release 1.1 went from 49.4% to 52.2% (``make check-cells``), 7% more cell area, which gives
       51.4% here
   * - Clock insertion at SS
     - at most 350 ps as estimated at the tree stage, about 333 to 348 ps expected
     - see Clock insertion below
   * - Power at the workload
     - about 86 mW, an estimate on typical-only SRAM models
     - run 09, four lanes on this outline with the flow of that day, gave 85.8 mW against release 1.1's
       70.1 mW
   * - Static IR drop
     - at most 2% per rail
     - run 09 gave 1.22% at 85.8 mW on this grid, release 1.1 1.20%

Outline and placement
~~~~~~~~~~~~~~~~~~~~~

The floorplan script derives the outline by the rule of the two-lane macro (see Floorplan), and the
four-lane settings set nothing that it derives. The netlist of revision 1.3 (run 28), with 14,398.9 um2 of
cells, 1,244.0 um2 more for the scan flops and 3,559.1 um2 of macros, gave 15 pitches:

.. list-table::
   :header-rows: 1
   :widths: 15 30 25 30

   * - Pitches
     - Outline
     - Core
     - Utilization with scan flops
   * - 14
     - 151.2 um by 226.8 um
     - 34,128.9 um2
     - 56.3%, over 54%
   * - 15
     - 162.0 um by 243.0 um
     - 39,191.0 um2
     - 49.0% (45.8% without the scan flops)

The outline is in the specification's limits as the goal ``die_area_um2`` (39,366 um2) from the start,
since the RTL is frozen. The lanes of revision 1.4 no longer fit it. With 16,982.0 um2 of cells and 1,161.4
um2 for the scan flops (run 50, ``04f2423``) the rule gives 16 pitches, 172.8 um by 259.2 um at 48.7%, and at
15 pitches the netlist would stand at 55.4%. Run 50 therefore lays out 16 pitches, the goal is missed, and the figures
and places below are those of the 15-pitch outline of revision 1.3. The data flow and the macro places are those of the two-lane macro, scaled to the
outline by the same script:

- The channel buffers (MY) stack on the west edge at x 0, y 198.72 and 155.52 um, pins facing east into the
  QR.
- The R buffers (R0) stack at x 76.518 um on the same rows, in the middle of the north half.
- The score buffers (R0) stack on the east edge at x 145.206 um, y 185.76 and 142.56 um, below the
  keep-out, with the wideband unit at their pins.
- The four lanes fill the middle and the south around the R broadcast register, which must reach all four.
- The APB block, the synchronizers and the clock entry sit at the south centre.

Two groups of wires are longer than in the two-lane macro: the R broadcast's fan-out (567 bits of subband
base and 64 bits of offsets to each lane) and the lanes' score buses (96 bits from each lane) into the
wideband unit at the east edge. Each lane's cells should stay together. Placement regions are added only
where the placement picture shows a lane scattered.

The chain pins sit on M4 from y 103.116 to 136.240 um on both side edges, each west pin facing its east
partner. The floorplan script places them below the lowest macro, and so below the keep-out. Their
offsets follow from the outline and differ from the two-lane macro's. Four-lane copies therefore abut
with each other, and a chip holds copies of one variant only. The feedthrough and merge registers at
mid-width leave about 81 um of wire to each edge, against 76 um in the two-lane macro. Run 09 met the seam
on this outline with at least 233.2 ps of setup at SS.

Clock insertion
~~~~~~~~~~~~~~~

The tree is the two-lane macro's (see Clock tree): SLVT tree buffers and gate copies, gates split by
region at 320 registers, SRAM clock buffers on the register tree and a buffer ahead of each early gate
copy. It serves 15,932 registers and six SRAM clock pins through 13 clock gates (13,430 registers and 11
gates with two lanes, run 49) on a die 14% wider and taller.

Insertion delay at SS is the first risk. On this outline the LVT trees of runs 08 and 09 were estimated at
393.3 and 378.3 ps at the latest sink. The SLVT tree took 45 ps off the two-lane estimate (370.6 to 325.6
ps, run 12), which puts the four-lane estimate at about 333 to 348 ps. The extracted figure has come out
about 21 ps below the estimate at the tree stage (357.2 against 378.3 ps in run 09, 302.7 against 325.6
ps in run 12), and we keep that difference as margin. The estimate at the tree stage must therefore meet
350 ps itself. It is measured with ``make check-clock`` on the tree stage's database, over every sink with
the SRAM clock pins, before any routing. The skew limit stays 80 ps (51.6 ps in release 1.1). Run 28 gave
339.8 ps at the write-data registers of channel buffer 1 and 59.3 ps of skew, which meets 350 ps with 10 ps
of the 21 ps margin left.

Timing and power
~~~~~~~~~~~~~~~~

The QR loop is the two-lane macro's. Run 09, four lanes on this outline with the flow of that day, routed at
-83.6 ps and closed at +12.5 ps after 333 SLVT swaps, so the present flow should close the four-lane
macro. Run 09 needed 10,864 hold buffers after the tree. The chain order by clock leaf and the hold margin
that took release 1.1 to 3,609 apply here too, hence the budget above.

Two more lanes and the faster subband raise the switching power on the workload. The grid is the
two-lane macro's, at the chip's pitch, and the budget above keeps the static drop within its limit.

Build and sign-off
~~~~~~~~~~~~~~~~~~

The layout runs the project's own flow from the project root on the copy's RTL, in a build folder of its
own, with ``lanes4/settings.tcl`` read on top of the flow's settings. Global route runs on one thread
(``make lanes4-global-route``). In release 1.1 one thread was the setting under which that stage's
database repeated byte for byte, at about 35 minutes more a build, so every stage output of a four-lane
build repeats. The two-lane flow keeps its global route as released.

Each macro is signed off by its own ``make signoff`` from a clean checkout: the two-lane macro (the v1.1
base and its revision 1.2 ECO) by default, and the four-lane macro with ``VARIANT=lanes4`` (review D4).
Run 27 took 6 h 51 min for the two-lane macro, and the four-lane flow takes at least the base's 2 h 16 min,
so both together would exceed nine hours. The four-lane detailed route peaked at 39.0 GB in run 09 and the
ECO's at 36.6 GB in run 26, so the two cannot run beside each other in 48 GB. The four-lane configuration
runs the three modes and every check of the project's own, the abutment timing and DRC of two four-lane
copies among them. Its views (GDS, LEF, netlist, Liberty of each mode, SPEF and SDC) go out under file
names that carry the variant.

A change to a file that the two-lane build reads is allowed only where a rebuild of that macro gives the
stage outputs of run 27: every file byte for byte except the global route database, which is compared
object by object as in release 1.1 (review D5).

Run 28 took the copy through the bench at four lanes, placement, the clock tree and global routing.
Detailed routing, extraction, sign-off timing, the layout checks and ``make signoff VARIANT=lanes4`` have
not run.
