Trial synthesis and the lane count
==================================

Synthesis of the whole RTL at commit ``1ac5aff`` with ``flow/synth.tcl`` (Yosys, SS Liberty, LVT and RVT,
flops mapped to DFFHQN, hierarchy kept for the count and then flattened). The second column maps adders
through Kogge-Stone carry trees, which the flow now uses (see the placement record). Figures are from
``build/flow/synth_stat.txt``, cells without the six macros; units are counted before flattening.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, stock adders, 4 lanes
     - Cells, Kogge-Stone, 4 lanes
   * - ``csi_qr`` and its submodules
     - 40,274
     - 43,931
   * - ``csi_r_bcast`` with its engine and log2 table
     - 26,128
     - 27,431
   * - four ``csi_lane`` with ``csi_pivot_log2`` and log2 tables
     - 25,144
     - 26,632
   * - ``csi_wideband``, ``csi_argmax``, ``csi_report``
     - 10,350
     - 10,465
   * - ``csi_ingress``, ``csi_report_merge``, ``csi_regs``, synchronizers
     - 4,224
     - 4,221
   * - SRAM wrappers (flops at the macro pins)
     - 2,154
     - 2,154
   * - Whole macro, after flattening
     - 108,274
     - 114,675

With two lanes the Kogge-Stone count is 98,773, so a lane is about 7,950 cells. Standard-cell area is
13,802 um2 with stock adders and 14,363 um2 with Kogge-Stone, beside 3,559 um2 of macros.

Decision
--------

We keep ``LANES = 4``. The lane rule assumed that the lanes set most of the area, and a first lane
design (30,000 cells a lane, before the scoring was rewritten, see the next record) bore that out.
With the present lanes they are a quarter of the macro. The rule "nearest to 50,000 cells" would pick
two lanes (98,773 cells), which is still twice the estimate and doubles the report time to 3,456 cycles,
against the specification's goal of 1,800. Four lanes give 1,736 cycles in the bench's workload run.

The macro is more than twice the estimated 50,000 cells. The QR (44,000) and the subband Gram base of the
R broadcast (27,000) are the cause: both need about 260 real products of 17 to 21 bits a subband, and
multipliers split for the 941 ps period cost about five cells per bit product in this library. This is
open. The outline that 54% utilization gives for this netlist is 14 pitches, 151.2 um by 226.8 um
(50.6%), in place of the plan's 118.8 um by 178.2 um.

Not run: a lane count of 3 or 6 (their counts follow from the per-lane figure).
