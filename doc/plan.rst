Schladming-VOQ implementation plan
==================================

This plan takes the block implementation specification and the interface
specification to RTL and layout. It gives the slice's memories and pipelines,
which the RTL, the reference model and the model-checked pipeline all follow,
then the floorplan, clocks, power and constraints.

Slice memories
--------------

Every slice holds 14 SRAM macros. Each sits behind a wrapper of its own
(sram_* modules) with a behavioural model of the project's own, because the
kit's register-file models have the wrong ports and the kit ships no model of
fakeram7_64x256.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - organisation
   * - credit bank
     - fakeregfile_64x64
     - 1
     - 16-bit signed balance of each VOQ, four VOQs a row (row v[7:2], lane
       v[1:0]), masked write
   * - head bank
     - fakeregfile_64x64
     - 1
     - head word address [7:0], the head cell's length less one [10:8] and
       empty count [15:11], four VOQs a row
   * - tail bank
     - fakeregfile_64x64
     - 1
     - tail word address [7:0] and head time [15:8], four VOQs a row
   * - depth bank
     - fakeregfile_128x64
     - 1
     - byte depth [13:0] and signed excess [31:14] (18 bits), two VOQs a row
       (row v[7:1], lane v[0])
   * - descriptor
     - fakeram7_256x34
     - 1
     - one entry per cell at its first word address: tag [15:0], length less
       one [18:16], empty [23:19]
   * - payload
     - fakeregfile_128x64
     - 8
     - 256 words of 256 bits in two banks of 128 (address bit 7), each word
       across the four macros of its bank
   * - header side queue
     - fakeram7_64x256
     - 1
     - 64 trimmed header words

The excess (credit in hand plus credit requested less the byte depth) shares
a row with the depth because an acceptance and a trim change both together.
That makes the fourth bank 128 words deep. The macro count stays 14 a slice
and 112 in the block. The withdrawn fakeram_256x128 and the unused
fakeram_256x64 appear nowhere.

Flip-flop tables beside the macros:

.. list-table::
   :header-rows: 1

   * - table
     - size
     - owner
     - content
   * - link table
     - 256 x 8
     - slice_bufmgr
     - next word of the same cell, at every stored word
   * - cell table
     - 256 x 8
     - slice_bufmgr
     - length less one and empty count, at each cell's first word
   * - next-cell table
     - 256 x 8
     - slice_credit
     - first word of the next cell of the same VOQ, at each cell's first word
   * - free bitmap
     - 256
     - slice_bufmgr
     - one bit per payload word
   * - VOQ bits
     - 3 x VOQS
     - slice_credit
     - not empty, positive balance, lapsed
   * - held requests
     - 5 x VOQS
     - slice_credit
     - quanta requested and not yet sent
   * - header tags
     - 64 x 16
     - slice_hdrq
     - tag of each queued header, which also gives its VOQ

The next-cell table exists because a VOQ's next head must be ready one cycle
after the decision that sends its head. Walking the link table to the end of
the cell would take the length of the cell. The head cell's length and empty
count sit beside the head pointer, so that the decision reads them from the
bank instead of looking up the cell table after the bank read. The cell table
is read in S+2 for the cell that becomes the next head. The head time moves to
the tail bank to make room, and the lapse scan reads the tail bank.

Slice units
-----------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - slice_classify
     - rx port registers, framing, tag to VOQ, route check, drops
   * - slice_bufmgr
     - free bitmap and free-address FIFO, payload write, link and cell tables,
       descriptor, acceptance requests to slice_credit, the word sequencer
       that reads and frees the words of each decided cell
   * - slice_credit
     - the four VOQ state banks, next-cell table, VOQ bits, decisions,
       acceptances, grants, the lapse scan, held requests and the request
       port
   * - slice_sched
     - two-level round-robin over groups of 16 VOQs, selection timing and
       header slots
   * - slice_hdrq
     - header side queue and header tags
   * - slice_tx
     - link credit count, word mux between cells and queued headers, tx
       port registers, latency measurement

slice_credit pipeline
---------------------

Every bank has one read and one masked write port. An operation reads its
rows in cycle r, computes in r+1 and writes in r+2. A write in r+2 is not
seen by a read in r+1 or r+2 of the same row, so every compute stage takes
the results of the two operations before it on the same bank by forwarding.
The VOQ bits and the next-cell table are written at the end of the compute
cycle.

.. list-table::
   :header-rows: 1

   * - operation
     - reads (cycle r)
     - writes (cycle r+2)
     - when it runs
   * - decision
     - credit, head, depth rows of the selected VOQ
     - credit (send), head (unless emptied), depth
     - in the cycle of each selection; first priority on every bank
   * - acceptance
     - tail and depth rows
     - tail, depth, and head when the VOQ was empty
     - in the cycle after slice_bufmgr offers it, or one later if a decision
       reads the depth bank then
   * - grant
     - credit row
     - credit
     - in any cycle in which no decision or sweep reads the credit bank
   * - lapse scan
     - tail row (head times)
     - none; sets lapsed bits
     - in any cycle in which no acceptance reads the tail bank
   * - sweep
     - credit and depth rows
     - depth (excess)
     - after a fab_clk reset, in cycles in which no decision or acceptance
       reads either bank; ahead of grants

