Interface of the top-k merge unit
=================================

The unit takes up to eight sorted posting lists, one query term each, scores every document that appears in them and
returns the ``SORT_DEPTH`` best documents in order on a result stream. Software configures a query over APB3 and starts it.
This note gives everything that is visible at the ports and registers. The internal structure is in ``spec.rst``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 56

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - main clock, 941 ps (``tkm``) or 833 ps (``tkm_1200``)
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``apb_clk``
     - in
     -
     - APB clock, 10 ns, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - async
     - APB front-end reset, active low
   * - ``post_valid[7:0]``
     - in
     - core
     - lane ``l`` offers a posting
   * - ``post_last[7:0]``
     - in
     - core
     - the posting on lane ``l`` is the last of its list
   * - ``post_data[255:0]``
     - in
     - core
     - lane ``l`` at bits ``32l+31:32l``, impact in 31:24, document ID in 23:0
   * - ``post_ready[7:0]``
     - out
     - core
     - lane ``l`` accepts the posting on offer
   * - ``res_valid``
     - out
     - core
     - a result beat is on offer
   * - ``res_last``
     - out
     - core
     - the beat is the last of the packet
   * - ``res_data[47:0]``
     - out
     - core
     - score in 47:24, document ID in 23:0
   * - ``res_ready``
     - in
     - core
     - the sink accepts the beat
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - apb
     - APB3 control
   * - ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - apb
     - APB3 address and write data
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - apb
     - APB3 read data, ready and error
   * - ``scan_en``, ``test_mode``
     - in
     -
     - scan shift enable, test mode (both 0 in operation)
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     -
     - scan chains, stitched in the flow

A transfer on a valid/ready port happens on a rising edge of ``core_clk`` at which both valid and ready are 1. A source must
hold valid, data and last until the transfer. The unit itself keeps ``res_data`` and ``res_last`` unchanged while
``res_valid`` is 1 and ``res_ready`` is 0.

Posting lanes
-------------

Each lane carries one list of postings (document ID, impact) sorted by document ID, non-decreasing. A document may repeat
within a list, and every repetition adds again. The last posting of a list carries ``post_last``. Every enabled lane sends at
least one posting. A lane with nothing to send may send one posting of impact 0, which adds nothing.

``post_ready[l]`` is 1 only while a query runs, lane ``l`` is enabled in ``LANE_MASK`` and the lane has not yet accepted its
``post_last`` in this query, or while the lane discards after an abort. So a lane accepts nothing before the first START, and
after it has accepted ``post_last`` it accepts nothing until the next START is performed. A sender may therefore offer the
next query's list at once. ``post_ready`` is 0 while ``core_rst_n`` is in effect.

Postings whose document lies below the current window are dropped and counted in ``DROPPED_COUNT``. Because windows only
advance to the lowest head among the lanes, this happens only for documents below the window of ``WINDOW_BASE``.

Result stream
-------------

At the end of a query the unit sends its surviving documents, highest score first, with ties ordered by lower document ID.
The final beat has ``res_last``. Once the first beat is offered, ``res_valid`` stays 1 until the final beat is accepted,
unless a core reset cuts the packet. A query in which no document scored above zero sends no beat. The number of beats is
at most ``SORT_DEPTH`` (24) and is reported in ``RESULT_COUNT``.

Scoring
-------

The score of a document is the sum, over the postings of enabled lanes whose document lies in the base window or later, of
the lane's 8-bit weight times the posting's 8-bit impact (a 16-bit product), saturated at 2^24 - 1. A document enters the
results only if its score is above zero and strictly above the lowest score already held when the list is full, so among equal
scores the lower document ID is kept. The results are therefore the top ``SORT_DEPTH`` documents by score, ties to the lower
document ID. They do not depend on the timing of the lanes, of ``res_ready`` or of APB accesses. The reference model in
``model/tkm_model.py`` computes exactly this.

Registers
---------

