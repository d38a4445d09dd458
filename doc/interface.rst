Riverside-CSI interface
=======================

Riverside-CSI is the rank and PMI search engine of one downlink carrier. Four copies of the macro abut
west to east. Every copy forwards the channel-estimate stream east and the report chain west, keeps the
estimates of its own carrier, and adds its own reports to the report chain. This note gives everything
that is seen at the pins and registers. The arithmetic behind the report fields is in the plan.

Ports
-----

Chain ports sit on the west and east edges at mirrored offsets, so that the east output of one copy
meets the west input of its eastern neighbour with no routing. All other pins sit on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``est_in_valid``
     - in
     - 1
     - core
     - Estimate word offered from the west
   * - ``est_in_data``
     - in
     - 64
     - core
     - Two complex estimates
   * - ``est_in_tag``
     - in
     - 8
     - core
     - Carrier, report start and subband of the word
   * - ``est_in_ready``
     - out
     - 1
     - core
     - The copy takes the word in this cycle
   * - ``est_out_valid``, ``est_out_data``, ``est_out_tag``
     - out
     - 1, 64, 8
     - core
     - The same stream, one register stage later, to the east
   * - ``est_out_ready``
     - in
     - 1
     - core
     - The eastern neighbour takes the word
   * - ``rpt_in_valid``, ``rpt_in_data``
     - in
     - 1, 40
     - core
     - Report words from the east
   * - ``rpt_in_ready``
     - out
     - 1
     - core
     - The copy takes the report word
   * - ``rpt_out_valid``, ``rpt_out_data``
     - out
     - 1, 40
     - core
     - Report words to the west: upstream reports merged with own reports
   * - ``rpt_out_ready``
     - in
     - 1
     - core
     - The western neighbour takes the report word
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - apb
     - APB requester signals
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - apb
     - APB completer signals
   * - ``core_clk``
     - in
     - 1
     -
     - Engine and chain clock, 941 ps
   * - ``apb_clk``
     - in
     - 1
     -
     - Register clock, 5 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Engine reset, active low
   * - ``chain_rst_n``
     - in
     - 1
     - async
     - Chain-stage reset, active low, asserted with the whole array only
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - Register reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - Scan test controls, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - core, apb
     - Scan chains 0 to 6 on ``core_clk``, chain 7 on ``apb_clk``

Every stream uses a valid and ready handshake. A word moves in a cycle in which both are high. A valid
word is held unchanged until it moves. The copy's ``est_in_ready`` and ``rpt_in_ready`` are driven from
registers and never depend on the valid input in the same cycle.

Estimate words
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Meaning
   * - ``tag[7:6]``
     - Carrier number, 0 to 3
   * - ``tag[5]``
     - Report start, set on the first word of subband 0 only
   * - ``tag[4:0]``
     - Subband number, 0 to 17
   * - ``data[15:0]``, ``data[31:16]``
     - Real and imaginary parts of the first estimate, Q1.15
   * - ``data[47:32]``, ``data[63:48]``
     - Real and imaginary parts of the second estimate, Q1.15

A report is 18 subbands of eight words, 144 words in all, sent in subband order. Word ``2p + h`` of a
subband holds receive antennas ``2h`` (first estimate) and ``2h + 1`` (second estimate) of CSI-RS port
``p``. Words of other carriers may be interleaved with a report at any point.

Every word that enters at ``est_in`` leaves at ``est_out`` unchanged and in order, whatever its tag. A
word is also copied into the channel buffer when it is an own word: its carrier equals the carrier
number of the pending configuration, the pending configuration is enabled, and the engine holds a
configuration since its last reset.

Own words are checked as they arrive:

- A word with the report-start bit opens a report. If its subband number is not 0, the report is dropped.
- Each further word must carry the subband number that the word count gives (eight words a subband, in
  order). A word with any other subband number drops the report. A short subband, a long subband, a
  skipped subband and a subband out of order are all caught this way.
- A report-start word that arrives while a report is open drops the open report and opens a new one.
- An own word without the report-start bit while no report is open is ignored (it still goes east).
- Each dropped report adds one to the error count. Words up to the next report start are then ignored.
- A transfer that changes the pending carrier number or enable bit while a report is open drops that
  report without an error count. Reports already complete are computed with their sampled configuration.