Decisions and acceptances each come at most once in two cycles, because a
cell has at least two words. An acceptance therefore waits at most one cycle.
The sweep comes after acceptances, because an offered acceptance has no ready
and a second wait would lose the next offer; under two-word cells in and out
at line rate the sweep therefore waits for a gap in the traffic. A grant finds
the credit bank free in at least every other cycle. The tail bank is read by
acceptances only, so the lapse scan has every other cycle and covers the 64
rows in 128 cycles. An acceptance into an empty VOQ writes the head and head
time without reading them, since the not-empty bit already says that the VOQ
is empty.

The order of two operations on one VOQ is the order of their reads of the
bank that they share. Decisions and acceptances share the depth bank,
decisions and grants the credit bank. The ports allow one read each a cycle,
so the order is always defined.

Decision (selection in cycle S)
  In S the selected VOQ addresses the credit, head and depth banks. In S+1 the
  forwarded head row gives the head h with its length L and empty count, and
  h indexes the next-cell table. The outcome is send when the VOQ is not empty, the forwarded balance
  is positive, and the link credit count covers L. It is trim when the VOQ is
  not empty, the balance is zero or less and the lapsed bit is set. Otherwise
  it is release. slice_sched learns in S+1 whether the next selection comes in
  S+2 (release, or L = 2). In S+2 the bytes (32 L less empty) are charged: a
  send lowers the balance and the depth, a trim lowers the depth and raises
  the excess. If the depth reaches zero the VOQ is empty. Otherwise the next
  cell becomes the head with the current lapse time. The lapsed bit is
  cleared on every send and trim.

Acceptance (offered in cycle n)
  The tail and depth rows are read, and in the compute cycle the depth limit
  is checked. A cell that would exceed DEPTH_LIMIT is refused and its words
  are freed. Otherwise the depth rises and the excess falls by the cell's
  bytes. A non-empty VOQ gets next-cell[tail] set to the new cell. An empty
  one gets the new cell as head, with the current lapse time. The new cell
  becomes the tail. If the excess is now below Q, k = ceil((Q - excess) / Q)
  quanta are added to the excess and to the VOQ's held requests.

Grant
  The balance rises by the grant, saturating at +32,767, and the positive bit
  follows.

Held requests
  A round-robin over the VOQs with held requests loads the request register
  with the VOQ and its held quanta times Q, and clears the count. Quanta that
  the VOQ gains while its request waits in the register are merged into it.
  A request carries at most floor(65,535 / Q) quanta, and any more stay held
  for the next request.

Lapse scan
  Reads one tail row in each free cycle, in order. In the next cycle every
  non-empty VOQ of the row whose head time, with forwarding, is LAPSE_LIMIT
  ticks or more behind the slice's 8-bit tick count gets its lapsed bit. The
  tick period of at least two cycles and the 128-cycle scan keep the age
  below 256 ticks when it is read, so the 8-bit time never wraps unseen.

Sweep after a fab_clk reset
  req_flush clears every held request and the request register and marks
  every VOQ stale. A stale VOQ's excess restarts from balance less depth at
  whichever comes first, its sweep visit or its first acceptance, and a
  non-empty VOQ whose excess is then below Q requests by the same rule as an
  acceptance. An acceptance into a stale VOQ also reads the credit bank, so
  a grant waits one cycle then. A trim of a VOQ that is still stale is taken
  into the old excess, which the visit then replaces, so its request total can
  differ from the rule applied at the reset. Requests leave only once the
  sweep has visited every VOQ.

Timing details
  The lapse scan compares the head time as stored, and skips a VOQ whose head
  time is being written, since such a head is new. Quanta reach the held
  counts through one register, so a request leaves one cycle after the
  acceptance's compute cycle. The decision's balance-positive and
  depth-non-zero tests are formed in every forwarding lane before the
  forwarding multiplexers, and slice_sched forms its next state for both
  values of dec_next2, which picks one at the last multiplexer.

Selection and transmit timing
-----------------------------

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - S
     - selected VOQ in the slice_sched output register; banks read
   * - S+1
     - outcome decided, link credit reserved (L for a send, 1 for a header
       that takes the link at once), head, length and empty registered
   * - S+2
     - charge written; payload read of the head word and descriptor read
       issued
   * - S+3
     - payload word registered beside the macros; the sequencer issues the
       next word of the cell every cycle
   * - S+4
     - word registered in slice_tx
   * - S+5
     - first word at the tx pins

