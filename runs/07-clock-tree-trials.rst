Clock tree trials
=================

Trials of the clock-tree stage (``flow/cts.tcl``) on the placed database of run 06 with port buffers
(commit ``d83eec6`` RTL; the flow as it stood before the ingress change of run 08). Four threads each. The
figures are the latest and earliest clock arrivals at SS from ``report_clock_latency`` after the stage,
with estimated wires and the constraints' 5% derate, over register clock pins and SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Earliest (ps)
     - Latest (ps)
     - Spread (ps)
     - Setup WNS at SS (ps)
   * - a
     - stock builder, BUFx8/12f/16f, clusters of 20 in 40 um, gates where placed
     - 333
     - 445
     - 112
     - -234
   * - b
     - BUFx4/8/12f, clusters of 30 in 60 um
     - 319
     - 450
     - 131
     - -219
   * - c
     - as a, root buffer at the pin after the tree
     - 317
     - 427
     - 110
     - -230
   * - d
     - as c, each gate split into copies of at most 320 registers by region
     - 275
     - 390
     - 115
     - -213
   * - e
     - as d, at most 160 registers a copy
     - 272
     - 429
     - 157
     - -253
   * - f
     - as d, at most 100 a copy, clusters of 16 in 30 um
     - 272
     - 394
     - 122
     - -454
   * - g
     - as e, BUFx12f/16f/24 and a BUFx24 root
     - 305
     - 441
     - 136
     - -264

Later trials on the same database, and on run 08's placement (trial k):

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Earliest (ps)
     - Latest (ps)
     - Spread (ps)
     - Setup WNS at SS (ps)
   * - h
     - as d, without level balancing
     - 275
     - 390
     - 115
     - -213
   * - i
     - as d, at most 640 registers a copy
     - 260
     - 390
     - 130
     - -210
   * - j
     - as d, each SRAM clock pin on a buffer of its own beside the pin (the flow's)
     - 275
     - 387
     - 112
     - -203
   * - k
     - as j on run 08's placement, every clock gate swapped to ICGx4 (LVT)
     - 263
     - 377
     - 114
     - -59

Findings:

- The first trial, with the SRAM clock pins re-attached to the clock port after the tree, put them at
  1,422 ps. Each SRAM pin now joins the ungated leaf net nearest to it (4 to 18 um away).
- The port's driver (BUFx4, from the specification) took 48 to 70 ps into the whole tree's load; a root
  buffer beside the pin, inserted after the tree, cut that to 5 ps. The tree builder builds nothing behind
  a buffer placed on the port before it runs.
- A gate left where the placer put it (the QR's at the north of its 4,005 registers) starts a subtree of five
  levels. Splitting each gate by region (trial d) took the earliest arrival from 317 to 275 ps; smaller parts
  (e, f) gave the top tree more sinks and no gain.
- The latest arrivals are SRAM clock pins and registers whose leaf net is far from its buffer. No trial
  meets the specification's 350 ps insertion and 80 ps skew. Trial j's settings are the flow's in run 08.
- On the late path, the wire from the root buffer at the pin to the tree's first buffer takes 60 to 70 ps,
  the builder's delay buffers up to 86 ps on the ungated branch, and each level 25 to 40 ps. A stronger
  LVT gate (trial k) saves about 15 ps on every gated path and 27 ps of setup at the gates' enables; it
  is not yet in the flow.
- The worst setup paths after the tree are clock-gate enables, which the tree clocks about 150 ps before
  their registers. The worst of all (-213 ps) ran from the input ``est_out_ready`` to the ingress write gate's
  enable; run 08 takes the port out of that enable.