Report words
------------

Each report is two 40-bit words, sent in this order and never separated by words of another report.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Word
     - Bits
     - Field
   * - both
     - 39:38
     - Carrier number, sampled with the report's first estimate word
   * - both
     - 37
     - Last word of the report: 0 in word 0, 1 in word 1
   * - 0
     - 36:35
     - Rank minus one
   * - 0
     - 34:32
     - Wideband beam ``i11``, 0 to 7
   * - 0
     - 31
     - ``i13`` for rank 2, otherwise 0
   * - 0
     - 30:0
     - Wideband sum of the chosen group (never above 18 x 65535)
   * - 1
     - 36
     - 0
   * - 1
     - 35:0
     - Subband PMI ``i2`` of subband ``s`` at bits ``2s+1:2s``; for ranks 2 to 4 bit ``2s+1`` is 0

The wideband choice considers only the (beam, group) pairs of the ranks that ``RANK_ALLOW`` allows. Group 0
is rank 1, groups 1 and 2 are rank 2, group 3 is rank 3 and group 4 is rank 4. Among the allowed pairs the
largest wideband sum wins, with the rank offsets added and a tie going to the lower group and then the lower
beam. The subband PMIs are read for the chosen group.

The report merge sends whole reports only. An upstream report that has started on ``rpt_out`` is sent
to its last word before an own report starts, and the reverse. When both an upstream report and an
own report wait at a report boundary, they take turns: the one that did not send the previous report
goes first. Upstream reports must have the same form, with bit 37 set in the last word. The two words of
an upstream report may be separated by idle cycles, never by words of another report. Upstream words are
not checked, and pass unchanged.

Registers
---------

The registers are in ``apb_clk``. The address is a byte address; bits 1:0 of ``apb_paddr`` are ignored.
Accesses to an address outside the table complete with ``apb_pslverr`` high, read zero and change
nothing. Writes to read-only registers are ignored without an error.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4353_4902
     - Block identity and revision
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0F00
     - bit 0 ``ENABLE``; bits 5:4 ``CARRIER``; bits 11:8 ``RANK_ALLOW``; other bits read 0
   * - 0x008
     - ``OFFSET_R12``
     - RW
     - 0x0000_0000
     - bits 15:0 rank 1 offset, bits 31:16 rank 2 offset, unsigned 8.8
   * - 0x00C
     - ``OFFSET_R34``
     - RW
     - 0x0000_0000
     - bits 15:0 rank 3 offset, bits 31:16 rank 4 offset, unsigned 8.8
   * - 0x010
     - ``COMMIT``
     - WO
     - 0
     - Writing 1 to bit 0 sends ``CTRL`` and both offset registers to the engine; reads 0
   * - 0x014
     - ``STATUS``
     - RO
     - see text
     - bit 0 ``BUSY``: a transfer is in progress; bit 1 ``ENGINE_RESET``: the engine is in reset
       or has not received its configuration since; bit 2 ``ENGINE_ENABLE``: the enable bit that the
       engine holds
   * - 0x018
     - ``ERRORS``
     - RO
     - 0
     - bits 15:0 dropped reports, saturating at 0xFFFF
   * - 0x01C
     - ``REPORTS``
     - RO
     - 0
     - bits 15:0 own reports committed to the merge FIFO, counted as the last word enters it, modulo
       65536

``CTRL`` and the offsets are held in the register block and reach the engine only through a transfer.
A transfer starts on a write of 1 to ``COMMIT``, at the end of ``apb_rst_n`` (with the reset values),
and when the engine leaves reset (with the last configuration sent). A transfer copies all fields at
once into a transfer register, which the engine then copies into its pending configuration.
``STATUS.BUSY`` is high from the write until the transfer has ended. Outside the engine's resets, the
engine holds the new configuration at the latest from the fourth ``core_clk`` edge after the ``apb_clk``
edge at which the ``COMMIT`` write completes, and ``BUSY`` falls at the fifth ``apb_clk`` edge after it.
The engine samples the pending configuration when a report's first word arrives, and the whole report
is then computed and labelled with that sample.

