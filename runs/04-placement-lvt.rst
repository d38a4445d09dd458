Placement with LVT mapping and re-cut stages
============================================

RTL of commit ``7fed68b`` (every unit re-cut to at most 600 ps of unplaced LVT logic a stage, QR
aside), flow of commit ``d489275``: Kogge-Stone adders, all logic mapped to LVT with RVT and SLVT left
to repair, outline sized with the scan flops' area. Eight threads. Database and logs in
``build/flow`` of that run (not committed).

.. code-block:: text

   synthesized 111520 cells
   fewest pitches for 54%: 15 (162.00 x 243.00 um, utilization 45.6%, 48.7% with scan flops)
   scan chain 0 .. 6: core_clk 2358 flops each; scan chain 7: apb_clk 217 flops
   [INFO RSZ-0094] Found 976 endpoints with setup violations.
       0* | ... | -330.908 | ... | 976 | u_qr.step\[3\]$_SDFFE_PP0P_/D
    final | ... |    0.018 | ... |   0 | u_qr.multiplier\[2\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 741 instances: 213 up, 0 up match, 0 down, 528 VT
   check_setup: every endpoint constrained
   cells 116576 and 6 macros
   cell area 15742.4 um2, macro area 3559.1 um2, utilization 49.2%
   setup WNS 0.3 ps, TNS 0.0 ps at SS in func

Setup at SS in func, with scan flops, clock gates, 5% derates and 30 ps of uncertainty, is met after
placement with ideal clocks: the trial bar of -47 ps is passed. Before ``repair_timing`` the worst path
was -331 ps in the QR (976 endpoints), and repair closed it with 741 resized cells, 528 of them a change
of threshold voltage. Only 353 cells (0.3%) are SLVT, far below the 32% limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03 (stock adders, LVT and RVT)
     - This run
   * - Synthesized cells
     - 108,274
     - 111,520
   * - Outline
     - 151.2 x 226.8 um
     - 162.0 x 243.0 um
   * - Placed cells
     - 113,918
     - 116,576
   * - Utilization after placement
     - 54.8%
     - 49.2%
   * - WNS before ``repair_timing``
     - -784 ps
     - -331 ps
   * - WNS after placement
     - -625.5 ps
     - +0.3 ps
   * - TNS after placement
     - -653.7 ns
     - 0

The closest paths run from the chain input ``est_out_ready`` (470 ps outside) through the feedthrough's
stall decision into the ingress registers (+0.4 ps), and through the QR's multiplier operands.

Not run: clock tree, hold repair, routing, and any sign-off check beyond ``--early``. Setup slack with a
built tree and extracted parasitics will be lower; the QR keeps its 834 ps unplaced stages (design review
C2), which repair has covered here with stronger and faster cells.
