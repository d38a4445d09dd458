Riverside-CSI integration notes
===============================

Riverside-CSI finds the rank, the wideband PMI and the subband PMIs of one downlink carrier. It is a hard
macro of 151.2 um by 226.8 um in ASAP7, and its ``core_clk`` runs at 941 ps (1.0625 GHz) at SS. The modem
abuts four copies west to east, one per carrier. Channel estimates enter the westmost copy at its west edge
and pass east through every copy. Reports pass west through every copy, merged with each copy's own
reports, and leave the westmost copy at its west edge.

The ports, report words and registers are specified in the interface note, and the function, floorplan and
clocking in the plan. We give here what the chip team needs to place, time, power and test the four copies.
The notes cover revision 1.3 of the two-lane macro. Every layout figure (timing, clock, power, abutment,
views, scan chain lengths) is revision 1.3's, from run 32 (``runs/17-revision-1-3.rst``), except the few that
name another build. Run 32 is one build of ``ce7617e`` from a clean clone at twelve threads. On it the macro
gives SIGNOFF PASS with ``--record`` under the sign-off configuration of ``8f9689e``, which differs from that
of ``ce7617e`` only in listing, as retimed registers, the sign copies that synthesis merges in each lane's
Gram unit, and SIGNOFF PASS under the release bars against the committed record. Every check of our own passes
on run 32 and fails on its bad inputs. Pin and strap positions were read from run 32's LEF view.

Placement and abutment
----------------------

The outline is 151.2 um wide and 226.8 um tall, 14 by 21 pitches of the 10.8 um strap grid. Its origin
is the south-west corner, which is also the origin of the LEF abstract. We place every copy in orientation
N (R0). A copy mirrored about the vertical axis would put its estimate input on the east edge, and one
mirrored about the horizontal axis would move its keep-out and its south pins, so no copy is flipped.

- Copy ``n`` (0 for the westmost, 3 for the eastmost) goes at ``(x0 + 151.2 n, y0)``.
- West and east pins sit at the same offsets and on the same layer, so the east pins of one copy meet the
  west pins of its eastern neighbour with no routing.
- The M8 supply straps run to both side edges and continue across every seam. The width is 14 strap
  pitches, so the M9 straps of all four copies stay on one 10.8 um grid.
- ``x0`` and ``y0`` are chosen so that the M8 and M9 straps land on the chip grid's straps of the same net
  (see Power).

Keep-out
~~~~~~~~

The 12 um by 12 um keep-out at the north-east corner (x from 139.2 to 151.2 um, y from 214.8 to
226.8 um) is left for the modem cluster's process and thermal monitor. Every copy has its own keep-out.
It holds no cell and no metal of the macro on M1 to M7. The floorplan puts a placement blockage and
routing obstructions on M1 to M7 there, and the LEF leaves the cell layers, M1 to M7 and the vias
between them free in it.

The M8 and M9 straps that cross the keep-out are the chip's power grid at its pitch, and they stay. They
are two M8 straps (``VSS`` at y 218.84 um and ``VDD`` at y 224.24 um) and two M9 straps (``VSS`` at
x 142.7 um and ``VDD`` at x 148.1 um). The monitor may take its supply from them. The LEF says the same in
a comment above its obstructions, and its obstructions on M8 and M9 cover the keep-out like the rest of
the outline.

The LEF check of ``make views`` (see Views) fails if any obstruction or pin shape of the abstract lies
in the keep-out on the cell layers, on M1 to M7 or on the vias V0 to V6, and it lists the supply straps
that cross it. On run 32 it passed and found 2 ``VDD`` and 2 ``VSS`` straps there, one of
each net on M8 and on M9.

Chain pins
~~~~~~~~~~

The 116 chain pins of each side edge are on M4, each 0.24 um deep from the edge and 0.024 um tall. West
pins span x from 0 to 0.24 um and east pins from 150.96 to 151.2 um. ``flow/floorplan.tcl`` puts the top
pair on the M4 track 2 um plus two macro halos below the lowest macro (the score buffers, at
y 127.44 um) and steps down six tracks (0.288 um) a pair, the highest bit of each bus first. The y
offsets below are pin centres from the macro's origin.

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 32 12

   * - West pin
     - East pin
     - West direction
     - y offset (um)
     - Layer
   * - ``est_in_valid``
     - ``est_out_valid``
     - in
     - 121.116
     - M4
   * - ``est_in_ready``
     - ``est_out_ready``
     - out
     - 120.828
     - M4
   * - ``est_in_tag[7:0]``
     - ``est_out_tag[7:0]``
     - in
     - 120.540 (bit 7) to 118.524 (bit 0)
     - M4
   * - ``est_in_data[63:0]``
     - ``est_out_data[63:0]``
     - in
     - 118.236 (bit 63) to 100.092 (bit 0)
     - M4
   * - ``rpt_out_valid``
     - ``rpt_in_valid``
     - out
     - 99.804
     - M4
   * - ``rpt_out_ready``
     - ``rpt_in_ready``
     - in
     - 99.516
     - M4
   * - ``rpt_out_data[39:0]``
     - ``rpt_in_data[39:0]``
     - out
     - 99.228 (bit 39) to 87.996 (bit 0)
     - M4