Bit ``r - 1`` of ``RANK_ALLOW`` allows rank ``r``, as the rank indicator restriction of the Type I
single-panel codebook configuration allows (3GPP TS 38.331, ``CodebookConfig``, applied as in TS 38.214,
clause 5.2.2.2.1). A mask of 0 is taken as 0xF, so every rank is allowed and every report carries a rank.
``CTRL`` still reads back 0 in bits 11:8. The transfer of the reset values at the end of ``apb_rst_n``
carries a mask of 0, and an engine reset (``core_rst_n`` or ``chain_rst_n``) clears the engine's pending
mask to 0 until the re-sent transfer arrives. Both act as 0xF, and no report is taken meanwhile because the
enable bit is 0 as well.

``ERRORS`` and ``REPORTS`` are copied from the engine clock into the register block every six
``apb_clk`` cycles, so a read returns counts taken at most ten ``apb_clk`` cycles before it completes.
While ``chain_rst_n`` is asserted they keep the counts from before it. The engine's counters are cleared
by the engine reset (``core_rst_n`` or ``chain_rst_n``). After ``apb_rst_n``, ``ERRORS`` and ``REPORTS``
read 0 until the next copy. The engine's counts are kept. That copy lands at the sixth ``apb_clk`` edge
that samples ``apb_rst_n`` high and holds counts taken within three ``apb_clk`` cycles of the first edge
that sampled it low. The copies after it are current.

``ENGINE_RESET`` and ``ENGINE_ENABLE`` are not copied. They pass through a two-flop synchronizer and
follow the engine throughout ``apb_rst_n``, and a read shows them as they were at most four ``apb_clk``
cycles before it completes.

Transfers complete with ``apb_pready`` high in the access phase, with no wait states, except:

- a write of 1 to ``COMMIT`` while ``STATUS.BUSY`` is high waits (``apb_pready`` low) until the
  transfer in progress has ended, and then starts its own;
- around ``apb_rst_n``, ``apb_pready`` falls after the second ``apb_clk`` edge that samples the pin low
  and can rise again after the second edge that samples it high. No access completes from the third edge
  that samples the pin low to the second that samples it high. An access that completes earlier
  completes normally. One still waiting then completes after the reset against the reset values, and a
  waiting write of 1 to ``COMMIT`` completes after the transfer of the reset values has ended.

Resets and concurrent requests
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Outcome
   * - ``core_rst_n`` asserted alone
     - Reports being received, computed or formatted are dropped. A report already committed to the
       merge FIFO leaves whole. Estimate words and upstream reports keep passing. ``STATUS.ENGINE_RESET``
       reads 1. After release, the engine asks for the last configuration sent and takes no own words
       until it has arrived; the first report start after that is taken.
   * - ``chain_rst_n`` asserted
     - ``est_in_ready``, ``rpt_in_ready``, ``est_out_valid`` and ``rpt_out_valid`` are low from the second
       ``core_clk`` edge that samples ``chain_rst_n`` low, so no word moves at a later edge. After release
       they stay low through the second edge that samples the pin high and can rise from the third, so the
       first word can move at the fourth. Words held in the feedthrough and merge stages are discarded.
       The engine is held in reset with it and behaves as after ``core_rst_n``.
   * - ``apb_rst_n`` asserted alone
     - Registers return to their reset values. ``ERRORS`` and ``REPORTS`` read 0 until the next copy, and
       the engine's counts are kept. ``ENGINE_RESET`` and ``ENGINE_ENABLE`` follow the engine throughout.
       Accesses stop and resume at the ``apb_clk`` edges given under Registers. The engine keeps its
       configuration. A transfer that was in progress completes or is abandoned as a whole: the engine
       never sees part of one. After release the register block sends the reset values, so the engine
       is disabled until software commits a configuration.
   * - Access in the first cycle after a reset ends
     - An APB access that starts in the first ``apb_clk`` cycle after ``apb_rst_n`` is released waits
       for ``apb_pready`` and completes normally. An estimate word in the first ``core_clk`` cycle after
       ``chain_rst_n`` ends waits for ``est_in_ready``.
   * - ``COMMIT`` while the engine is in reset
     - A ``COMMIT`` during ``core_rst_n`` ends as usual. During ``chain_rst_n`` the transfer, and
       ``STATUS.BUSY``, last until the chain reset ends, and ``BUSY`` falls at most seven ``apb_clk`` cycles
       after ``chain_rst_n`` rises. In both cases the engine takes that configuration when it leaves reset.
   * - Write to ``CTRL`` or an offset register during a transfer
     - Allowed. The transfer in progress carries the values of its ``COMMIT`` write.
   * - ``COMMIT`` while a report is being received
     - The report keeps the configuration sampled at its first word, unless the carrier or enable bit
       changes (see Estimate words).
   * - ``COMMIT`` that changes ``RANK_ALLOW`` alone while a report is being received
     - The open report keeps the mask sampled at its first word and is not dropped. The next report whose
       first word arrives after the transfer uses the new mask.
   * - Own report and upstream report at the merge
     - Whole reports alternate as described under Report words.
   * - Score-memory port
     - Subband score writes, wideband reads and writes, and formatter reads share one port per macro.
       The order among them is free; no request is lost and results do not depend on it.

