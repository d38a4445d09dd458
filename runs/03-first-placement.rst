First placement of the whole macro
==================================

The netlist of commit ``1ac5aff`` (four lanes, 108,274 cells with stock adders) was placed with the flow
as it then stood: outline of 14 pitches (151.2 um by 226.8 um), global placement, scan stitching,
``repair_design``, ``repair_timing`` at SS and detailed placement.

.. code-block:: text

   cells 113918 and 6 macros
   cell area 15144.8 um2, macro area 3559.1 um2, utilization 54.8%
   setup WNS -625.5 ps, TNS -653700.3 ps at SS in func

Diagnosis
---------

The worst paths were 25 to 30 cells deep, mostly RVT, with 30 to 40-bit ripple carry chains (chains of
MAJ cells) after a table lookup or a multiplier. Two causes lie in synthesis and one in the RTL:

- Yosys maps ``$alu`` to ripple carry, and ABC keeps the chains wherever its own unplaced model sees
  slack, which placement then takes away. Kogge-Stone carry trees (``+/choices/kogge-stone.v``) cut the
  worst path after ``repair_design`` from -784 to -591 ps for 6% more cells (114,675).
- ABC picked RVT for most cells when it was given both flavours. Mapping to LVT alone took the worst
  path after ``repair_design`` from -591 to -396 ps and the failing endpoints from 3,110 to 1,474.
- The stages themselves were cut for an unplaced estimate. Worst endpoints by unit after
  ``repair_design``, LVT mapping, global placement:

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst slack, ps
   * - ``csi_r_bcast`` engine
     - 239
     - -396
   * - lanes, ``csi_pivot_log2``
     - 324
     - -250
   * - ``csi_qr`` (control, operand registers)
     - 174
     - -249
   * - ``csi_r_bcast``
     - 142
     - -207
   * - ``csi_qr_update``
     - 67
     - -205
   * - ``csi_qr_multiplier``
     - 127
     - -167
   * - ``csi_ingress``
     - 281
     - -142
   * - ``est_out_valid`` port
     - 1
     - -123
   * - ``csi_qr_norm``
     - 35
     - -137

Fix
---

The flow now maps adders to Kogge-Stone trees and all logic to LVT, and leaves RVT and SLVT to repair.
Each unit was re-cut so that no stage has more than 600 ps of unplaced LVT arrival, which leaves about
300 ps for wire, fanout buffering and the derates. The chain output ports now come straight from flops.
The result of that netlist is in the next record.