The east pin of each pair has the other direction. Every chain pin lies far below the keep-out.

The south edge holds the other 104 pins, on M5 at y = 0, each 0.024 um wide and 0.24 um deep, every
0.432 um. The north edge has none.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Pins
     - x of pin centres (um)
     - Layer
   * - ``core_clk``
     - 75.180
     - M5
   * - ``core_rst_n``, ``chain_rst_n``, ``test_mode``, ``scan_en``, then ``scan_in[n]`` and
       ``scan_out[n]`` for chains 0 to 7, westward
     - 74.748 to 66.540
     - M5
   * - ``apb_clk``
     - 76.044
     - M5
   * - ``apb_rst_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``,
       ``apb_paddr[0]`` to ``apb_paddr[11]``, then ``apb_pwdata`` and ``apb_prdata`` bit by bit from bit 0,
       eastward
     - 76.476 to 111.468
     - M5

Ends of the array
~~~~~~~~~~~~~~~~~

The westmost copy's west pins are the array's connection to the modem. The eastmost copy's east pins have
no neighbour. Its inputs are tied so that the stream leaves east freely and no upstream report arrives, and
its outputs are left open.

.. list-table::
   :header-rows: 1
   :widths: 20 34 10 36

   * - Copy and edge
     - Pins
     - Direction
     - Connection
   * - westmost, west
     - ``est_in_valid``, ``est_in_data``, ``est_in_tag``
     - in
     - modem's estimate source
   * - westmost, west
     - ``est_in_ready``
     - out
     - modem's estimate source
   * - westmost, west
     - ``rpt_out_valid``, ``rpt_out_data``
     - out
     - modem's report sink
   * - westmost, west
     - ``rpt_out_ready``
     - in
     - modem's report sink
   * - eastmost, east
     - ``est_out_ready``
     - in
     - tied high
   * - eastmost, east
     - ``rpt_in_valid``, ``rpt_in_data[39:0]``
     - in
     - tied low
   * - eastmost, east
     - ``est_out_valid``, ``est_out_data``, ``est_out_tag``, ``rpt_in_ready``
     - out
     - open

``est_out_ready`` must be high. Tied low, it would stop the feedthrough of the eastmost copy, and
``est_in_ready`` would then fall in every copy west of it, for every carrier.

Abutment check
~~~~~~~~~~~~~~

``make abutment`` checks two copies of the routed block side by side. Its geometry part compares every
west chain pin with its east partner in layer, offset, width and depth. It also compares every M1 and M2
rail and every M6 and M8 strap that reaches one side edge, and every supply pin shape on those layers, with
the other edge, where it must meet one of the same net, offset and width. An end may stand alone only where
the other edge is closed to it. For a rail that is where no placement row reaches the other edge at the
rail's height (beside the SRAMs), and for a rail or strap where a blockage of its layer reaches the other
edge (the keep-out). Supply wiring on any other layer at a side edge fails the check. Vias are not read. Its
timing part is described under Clocks, and its DRC part below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Abutment geometry
     - Result
   * - Chain pins that meet their partner, of 116
     - 116
   * - M8 straps that continue across the seam
     - 21 VDD and 21 VSS at each side edge
   * - M1 and M2 rails that continue across the seam
     - 231 VDD and 232 VSS on each layer, and 48 that end at the west edge beside the neighbour's score buffers
   * - M6 straps that continue across the seam
     - 40 VDD and 40 VSS, and 4 that end at the west edge against the neighbour's keep-out

DRC of the abutted pair
~~~~~~~~~~~~~~~~~~~~~~~

``make abutment`` also writes the GDS of two copies placed as above (``build/abutment/final/drc/pair.gds``)
and runs the kit's KLayout deck on it. That is the deck that sign-off runs on the block, and we prepare it
as sign-off does. It runs flat on one core, without the deck's tile and thread settings, on windows of at
most 10 um. Each window holds every shape within 0.6 um of it whole, and the nearest tap cell for the
latch-up rule. A marker counts where it touches its window. The SRAMs have an abstract only, so their LEF
pins are drawn into the layout, and a marker on a pin's layer inside the pins of one macro is the
abstract's own and is not counted.