Flow control
------------

The engine scores one subband every 192 ``core_clk`` cycles. Each of its two scoring lanes runs four
beams of two chains, at 24 cycles a chain. A report of 18 subbands therefore takes 3,456 cycles, and
the modem may send each carrier at most one report every 3,456 ``core_clk`` cycles.

The feedthrough holds at most two words, the one on ``est_out`` and one behind it. ``est_in_ready`` is
low exactly while the feedthrough holds two words. The word on ``est_out`` waits while
``est_out_ready`` is low, or while it is an own report-start word and both channel buffers hold reports
that the QR has not finished reading. It never waits for a buffer while the engine is in reset.

When a carrier's reports come faster than that rate, the ports show the following:

- Both channel buffers fill, one with the report that the QR is reading and one with the next report.
- The next own report-start word stops at the head of the feedthrough with ``est_out_valid`` low, so
  the eastern neighbour sees no words. The feedthrough takes one more word behind it, and
  ``est_in_ready`` is low from the next cycle.
- Words of every other carrier wait behind the start word, in this copy and in the copies west of it,
  whose ``est_in_ready`` falls in turn. No word is lost or passes the start word, and every word leaves
  east in the order in which it arrived.
- The wait ends when the QR has read the last subband of the older report, which the lanes pace at 192
  cycles a subband. ``est_out_valid`` rises with the start word in the next cycle, and ``est_in_ready``
  rises in the cycle after the start word moves.
- Every report is still computed and sent on ``rpt_out``. ``ERRORS`` does not count, and no register
  shows the wait.
- While reports keep coming faster, start words leave exactly 3,456 cycles apart, so the whole estimate
  stream, every carrier's words included, moves at the rate at which this copy finishes reports. Each
  wait lasts 3,456 cycles less the time that the report's own words take to arrive, and the backlog
  grows in the modem, not in the ports. Upstream reports keep passing from ``rpt_in`` to ``rpt_out``
  during a wait.
- A transfer that lands during the wait does not end it. The reports already in the channel buffers
  keep the configuration sampled at their first words, while the waiting report is sampled when its
  start word moves, so that report and every later one use the new configuration. A changed carrier
  number or enable bit therefore drops the waiting report, without an error count.
- An engine reset during the wait empties the channel buffers, and the start word leaves east at once
  without being copied: ``est_out_valid`` rises with it 3 cycles after ``core_rst_n`` falls, and
  ``est_in_ready`` one cycle later.

The bench run ``fast_reports`` sends one carrier's reports about every 576 cycles beside other
carriers' words and upstream reports, and checks each of these points (3 waits of 2,206, 2,880 and
2,880 cycles in that run). The run ``fast_config`` sends reports at the same rate and lands a transfer
of new offsets 400 cycles into the wait on the third report's start word. The first two reports carry
the old offsets and the next three the new ones, and the waits still end 3,456 cycles apart. It then
holds ``rpt_out_ready`` low most of the time, so that own reports leave more slowly than the engine
finishes them (3,696 cycles apart in that run), and clears the enable bit in a wait, which drops the
waiting report without an error count. Both runs check every report bit-exact against the model.

