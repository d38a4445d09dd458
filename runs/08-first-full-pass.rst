First full pass
===============

The committed RTL of ``a10c6ce`` (the ingress write gate no longer takes ``est_out_ready``) through every stage
of the flow, in ``build/flow2``, with the flow files of ``d49cb86`` and the routing changes of ``2dadb7d``.
Eight to fourteen threads.

Placement
---------

.. code-block:: text

   synthesized 110766 cells (6 of them SRAMs), 14258.4 um2 of standard cells, macro area 3559.1 um2
   fewest pitches for 54%: 15 (162.00 x 243.00 um, utilization 45.5%, 48.6% with scan flops)
   scan chain 0 .. 6: core_clk 2358 flops each; scan chain 7: apb_clk 217 flops
   [INFO RSZ-0027] Inserted 173 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 158 BUFx2_ASAP7_75t_L output buffers.
   cells 116458 and 6 macros
   cell area 15823.6 um2, macro area 3559.1 um2, utilization 49.5%
   setup WNS 0.6 ps, TNS 0.0 ps at SS in func
   shift mode at SS: setup WNS 3825.7 ps, TNS 0.0 ps, hold WNS 9.7 ps (placement, ideal clocks)

Every switching port now has a buffer beside its pin, and the scan enable, which had 16,724 loads on one net
in the first attempt, is repaired as a tree (repair sees ``scan_en`` and ``test_mode`` switch). A first attempt
that left them free for timing repair as well stopped at -2,179 ps on paths that no mode has; timing repair
now holds them by case analysis.

Clock tree and repair at SS and FF
----------------------------------

.. code-block:: text

   clock gate u_qr.u_clock_gate.u_cell: 4005 registers in 16 parts
   clock gate u_wideband.u_gate.u_cell: 1566 registers in 8 parts
   clock gate g_lane[0..3].u_lane.u_clock_gate.u_cell: 1225 registers in 4 parts each
   after the tree at SS: setup WNS -85.9 ps, TNS -11842.7 ps; hold WNS -47.2 ps
   network latency 277.3 (earliest register) to 393.3 ps (u_score1.u_macro/clk), late, SS, estimated wires
   [INFO RSZ-0032] Inserted 11411 hold buffers.
   after repair, SS and FF: setup WNS -68.1 ps, TNS -2595.8 ps; hold WNS 11.8 ps, TNS 0.0 ps
   SS: setup WNS -68.1 ps, hold WNS 21.8 ps
   FF: setup WNS 155.4 ps, hold WNS 11.8 ps

The worst setup paths after the tree are all from the input ``rpt_in_valid`` into ``u_report_merge.out_data``:
470 ps outside, three hold buffers on the input (about 100 ps) and seven levels of logic. Hold repair took
11,411 buffers, against about 2,400 in the estimate of design review R12.

Global route
------------

.. code-block:: text

   Total          5321087       1138724           21.40%             0 /  0 /  0
   global route, SS and FF: setup WNS -87.2 ps, TNS -5982.4 ps; hold WNS 2.8 ps, TNS 0.0 ps
   global route after repair, SS and FF: setup WNS -65.6 ps, TNS -2900.5 ps; hold WNS 8.6 ps, TNS 0.0 ps
   SS: setup WNS -65.6 ps, hold WNS 29.4 ps
   FF: setup WNS 168.0 ps, hold WNS 8.6 ps

No overflow; M2 and M3 carry 37% and 42% of their tracks. All setup misses at global route start at
``rpt_in_valid``; every register-to-register path meets timing.

Detailed route
--------------

Three attempts stopped in the first iteration with ``DRT-0255`` (maze route finds no path), each time at about
twelve pins of the two channel buffers, which are mirrored (MY) so that their pins face east:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_chbuf0.macro_read_data\[15\] in worker of routeBox ( 15960 159600 ) ( 19950 163590 ).
   Failed to find a path between pin  and source aps:
   ( 369 401 3 ) (Idx) / ( 16740 199896 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net clock_sram_u_chbuf0.u_macro in worker of routeBox ( 15960 199500 ) ( 19950 203490 ).

- Attempt 1: a VDD M5 strap of the core grid ran over the pin column (x 16.632 to 16.752 um, pins at
  16.696 to 16.720 um). The grid now cuts such straps back over the macro and its halo.
- Attempt 2, with the strap cut: the global routes of the failing nets climbed on M3 in the gcell column
  that straddles the pin edge, inside the macro's M3 obstruction. Global routing now keeps M2 and M3 out of a
  strip along every macro pin edge.
- Attempt 3, with both: the routes climb on M5 instead, and the same pins fail.
- Attempt 4, with the channel buffers turned R180 instead of MY (the grid's vias to their supply pins moved
  with them): the same failure at other pins of the same edge.
- A cut-down copy of the clock-tree database (the two channel buffers and the 700 cells within 30 um of
  them, ``build/drtest``) reproduced the stop at 12 nets in about a minute. The copy with the buffers shifted
  0.54 um east failed at 11. The copy with the buffers moved down to 155.52 and 198.72 um, where their pins'
  centres lie on the M4 tracks (the pins at 158.22 um sat a quarter of a track off), routed with no
  violation after three iterations.

The floorplan now places every macro so that its pins lie on the M4 tracks (commit ``66f1ad6``). This run's
database was brought to the same macro positions by a scripted edit of the clock-tree database: the six
macros moved down by 1.08 to 2.70 um, the grid's vias to their supply pins were made again at the new pin
positions, two taps under the new places were removed, the M5 straps over the pins were cut back and the
cells were legalized (56.6 um of total displacement, at most 2.3 um). Global and detailed routing then ran
again from that database.

Attempt 5, on the track-aligned database:

.. code-block:: text

   global route after repair, SS and FF: setup WNS -65.2 ps, TNS -2871.5 ps; hold WNS 15.0 ps, TNS 0.0 ps
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 24717 violations.
   [INFO DRT-0199]   Number of violations = 34388.
   [INFO DRT-0195] Start 1st optimization iteration.

It passed the point where the earlier attempts stopped, with no ``DRT-0255``, and finished the first
iteration in 29 minutes with 34,388 violations, at 37 GB of memory with 12 threads. The stop ended it in the
second iteration, so whether it converges is not known. Not run: the final stage, GDS, extraction, the whole
sign-off run, and the project's checks on a routed block.