The deck does not run over the whole pair. On the build of ``8aa8374`` a window of 10 um inside the routed
block took about 34 s, so the whole pair (713 windows) would take about 100 minutes on four cores, and one
copy half that. Away from the seam the pair holds the shapes of one copy, which sign-off checks. We run
the deck on a strip 5 um wide on each side of the seam (23 windows), and with the same script on one copy
alone, on the strips 5 um wide along its west and east edges (46 windows). These are the same pieces of
layout, once apart and once abutted.

We chose 5 um because the longest reach of any rule in the deck is 1 um (M8.S.8 and M9.S.8, the spacing
next to a long edge). A marker that the seam causes therefore lies within 1 um of it. The latch-up rule
(ACTIVE.LUP.1) looks 30 um for a tap, but a neighbour can only bring taps closer. The rest of the strip
holds markers drawn over a whole shape that the seam joins, such as a rail that runs across it.

The check fails when the pair has a marker of a rule that one copy does not break, or a marker in the
strip that one copy does not have at the same place (the same rule and box, within 0.5 nm, after the
copy's offset). The deck reads no cell outline, and the kit's cells repeat at the site width, which is
also the gate pitch. Two copies that overlap by whole sites then merge their shapes without a marker, so
the check also fails when a cell or macro of one copy overlaps one of the other. It fails as not run when
the deck stops early, a window leaves no readable report, a report names a rule that it did not declare
or a marker without coordinates, or the windows declare different rules. The report is
``build/abutment/final/drc/report.txt``.

The counts below come from run 32. Sign-off counts every rule in the table among those that stock
blocks break too.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Rule
     - One copy, both edge strips
     - Pair, seam strip
   * - LIG.S.4-5
     - 299
     - 299
   * - M1.S.2
     - 330
     - 330
   * - M1.S.6
     - 17
     - 17
   * - M4.S.3
     - 3
     - 3
   * - M4.S.4
     - 1
     - 1
   * - M4.S.5
     - 50
     - 50
   * - M5.S.5
     - 2
     - 2
   * - V1.S.4
     - 64
     - 64
   * - V2.M3.AUX.2
     - 725
     - 725
   * - V4.M5.AUX.2
     - 2,116
     - 2,116
   * - V5.M6.AUX.2
     - 267
     - 267
   * - V7.M8.AUX.2
     - 1,644
     - 1,644
   * - Total
     - 5,518
     - 5,518

On run 32 the check passes. Every marker of the pair lies where one copy has the same marker,
so the seam adds none. The DRC part took 569 s with four jobs (1,196 s of deck time
for one copy and 941 s for the pair).

``make abutment-bad`` moves the east copy by one site (0.054 um) in each direction. One site apart, the
pair breaks M8.S.7, M8.S.8 and GATE.S.1 at the seam (103 markers that one copy does
not have). One site closer, the deck finds no marker that one copy does not have, since the overlapping
cells at the seam are tap cells whose shapes fall on each other's grid. That case fails on the overlapping
cell outlines alone. The two cases add about 21 minutes to ``make abutment-bad`` (621 s and 651 s).

Clocks and port budgets
-----------------------

``core_clk`` (941 ps) drives the engine and the chain stages. ``apb_clk`` (5 ns) drives the APB side of the
register block. It has no phase relation to ``core_clk``, and every crossing inside the macro ends in a
synchronizer or in a handshake register, so the chip may take ``apb_clk`` from any source.

Each port was timed with the budgets below, outside the macro. They count from the mean clock arrival at
the copy's own registers, not from its clock pin.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 12 24

   * - Ports
     - Clock
     - Outside, in and out
     - Minimum
     - Driver and load
   * - ``est_*``, ``rpt_*`` (chain)
     - ``core_clk``
     - 470 ps
     - 0
     - ``BUFx4_ASAP7_75t_R``, 4 fF
   * - ``apb_p*``
     - ``apb_clk``
     - 2.5 ns
     - 0
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - ``scan_in[6:0]``, ``scan_out[6:0]``, ``test_mode``, ``scan_en``
     - ``core_clk``
     - 470.5 ps
     - 0
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``apb_clk``
     - 2.5 ns
     - 0
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - ``core_rst_n``, ``chain_rst_n``, ``apb_rst_n``
     - own clock
     - spread within one period
     - no hold check
     - ``BUFx4_ASAP7_75t_R``

On a chain port the 470 ps on each side of the seam add up to 940 ps, so the registers of two neighbours
share one ``core_clk`` cycle. Inside each copy a port path keeps ``941 - 470 - 30 = 441`` ps less the
register's setup and clock-to-output. The modem's side of the westmost copy's west pins gets the same
470 ps. In functional mode ``test_mode`` and ``scan_en`` are held low. The resets are asserted
asynchronously and released through two-flop synchronizers, so only their spread is bounded.

Latency at the top
~~~~~~~~~~~~~~~~~~

Since the budgets count from the registers' mean arrival, the chip's clock tree should treat each copy's
``core_clk`` pin as a sink with the latency below. The registers of neighbours, and the modem's registers
at the west end, then see the clock together. The Liberty views also carry each clock's insertion as clock
tree path arcs, early and late.

.. list-table::
   :header-rows: 1
   :widths: 48 10 24 18

   * - Figure
     - Corner
     - Value
     - Specification
   * - ``core_clk`` insertion, mean register arrival (latency at the top)
     - SS
     - 254.3 ps (sign-off)
     -
   * - ``core_clk`` insertion, mean register arrival (latency at the top)
     - TT
     - 203.8 ps (sign-off)
     -
   * - ``core_clk`` insertion, mean register arrival (latency at the top)
     - FF
     - 178.5 ps (sign-off)
     -
   * - ``core_clk`` insertion, latest sink, SRAM clock pins included
     - SS
     - 296.1 ps (``make check-clock``)
     - at most 350 ps
   * - ``core_clk`` skew over every sink, SRAM clock pins included
     - SS
     - 76.9 ps (``make check-clock``)
     - at most 80 ps
   * - ``apb_clk`` insertion, mean register arrival
     - SS
     - 87.7 ps (sign-off)
     -
   * - ``apb_clk`` insertion, mean register arrival
     - TT
     - 68.3 ps (sign-off)
     -
   * - ``apb_clk`` insertion, mean register arrival
     - FF
     - 58.6 ps (sign-off)
     -

Seam timing
~~~~~~~~~~~

The timing part of ``make abutment`` builds two copies of the routed netlist side by side, joins their
extracted parasitics at the seam and times every seam bit flat, in both directions, at SS and FF with 5%
OCV. One ``core_clk`` net feeds both copies with no cell between them.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Seam paths, both directions
     - Corner
     - Worst slack
   * - setup
     - SS
     - 140.3 ps
   * - hold
     - SS
     - 172.6 ps
   * - setup
     - FF
     - 469.0 ps
   * - hold
     - FF
     - 87.2 ps

Skew between the ``core_clk`` pins of two neighbours comes out of these slacks, setup in one direction and
hold in the other. The chip's tree must therefore keep that skew below the smallest slack in the table at
each corner.

Resets
------

The three resets are active low and asserted asynchronously. Each is synchronized by two flops of its own
clock and then drives synchronous resets, so the clocks must run while a reset is asserted. ``chain_rst_n``
is asserted for the whole array at once, while ``core_rst_n`` and ``apb_rst_n`` may be asserted for one
copy alone.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Asserted
     - First access after release
   * - ``chain_rst_n``
     - ``est_in_ready``, ``rpt_in_ready``, ``est_out_valid`` and ``rpt_out_valid`` are low from the second
       ``core_clk`` edge that samples the pin low, so no word moves at a later edge. Words in the
       feedthrough and merge stages are discarded. The engine is held in reset too.
     - The four signals stay low through the second ``core_clk`` edge that samples the pin high and can rise
       from the third, so the first word can move at the fourth. An estimate word offered in the first
       ``core_clk`` cycle after release waits for ``est_in_ready``. The engine then starts as after
       ``core_rst_n``.
   * - ``core_rst_n``
     - Reports being received, computed or formatted are dropped. A report already committed to the merge
       FIFO still leaves whole. Estimate words and upstream reports keep passing. ``STATUS.ENGINE_RESET``
       reads 1, and ``ERRORS`` and ``REPORTS`` are cleared.
     - The engine asks for the last configuration sent and takes no own words until it has arrived. The
       first report start after that is taken.
   * - ``apb_rst_n``
     - Registers return to their reset values. ``ERRORS`` and ``REPORTS`` read 0 until the next copy, and
       the engine's counts are kept. ``ENGINE_RESET`` and ``ENGINE_ENABLE`` follow the engine throughout.
       No access completes from the third ``apb_clk`` edge that samples the pin low. The engine keeps its
       configuration, and a transfer in progress completes or is abandoned as a whole.
     - An access can complete again from the third ``apb_clk`` edge that samples the pin high. An APB
       access that starts in the first ``apb_clk`` cycle after release waits for ``apb_pready`` and
       completes normally. The register block then sends the reset values, so the engine is disabled until
       software commits a configuration.

At power-up we use the order that the testbench runs before every test:

1. Both clocks run, ``test_mode`` and ``scan_en`` are low, and the chain inputs are idle (valid low,
   ready high).
2. ``core_rst_n``, ``chain_rst_n`` and ``apb_rst_n`` are asserted together and held for 25 ``core_clk``
   cycles.
3. ``core_rst_n`` and ``chain_rst_n`` are released together at a ``core_clk`` edge, and ``apb_rst_n`` at
   the next ``apb_clk`` edge.
4. The register block sends the reset values to the engine. The copy is then ready for configuration.

Configuration
-------------

Software configures each copy over its own APB port. The registers used are these (the interface note gives
all of them).

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - reads 0x4353_4902
   * - 0x004
     - ``CTRL``
     - RW
     - bit 0 ``ENABLE``, bits 5:4 ``CARRIER``, bits 11:8 ``RANK_ALLOW``, reset value 0x0000_0F00
   * - 0x008
     - ``OFFSET_R12``
     - RW
     - bits 15:0 rank 1 offset, bits 31:16 rank 2 offset, unsigned 8.8
   * - 0x00C
     - ``OFFSET_R34``
     - RW
     - bits 15:0 rank 3 offset, bits 31:16 rank 4 offset, unsigned 8.8
   * - 0x010
     - ``COMMIT``
     - WO
     - writing 1 to bit 0 sends ``CTRL`` and both offsets to the engine
   * - 0x014
     - ``STATUS``
     - RO
     - bit 0 ``BUSY``, bit 1 ``ENGINE_RESET``, bit 2 ``ENGINE_ENABLE``

From reset to a working copy:

1. Read ``ID`` and check 0x4353_4902. Revision 1.2, the layout tagged ``v1.2``, reads the same value, so
   ``ID`` does not tell revisions 1.2 and 1.3 apart.
2. Write the rank offsets to ``OFFSET_R12`` and ``OFFSET_R34``.
3. Write ``CTRL`` with the copy's carrier number in ``CARRIER`` and ``ENABLE`` set. The carrier number is
   the one that the modem puts in ``tag[7:6]`` of that carrier's estimate words. To restrict the ranks,
   set bit ``r - 1`` of ``RANK_ALLOW`` for each rank ``r`` that a report may carry. Software that leaves
   bits 11:8 at 0 allows every rank.
4. Write 1 to ``COMMIT``. If the transfer that follows a reset is still in progress, this write waits with
   ``apb_pready`` low until it has ended.
5. Read ``STATUS`` until ``BUSY`` and ``ENGINE_RESET`` are 0 and ``ENGINE_ENABLE`` is 1. A read shows
   ``ENGINE_RESET`` and ``ENGINE_ENABLE`` as they were at most four ``apb_clk`` cycles before it completes.
6. The modem may now send that carrier's reports, starting with a word that has the report-start bit set.

Every copy needs its own carrier number, since two copies with the same number would both compute and send
that carrier's reports. A later commit that changes the carrier number or the enable bit takes effect at once
and drops a report that this copy is receiving, without counting an error. A change of the offsets or of
``RANK_ALLOW`` alone takes effect with the next report start.

With two scoring lanes the engine scores a subband in 192 ``core_clk`` cycles, so a report of 18 subbands
takes 3,456 cycles (about 3.25 us at 941 ps). The modem may send each carrier at most one report every
3,456 ``core_clk`` cycles. Faster reports are not lost, but ``est_in_ready`` then falls and holds the words
of every carrier in this copy and in the copies west of it, as the interface note describes under Flow
control.

Power
-----

The supply nets are ``VDD`` and ``VSS``. Their pins at the top are the M8 and M9 straps of the block's grid,
which ``flow/pdn.tcl`` draws at the strap pitch of 10.8 um with a width of 0.8 um, a spacing of 4.6 um
(half a pitch less the width) and an offset of 2.3 um from the core's origin. ``VSS`` comes first and
``VDD`` half a pitch later. The core starts 0.54 um above the die's south edge, so the M8 offsets from the
die differ from the M9 offsets. The positions below are strap centres from the macro's origin, read from
run 32's LEF, with ``k`` counting from 0.

.. list-table::
   :header-rows: 1
   :widths: 8 13 9 9 19 19 10 13

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - ``VSS`` centre (um)
     - ``VDD`` centre (um)
     - Straps of each net
     - Extent
   * - M8
     - horizontal
     - 0.8
     - 10.8
     - y = 2.84 + 10.8 k
     - y = 8.24 + 10.8 k
     - 21
     - full width
   * - M9
     - vertical
     - 0.8
     - 10.8
     - x = 2.3 + 10.8 k
     - x = 7.7 + 10.8 k
     - 14
     - full height

The M8 straps join the copies at every seam. The M9 straps meet the chip's grid to the north and south. The
supply pins of the LEF also hold short shapes where the M1 and M2 rails and the M6 straps end at the west
and east edges. These join the neighbour's rails and straps where both edges have them. The channel buffers
on the west edge and the score buffers and keep-out on the east edge interrupt them at different heights.

Static IR drop and power
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off runs the bench's workload on the final netlist at the typical corner, with the extracted
parasitics, and computes the static drop of each net from its M9 pins down to the cells. The SRAMs count
3 mW for each 256x64 macro and 2 mW for each 256x34 macro, so these figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Figure
     - Value
   * - Power on the workload, one copy (estimate)
     - 70.2 mW, 33.9 mW of it in the SRAMs (sign-off)
   * - Static IR drop inside the macro, worst net, in % of the supply (estimate)
     - 1.21% on VSS, 1.19% on VDD (sign-off)
   * - Static IR drop inside the macro, worst net, in mV (estimate)
     - 8.5 mV (sign-off)
   * - Left to the chip's grid, 2% less the macro's drop
     - 0.79%

The specification allows 2% per rail from the supply to the cells. The drop of the chip's grid, from its
supply to the M9 straps of each copy, adds to the macro's own, so the chip's grid may drop at most the
figure in the last row, with all four copies drawing their workload power.

Test
----

Each copy has eight scan chains, seven on ``core_clk`` and one on ``apb_clk``. Every flop is a scan flop,
and SRAM contents are not scanned. The flow stitches the chains by placement, and after the clock tree it
stitches the ``core_clk`` chains again by clock leaf. That second stitch cuts the same flops into equal runs,
each closed by its chain's last flop from placement, so it keeps the lengths. Chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``. The lengths below, in flops, and the inversion between input and output
are those that ``make scan-shift`` traced in run 32's final netlist.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Chain
     - Clock
     - Length
     - Inverting
   * - 0
     - ``core_clk``
     - 2,010
     - no
   * - 1
     - ``core_clk``
     - 2,011
     - yes
   * - 2
     - ``core_clk``
     - 2,011
     - yes
   * - 3
     - ``core_clk``
     - 2,011
     - yes
   * - 4
     - ``core_clk``
     - 2,011
     - yes
   * - 5
     - ``core_clk``
     - 2,011
     - yes
   * - 6
     - ``core_clk``
     - 2,011
     - yes
   * - 7
     - ``apb_clk``
     - 225
     - yes

In shift, ``test_mode`` and ``scan_en`` are high, the reset pins are held inactive (high), and both clocks run
at 10 ns (100 MHz). ``test_mode`` opens every clock gate and bypasses the reset synchronizers. Every port
carries 3 ns outside on each side of the 10 ns period. A full load of the longest chain takes
2,011 cycles, 20.11 us at 100 MHz.

In capture, ``test_mode`` is high and ``scan_en`` low, with the same clocks and port budgets. Every flop
takes its functional input, the clock gates stay open, and the reset pins drive the synchronous resets
around the synchronizers. The tester may therefore use the reset pins as data of their own clocks
(``core_rst_n`` and ``chain_rst_n`` of ``core_clk``, ``apb_rst_n`` of ``apb_clk``), and their paths into the
synchronizers' first stages and through the bypass are timed. A capture that crosses from one clock to the
other must be masked, since the two clocks are pulsed independently and those paths carry only a bound of
one period.

``make scan-shift`` writes the netlist of a database, traces each chain from its input to its output against
the flow's chain list, and shifts a pattern through all eight chains in simulation.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Test figure
     - Result
   * - Scan shift simulation on the final database, chains that pass, of 8
     - 8
   * - Setup and hold in shift at SS and FF, worst slack
     - setup +3,318 ps at SS, hold +2.8 ps at FF (sign-off)
   * - Setup and hold in capture at SS and FF, worst slack
     - setup +3,560 ps at SS, hold +2.8 ps at FF (sign-off)

Views
-----

``make views`` writes the hand-off views of the final database into ``build/views`` and checks them. Each
check is also seen to fail on bad inputs (``make views-bad``). The figures in this section come from
run 32, except those that name the build of ``8aa8374``, whose flow was that of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 14 24 32 30

   * - View
     - File
     - Content
     - Check
   * - GDS
     - ``riverside_csi.gds``
     - the routed block's layout
     - sign-off DRC and LVS of the block
   * - LEF
     - ``riverside_csi.lef``
     - abstract with pins on M4 and M5, supply pins, and obstructions on M1 to M9 over the outline except
       the keep-out, which stays free up to M7, with a comment on the keep-out and its straps
     - LEF check against the database: outline, every pin's direction, layer and shape, pin edges, chain
       pairs at identical offsets, straps across the width and height, obstructions, and no shape in the
       keep-out on the cell layers, M1 to M7 and V0 to V6
   * - Liberty, functional mode
     - ``riverside_csi_CORNER.lib`` and ``riverside_csi_CORNER_early.lib`` for SS, TT and FF
     - timing model of the functional mode at each corner from the routed block and its SPEF, late and
       early
     - ``make views-compare``: every arc, early and late, within 10 ps of the macro's own timing
   * - Liberty, test modes
     - ``riverside_csi_MODE_CORNER.lib`` and ``riverside_csi_MODE_CORNER_early.lib`` for shift and capture
       at SS and FF
     - timing model of each test mode, late and early, with the clock gates open
     - ``make views-compare``, as for the functional mode
   * - Netlist
     - ``riverside_csi.v``
     - gate netlist of the final database
     - the SDC load check reads it
   * - SPEF
     - ``riverside_csi.spef``
     - extracted parasitics of the routed block
     - read by the Liberty runs and the compare
   * - SDC
     - ``riverside_csi_func.sdc``, ``riverside_csi_shift.sdc``, ``riverside_csi_capture.sdc``
     - constraints of each mode that stand alone, with numeric port delays
     - SDC load check: each file loads in a plain timer on the hand-off netlist at SS without a warning,
       and no endpoint is left unconstrained. Port slack: each file against the project's constraints at
       SS and FF

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - View check
     - Result
   * - Functional Liberty against the macro's own timing, worst difference at SS, TT and FF
     - 0.6 ps over 1,322 arcs a corner, early and late
   * - Shift Liberty against the macro's own timing in shift, worst difference at SS and FF
     - 1.1 ps over 1,336 arcs a corner, early and late
   * - Capture Liberty against the macro's own timing in capture, worst difference at SS and FF
     - 1.1 ps over 1,356 arcs a corner, early and late
   * - LEF check
     - PASS, 8 checks
   * - SDC load check, func, shift and capture
     - PASS for all three
   * - Port slack of the standalone SDC against the project's constraints, worst difference
     - 0.37 ps (shift and capture, FF, setup), every mode and corner in the table below

Each corner has two Liberty views. ``riverside_csi_CORNER.lib`` is OpenROAD's ``write_timing_model``
output, whose clock-to-output and combinational arcs carry the latest delay to each port.
``riverside_csi_CORNER_early.lib`` is the same model with each of these tables moved to the earliest
delay, and the top reads it as the corner's library for min delays (``read_liberty -min`` in OpenSTA, the
early library set in other timers). Neither view carries derates, so the top derates the block as a cell.
We keep two files because ``write_timing_model`` writes one delay per arc and OpenSTA ignores a second
timing group on the same arc. The earliest and latest registers behind one port differ by up to
215.4 ps at SS, at ``est_in_ready``, far more than a cell derate covers.

