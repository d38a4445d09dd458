Scoring area: per-chain Gram matrices against a subband Gram base
=================================================================

The first lane formed, for every chain, the columns of ``A = R W`` and their ten inner products, and then
the six pivots by elimination with reciprocals. It was bit-exact with the model of that time and came to
about 30,000 cells a lane at SS (28,192 and 30,059 for two lane indexes, unplaced slack -6 and -13 ps),
so four lanes alone would have been 116,000 cells.

Cause: about 100 products of 16 x 16 bits a chain for the Gram matrix and about 50 of 17 x 17 bits for
the pivots, on 16 partial multipliers of 16 x 8 bits at about 590 cells each.

Fix: the Gram matrix of a chain is ``W^H M W`` with ``M = R^H R``, so its entries are signed sums of
``M``'s entries turned by eighth-turns. ``M``, ``adj(M)`` and the rank 4 score (``256 |det R|^2``) are
formed once a subband in the R broadcast, the rank 3 determinant is the complementary minor
``16 c4^H adj(M) c4``, and the lane works in the log domain with six products a chain. The model was
changed first (``make model-accuracy``: worst error 0.018 in log2 against floating point over 28,800
scores), then the lane and the broadcast.

.. list-table::
   :header-rows: 1

   * - Version
     - Lane cells
     - Broadcast cells
     - Four lanes and broadcast
   * - Per-chain Gram matrices
     - about 30,000
     - about 3,900
     - about 124,000
   * - Subband Gram base (committed)
     - 6,053 (+47 ps unplaced)
     - 26,668 (-392 ps unplaced)
     - about 51,000
   * - Base with ``adj(R)`` broadcast, rank 3 as ``|adj(R)^H c4|^2`` in the lanes (trial)
     - 9,306
     - 14,575
     - about 51,800

The third version moved work from the broadcast into the lanes and gained nothing in all, so it was not
taken. It was built and passed both unit tests against its own model, outside the repository.

Open: the broadcast's engine is four times its budget. Its flops (about 2,900, each with an enable) and
its four 21 x 21 multipliers dominate.