Byte addresses on ``apb_paddr``. Bits 1:0 of the address are ignored. Every register resets to 0 on ``core_rst_n``, apart
from the constant REVISION field. The table is that of releases 1.3 and 1.4. The 1.2 part differs as listed under `Release 1.2 part`_.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``CTRL``
     - W
     - bit 0 START, bit 1 ABORT, bit 2 CLEAR_ERROR. Reads 0.
   * - 0x004
     - ``STATUS``
     - R
     - bit 0 BUSY, bit 1 DONE, bit 2 ABORTED, bit 3 DISCARDING, bit 8 REFUSED, bit 9 SATURATED, bit 10 ERROR,
       bits 31:28 REVISION
   * - 0x008
     - ``LANE_MASK``
     - RW
     - bits 7:0, lane enables
   * - 0x00C
     - ``WINDOW_BASE``
     - RW
     - bits 23:0, base document. The first window is ``base[23:10]``.
   * - 0x010
     - ``WEIGHT_LO``
     - RW
     - weight of lane ``l`` (0 to 3) in bits ``8l+7:8l``
   * - 0x014
     - ``WEIGHT_HI``
     - RW
     - weight of lane ``l`` (4 to 7) in bits ``8(l-4)+7:8(l-4)``
   * - 0x018
     - ``RESULT_COUNT``
     - R
     - bits 7:0, beats sent by the last drain
   * - 0x01C
     - ``DROPPED_COUNT``
     - R
     - bits 23:0, postings dropped below the window in this query. After an abort it holds the drops made up to the
       edge at which the abort acts.
   * - 0x020
     - ``POSTING_COUNT``
     - R
     - bits 31:0, postings accepted on enabled lanes in this query, not counting those discarded after an abort
   * - 0x024
     - ``CYCLE_COUNT``
     - R
     - bits 31:0, ``core_clk`` cycles from the first to the last posting counted in ``POSTING_COUNT``, both counted

Unused bits read 0 and are ignored on write. ``apb_prdata`` is 0 on writes and on errors, and ``apb_prdata`` and ``apb_pslverr``
are 0 outside the cycle in which ``apb_pready`` is 1, apart from the first ``apb_clk`` cycle of an APB reset.

Status bits:

- BUSY is 1 from an accepted START until the query has ended. A query ends two ``core_clk`` edges after the edge that
  accepts its final result beat, at once when no document survived, or, after an abort, when every discarding lane has
  accepted its ``post_last``.
- DONE is set when a query ends normally. ABORTED is set when a query ends by abort.
- DISCARDING is 1 while some lane discards after an abort.
- REFUSED is set when a write is refused because the unit is busy.
- SATURATED is set when some score of the query reached 2^24 - 1.
- DONE, ABORTED, REFUSED and SATURATED are cleared by an accepted START. ``RESULT_COUNT``, ``DROPPED_COUNT``,
  ``POSTING_COUNT`` and ``CYCLE_COUNT`` are cleared by an accepted START too.
- ERROR is set by every access that the core answers with an error (see `APB accesses`_). It is cleared by a write of ``CTRL``
  with CLEAR_ERROR that is not itself answered with an error, and by ``core_rst_n``. START leaves it alone, so an error made
  while a query was set up still shows when software polls after the query.
- REVISION reads 1.

The sustained throughput of a query is ``POSTING_COUNT / CYCLE_COUNT``. It is defined with the senders always valid, so that the
figure measures the unit and not its senders.

APB accesses
------------

Each access completes with ``apb_pready`` after a handshake with the core clock domain, in six ``apb_clk`` cycles from the
setup cycle to the cycle with ``apb_pready``, both counted. The request is raised at the first ``apb_clk`` edge at which
``apb_psel`` and ``apb_penable`` are both 1. The core acknowledges it three or four ``core_clk`` edges later and performs the
access on the edge of the acknowledge.

``apb_pslverr`` is 1 and the access has no effect in these cases:

- the address is not in the table,
- a write to a read-only register,
- a write to ``LANE_MASK``, ``WINDOW_BASE``, ``WEIGHT_LO`` or ``WEIGHT_HI``, or a write with START and not ABORT, while BUSY is 1
  (REFUSED is set),
- an access whose request was raised before a core reset ended and not acknowledged before the reset (see `Resets`_).

Each of these accesses sets ERROR, also one that does not complete on the bus because ``apb_rst_n`` fell while it was in
progress. The access that sets or clears ERROR completes exactly as it would without it, with the same data, error and timing,
and the new value of ERROR shows from the next access on. A write of ``CTRL`` with CLEAR_ERROR and START while BUSY is 1 is
refused as any START while busy, so ERROR stays set, or is set. A write of CLEAR_ERROR alone, or with ABORT, is never an error,
busy or not, and clears ERROR.

Reads of a register have no side effect. A write of ABORT while BUSY is 0 completes without error and has no effect. A write
with both START and ABORT is an abort, so while idle it does nothing. A write of 0 to ``CTRL`` is never an error.
A read of ``STATUS`` never shows BUSY at 0 without DONE or ABORTED for a query that has ended.

Query sequence
--------------

1. Software writes the weights, ``LANE_MASK`` and ``WINDOW_BASE``, then writes START. The counters and the sticky status bits
   clear, and the enabled lanes start to accept postings.
2. The unit steps through windows of 1,024 documents, from the window of the base upward. A window ends when every enabled
   lane's next posting lies in a later window or the lane has accepted its last posting. The next window is the lowest one
   that a lane's next posting lies in, so windows without postings are skipped.