Test-mode views
~~~~~~~~~~~~~~~

Shift and capture have a view each, at SS and FF. Both run the clocks at 10 ns with ``test_mode`` high,
and ``scan_en`` is a constant of each mode, high in shift and low in capture. The top reads the view of
the mode that it times and holds ``test_mode`` and ``scan_en`` as that mode does. Neither port has an arc
in the views.

The two views differ less than the modes suggest. Every scan flop of the kit keeps a setup and a hold
check without a condition on both its data and its scan input, so OpenSTA checks both inputs whatever
``scan_en`` holds. On the build of ``8aa8374`` the capture view at SS agreed with the macro's own timing in
shift on all 1,328 arcs of shift within 1.0 ps, and it has 10 arcs more, the hold checks of the three reset
pins, which shift leaves untimed. We still keep one view per mode, because each then matches its mode
exactly and is compared with it. A single view with ``scan_en`` free would carry the same arcs and, in
addition, setup and hold arcs of ``scan_en`` itself into every flop, which neither mode times.

The clock gates need care. With the test enable held high, OpenSTA passes no rising clock edge through an
ICG cell, and the test-mode constraints therefore define the gated clock again at the gate outputs. That
clock starts inside the block, so ``write_timing_model`` drops every arc of its registers. A shift view
written that way had no arc at all on nine scan ports (``scan_in`` 0, 1, 2, 5 and 6, ``scan_out`` 0, 1, 5
and 6) at SS. The view sessions and the own-timing runs of the test modes therefore remove the gated
clock, hold the gates' test enable pins low and leave their enable pins free, as in the functional mode. The
clock then passes each gate by the gate's own arcs, as it does in the circuit when the gate is held open.
``test_mode`` stays high everywhere else, so the reset synchronizers are bypassed as in the mode. In the
capture views the reset pins therefore have setup and hold arcs. In both test modes ``apb_rst_n`` reaches
``apb_pready`` through a combinational arc (228.4 ps rising and 245.9 ps falling at SS with 10 fF), and
``chain_rst_n`` reaches the four chain ports that it blocks (``est_in_ready``, ``rpt_in_ready``,
``est_out_valid`` and ``rpt_out_valid``) in 307.2 to 385.3 ps. The capture early views move these arcs to
their shortest delays (216.3 ps and 230.3 ps at ``apb_pready``, 287.0 to 364.3 ps at the chain ports). In
shift the reset pins have no hold check, so there the arcs keep their late delays.

