Placement of the committed RTL
==============================

The same flow as run 04 on commit ``d83eec6``, whose RTL differs from run 04's only in the SRAM wrappers
(read words held by a clock gate instead of an enable). Eight threads; the picture in ``runs/place.png``
is this run.

.. code-block:: text

   synthesized 110794 cells
   fewest pitches for 54%: 15 (162.00 x 243.00 um, utilization 45.5%, 48.6% with scan flops)
   scan chain 0 .. 6: core_clk 2358 flops each; scan chain 7: apb_clk 217 flops
   [INFO RSZ-0094] Found 915 endpoints with setup violations.
       0* | ... | -291.310 | ... | 915 | u_qr.busy$_SDFFE_PP0P_/D
    final | ... |    0.039 | ... |   0 | u_qr.u_multiplier.partial\[310\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 686 instances: 192 up, 0 up match, 0 down, 494 VT
   cells 115811 and 6 macros
   cell area 15670.1 um2, macro area 3559.1 um2, utilization 49.1%
   setup WNS 0.8 ps, TNS 0.0 ps at SS in func
   shift mode at SS: setup WNS 3791.4 ps, TNS 0.0 ps, hold WNS -8.7 ps (placement, ideal clocks)

Setup at SS in func is met after placement with ideal clocks, as in run 04. 341 cells (0.3%) are SLVT.
Hold in shift mode misses by 8.7 ps before any hold repair, which comes with the clock tree. Not run:
clock tree, hold repair, routing, sign-off beyond ``--early``.