3. After every enabled lane has accepted ``post_last`` and the last window has been scored, the results are sent.
4. Software polls ``STATUS`` until BUSY is 0 and reads the counters.

A START with ``LANE_MASK`` at 0 ends the query at once with DONE and no result.

Abort
-----

ABORT ends a running query without results. It acts two ``core_clk`` edges after the edge that acknowledges its write,
and the unit then forgets every posting and score of the query at once. Each enabled lane that has not accepted its
``post_last`` then keeps ``post_ready`` at 1 and discards postings up to and including its ``post_last``, so that the
sender finishes its list. BUSY stays 1 and DISCARDING is 1 until all such lanes are done.

If the results are being sent, the beat on offer completes unchanged. If its ``res_last`` was 0, one more beat follows, the
next entry in order with ``res_last`` at 1. The packet is then complete and the query ends with ABORTED. An abort before the
first beat is offered sends nothing.

Resets
------

Both resets are asserted asynchronously at the pin and act on the next rising edge of their own clock and for as long as they
are low. They are released on a clock edge. A pulse shorter than a clock period still resets the whole domain, as long as it
meets the minimum pulse width of the synchronizer's ``DFFASRHQNx1``.

``core_rst_n`` alone:

- The query in progress ends without results. A result packet in progress is cut: ``res_valid`` falls and no ``res_last`` is
  sent. Senders restart their lists after the reset.
- ``post_ready`` and ``res_valid`` are 0 from the first edge of the reset until the registers are written and START is
  performed again.
- Every register returns to 0.
- An APB access whose acknowledge was given before the reset completes normally. For APB requests the reset ends on the
  second ``core_clk`` edge after ``core_rst_n`` rises. A request raised after that edge is performed normally, as is an
  access that starts in the first ``apb_clk`` cycle after the pin rises. Every other access in progress waits, ends with
  ``apb_pslverr`` and no effect once the reset has ended, and sets ERROR. An access that meets a core reset completes
  within six ``apb_clk`` cycles after ``core_rst_n`` rises.

``apb_rst_n`` alone:

- The APB front end returns to idle and ``apb_pready`` is 0 while the reset lasts. An access in progress is not completed on
  the bus, and it may or may not take effect in the core, depending on whether its request had been seen. The master is reset
  with it.
- The core keeps its registers and a running query, which completes. Its result stream is not affected.
- An access that starts in the first cycle after the pin rises is performed normally, once the core side has seen the old
  request fall. It takes up to seven ``apb_clk`` cycles, and up to eight when the reset was a pulse between two edges that
  cut an access whose request had risen. After such a pulse an access that starts in the second cycle takes up to seven.

Release 1.2 part
----------------

Release 1.3 adds ERROR, CLEAR_ERROR and REVISION as a metal-only change of the 1.2 layout. On the 1.2 part, ``STATUS`` bit
10 and bits 31:28 read 0, and ``CTRL`` bit 2 is ignored. Every other register, the ports, the results, the access timing
and the throughput are the same on both parts. Software tells them apart by REVISION.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - two lanes address one bank in one cycle
     - round-robin per bank. The losing lane holds its posting and tries again. The scores are the same for any order.
   * - two hits on one document, or on the two documents of one word, in consecutive cycles
     - both add. The order is free, since addition is exact below saturation and saturation is order-independent.
   * - sweep and accumulation on one bank's read port
     - accumulation first, the sweep uses idle cycles. Not visible at the ports.
   * - START while BUSY
     - refused with ``apb_pslverr``, REFUSED and ERROR set, the running query goes on. With CLEAR_ERROR in the same write,
       ERROR is still set.
   * - ABORT while BUSY
     - the query is aborted as above
   * - ABORT while idle
     - no effect, no error
   * - START and ABORT in one write
     - ABORT
   * - ABORT near the acceptance of the final result beat
     - acting up to two ``core_clk`` edges after the edge that accepts the beat: the query ends with ABORTED, and its packet
       is complete. Acting later: no effect, DONE.
   * - ABORT while lanes discard after an abort
     - the discarding lanes go on discarding up to their ``post_last``, and the query ends with ABORTED when all are done
   * - configuration write while BUSY
     - refused with ``apb_pslverr``, REFUSED and ERROR set, the value is unchanged
   * - an access answered with an error and a write of CLEAR_ERROR, one after the other
     - in the order in which their requests are seen by the core. The APB bus allows one access at a time, so the order is
       that of the bus.
   * - core reset meets an APB access
     - acknowledged before the reset: completes normally. Raised after the reset ends: performed normally. Otherwise: ends
       with ``apb_pslverr`` and no effect.
   * - APB reset meets a running query
     - the query completes
   * - offered posting before START, or after the lane's ``post_last``
     - not accepted until the next START