Standalone constraints
~~~~~~~~~~~~~~~~~~~~~~

The project's own constraints take their port budgets from the sign-off tool's procedures, which pick at
each corner the register nearest the mean clock arrival. ``make views`` replaces them with one register
for all corners, picked from the final database at SS, TT and FF, and names its clock pin as the
``-reference_pin`` of each port delay. The files then load in any timer with the hand-off netlist, its
SPEF and the kit's Liberty. They do not load with the Liberty views of the block alone, since the test-mode
constraints name the clock gates' outputs. A plain ``-clock`` would need the mean insertion delay added
to every budget, and that differs by corner.

``make views`` also times every port of the final database with its SPEF twice in each mode at SS and FF,
once with the project's constraints as sign-off reads them and once with the standalone file, and
compares the worst setup and hold slack through each port (``make views-slack``). It fails on a port that
one file times and the other does not, or on a difference of more than 2 ps. The two files differ only in
the register that each budget counts from, which moves the slack by its arrival and by the clock path that
it shares with the port's register. Setup is compared at the 330 ports that each mode times (the clocks,
``test_mode``, ``scan_en`` and the two unconnected ``apb_paddr`` bits aside), and hold at those of them
with a hold check, 327 in func and shift and 330 in capture, where the reset pins have one. An earlier,
one-off comparison on run 09 gave 0.4 ps at SS and 0.8 ps at FF. The table gives run 32.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Mode
     - Corner
     - Worst setup difference, standalone less project
     - Worst hold difference, standalone less project
   * - func
     - SS
     - +0.07 ps (``apb_paddr[5]``)
     - +0.10 ps (``apb_paddr[3]``)
   * - func
     - FF
     - +0.00 ps (``apb_paddr[4]``)
     - -0.03 ps (``apb_prdata[16]``)
   * - shift
     - SS
     - -0.29 ps (``est_out_data[17]``)
     - +0.36 ps (``est_in_data[0]``)
   * - shift
     - FF
     - +0.37 ps (``est_in_data[11]``)
     - -0.30 ps (``est_out_tag[1]``)
   * - capture
     - SS
     - -0.29 ps (``est_out_data[17]``)
     - +0.36 ps (``est_in_data[0]``)
   * - capture
     - FF
     - +0.37 ps (``est_in_data[11]``)
     - -0.30 ps (``est_out_tag[1]``)