The sequencer reads and frees every word of a sent or trimmed cell, one a
cycle, so a trim also occupies L cycles. Only the first word of a trimmed
cell goes on, to the link or into the header side queue. The next selection
follows L cycles after a send or a trim and two after a release. When the
header side queue holds a header and a word of link credit is free at the
moment a selection is due, slice_sched delays the selection by one cycle and
that header takes the free slot in slice_tx.

Slice ports
-----------

voq_slice has the ports below. Every one but core_clk and the scan ports is
registered inside the slice next to its pin, so that top paths run register
to register. The scan outputs are tied low in the RTL and rewired by scan
insertion.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - core_clk
     - in
     - core clock
   * - core_rst_n
     - in
     - synchronous active-low reset from the hub's reset pipeline
   * - rx_valid, rx_ready, rx_data[255:0], rx_sop, rx_eop, rx_empty[4:0],
       rx_tag[15:0]
     - in, out, in
     - the slice's port cells, as rx{s}_* of voq_top
   * - tx_valid, tx_data[255:0], tx_sop, tx_eop, tx_empty[4:0], tx_trim,
       tx_tag[15:0], tx_credit
     - out, tx_credit in
     - the slice's fabric link, as tx{s}_* of voq_top
   * - gnt_valid, gnt_ready, gnt_voq[7:0], gnt_bytes[14:0]
     - in, out, in
     - grants from grant_steer, valid and ready
   * - req_valid, req_ready, req_voq[7:0], req_bytes[15:0]
     - out, in, out
     - requests to req_merge, valid and ready
   * - req_flush
     - in
     - one-cycle pulse after a fab_clk reset; starts the sweep
   * - cfg_lapse_limit[6:0], cfg_quantum[13:0], cfg_depth_limit[13:0],
       cfg_dest_enable[31:0]
     - in
     - static configuration, already limited to its legal range
   * - lapse_tick
     - in
     - one-cycle pulse from lapse_timebase
   * - evt_rx_cell, evt_tx_cell, evt_trim, evt_drop_framing,
       evt_drop_route, evt_drop_limit, evt_drop_header, evt_grant_sat
     - out
     - one-cycle event pulses for the counters, at most one per event and
       cycle
   * - sts_latency[3:0]
     - out
     - cycles from selection to the tx pins of a send, given for one cycle
       (the cycle after its first word is at the tx pins) and 0 in every
       other cycle
   * - sts_ready
     - out
     - high once the VOQ state banks are cleared after a reset
   * - scan_en, scan_in[7:0], scan_out[7:0]
     - in, in, out
     - scan; not registered

Unit connections inside a slice
-------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - timing and meaning
   * - acc_valid, acc_voq, acc_first, acc_len, acc_empty
     - slice_bufmgr to slice_credit
     - a complete, well-formed, routable cell offered for acceptance, one
       cycle; at most one in two cycles; acc_len is the length less one
   * - acc_refuse, acc_refuse_first, acc_refuse_len
     - slice_credit to slice_bufmgr
     - one cycle, in the acceptance's compute cycle; slice_bufmgr frees the
       refused cell's words
   * - look_addr, look_len, look_empty
     - slice_credit to slice_bufmgr and back
     - combinational read of the cell table at the forwarded head, in S+1
   * - dec_valid, dec_trim, dec_head, dec_len, dec_empty, dec_voq,
       dec_header
     - slice_credit to slice_bufmgr, slice_hdrq
     - registered, valid in S+2 for a send or a trim; dec_header says
       where a trimmed header goes (link, queue or nowhere)
   * - dec_next2
     - slice_credit to slice_sched
     - combinational in S+1: the next selection is due in S+2 (a release,
       or a cell of two words)
   * - dec_done, dec_len
     - slice_credit to slice_sched
     - registered, valid in S+2: a send or trim of length L, so the next
       selection is due in S+L
   * - eligible[VOQS-1:0]
     - slice_credit to slice_sched
     - flip-flop outputs
   * - sel_valid, sel_voq
     - slice_sched to slice_credit
     - the selection register (cycle S)
   * - link_credit, res_valid, res_words
     - slice_tx to slice_credit and back
     - the unreserved link credit count; a reservation decided in a cycle is
       counted from the next cycle on
   * - hdrq_empty, hdrq_full
     - slice_hdrq to slice_credit
     - queue state including headers on their way in
   * - hdr_avail, hdr_slot
     - slice_hdrq and slice_sched
     - a queued header can be read; hdr_slot in cycle X puts it in the tx pin
       register in cycle X+5 and reserves one word of link credit
   * - word stream
     - slice_bufmgr to slice_tx and slice_hdrq
     - the register beside the macros: valid, data, sop, eop, empty, trim,
       tag, VOQ, and whether a header goes to the queue