A report word on ``rpt_out`` waits for ``rpt_out_ready`` for as long as it is low, and the engine then
stalls behind the merge FIFO without losing a result.

Release 2.0: four-lane macro
----------------------------

The four-lane macro, ``riverside_csi_lanes4``, has the two-lane macro's function with four scoring lanes in
place of two. With the same inputs every report equals the two-lane macro's bit for bit. The ports, the
pin order, the report words and every register but ``ID`` are the two-lane macro's, and so is every
outcome in the tables above. What differs is the value of ``ID``, the report rate, and the timing of
``est_in_ready`` and of the score-memory accesses. The outline (162.0 um by 243.0 um) and the offsets of
the chain pins are the four-lane macro's own, so four-lane copies abut only with each other, and a chip
holds copies of one variant only.

``ID`` tells the variants apart. Bits 7:4 hold the lane code, ``LANES / 2 - 1``.

.. list-table::
   :header-rows: 1
   :widths: 16 36 24 24

   * - ``ID`` bits
     - Field
     - Two lanes
     - Four lanes
   * - 31:8
     - Block identity
     - 0x435349
     - 0x435349
   * - 7:4
     - Lane code
     - 0
     - 1
   * - 3:0
     - Revision
     - 2
     - 2
   * - 31:0
     - Read value
     - 0x4353_4902
     - 0x4353_4912

Each of the four lanes runs two beams of two chains, at 24 cycles a chain, so the engine scores one
subband every 96 ``core_clk`` cycles and the 18 subbands of a report take 1,728 cycles. The QR also takes
96 cycles a subband, so while reports queue, report-start words leave at least 18 x 96 = 1,728 cycles
apart. At a report boundary the formatter interlock (plan, Memories) holds the report's second subband
until the formatter has read the previous report's chosen words, and with four lanes that can add cycles
to a report. The bench's workload run gives 1,735 cycles a report sustained with four lanes (sign-off
bench at ``95dbdbc``), against 3,454 with two. The modem may send each
carrier at most one report every 1,800 ``core_clk`` cycles, the specification's report goal.

Flow control at the ports works as described under Flow control, with these figures:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Two lanes
     - Four lanes
   * - Beams of each lane
     - four
     - two
   * - Subband
     - 192 cycles
     - 96 cycles
   * - Scoring of a report
     - 3,456 cycles
     - 1,728 cycles, plus any hold of the formatter interlock
   * - Report, sustained, workload run
     - 3,454 cycles (sign-off bench at ``95dbdbc``)
     - 1,735 cycles (sign-off bench at ``95dbdbc``)
   * - Reports per carrier that the modem may send
     - one every 3,456 cycles
     - one every 1,800 cycles
   * - Wait of an own report-start word on two full channel buffers
     - ends when the QR has read the last subband of the older report, at 192 cycles a subband
     - the same, at 96 cycles a subband
   * - Start words while reports come faster
     - exactly 3,456 cycles apart
     - from 1,728 cycles (the pace of the QR and the lanes) to 1,800 cycles (interlock holds)
   * - Score-memory accesses of a subband, each macro
     - at most 32 (12 score writes, 10 sum reads, 10 sum writes), in two bursts of 16 that start 48 cycles
       apart
     - at most 32, in one burst once the four lanes' scores for its beams arrive, macro 1's burst 48
       cycles after macro 0's
   * - Reads added at a report boundary, each macro
     - up to 28 (10 argmax reads, up to 18 formatter reads)
     - the same
   * - Score-memory port busy in a subband
     - at most 60 of 192 cycles
     - at most 60 of 96 cycles

The order of requests at the score-memory port stays free, as for two lanes. On the four-lane RTL the
bench's twelve runs pass with these figures (sign-off bench at ``95dbdbc``): its score-memory check allows
60 accesses in any 96 cycles, and ``fast_reports`` and ``fast_config`` hold start words in a backlog
between 1,728 and 1,800 cycles apart. Gate-level and layout figures of the four-lane macro are not measured yet.