The test-mode files keep the gated clock at the gate outputs, as the project's constraints define it. In
OpenSTA that clock has no insertion up to the gate on a rising edge, so both files clock the gated registers
too early by the tree up to their gate (``u_rbuf0.read_data[19]`` at 41.3 ps in shift against 288.7 ps in
func at SS on the build of ``8aa8374``). Our flow's own test-mode reports therefore leave ``test_mode``
free. A top that times shift or capture flat in OpenSTA with these files should do the same, or use the
test-mode views.

The six SRAMs have a typical view only. Timing derates them by 10% at SS and FF, which makes the access
about 240 ps, and power counts 3 mW and 2 mW for each. Figures that rest on them are estimates: the slack
of paths through an SRAM at SS and FF, the power and the static IR drop.

Not covered
-----------

- The DRC of the abutted pair covers 5 um on each side of the seam and sees each SRAM as its LEF pins only.
  The score buffers of one copy end 0.074 um short of its east edge and the channel buffers of the copy to
  the east sit on its west edge, so the chip's DRC of the array is the first check of the SRAMs' own metal
  across the seam.
- The kit's deck finds no marker beyond one copy's when the east copy overlaps the west copy by one site.
  The abutment DRC catches that case on the cell outlines alone.
- The abutment geometry check does not read vias at the side edges.
- The abutment check times two copies. The ends of the four-copy array are tied or connected to the modem
  and are timed at the top.
- The test-mode views were compared with the macro's own timing taken the same way, with the clock gates
  held open by their test enables low. No run compares them with sign-off's timing of shift and capture,
  which treats the gates in its own way.
- The Liberty views are checked against the macro's own timing in OpenROAD, not against a second timer.
