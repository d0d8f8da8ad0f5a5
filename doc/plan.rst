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
   * - next-cell table
     - 256 x 16
     - slice_credit
     - first word, length less one and empty count of the next cell of the
       same VOQ, at each cell's first word
   * - free bitmap
     - 256
     - slice_bufmgr
     - one bit per payload word
   * - VOQ bits
     - 3 x VOQS
     - slice_credit
     - not empty, positive balance, lapsed
   * - held requests
     - 8 x VOQS
     - slice_credit
     - quanta requested and not yet sent
   * - header tags
     - 64 x 16
     - slice_hdrq
     - tag of each queued header, which also gives its VOQ

The next-cell table exists because a VOQ's next head must be written two
cycles after its selection. Walking the link table to the end of the cell
would take the length of the cell. The head cell's length and empty count sit
beside the head pointer, so that the decision reads them from the bank, and
the next-cell table carries them for the next cell, so that the head bank's
write in S+2 needs one lookup at the registered head and none after a macro
read. The head time moves to the tail bank to make room, and the lapse scan
reads the tail bank.

Slice units
-----------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - slice_classify
     - rx port registers, framing, tag to VOQ, route check, drops
   * - slice_bufmgr
     - free bitmap and free-address FIFO, payload write, link table,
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
The VOQ bits and the next-cell table are written in the write cycle, r+2,
except that a decision clears the lapsed bit in its compute cycle.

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
acceptances only, so the lapse scan is held off for at most two cycles in a
row and has at least half of all cycles. An acceptance into an empty VOQ
writes the head and head time without reading them, since its depth row
already says that the VOQ is empty.

The order of two operations on one VOQ is the order of their reads of the
bank that they share. Decisions and acceptances share the depth bank,
decisions and grants the credit bank. The ports allow one read each a cycle,
so the order is always defined.

Decision (selection in cycle S)
  In S the selected VOQ addresses the credit, head and depth banks. In S+1 the
  forwarded head row gives the head h with its length L and empty count, and
  h is registered to index the next-cell table in S+2. The outcome is send
  when the VOQ is not empty, its balance is positive, the header side queue
  is empty (for the holder below, the headers queued before its release have
  left), and the link credit count covers L. It is
  trim when the VOQ is not empty, the balance is zero or less and the lapsed
  bit, as it stands in S, is set. Otherwise it is release. Whether the VOQ is
  empty and whether its balance is positive are read from its not-empty and
  positive bits, unless the bank write of S+1 is to the same VOQ, in which
  case that write's own flags are used. slice_sched learns in S+1 whether the next selection
  comes in S+2 (release, or L = 2). The bytes (32 L less empty) are charged
  in S+1 and written in S+2: a send lowers the balance and the depth, a trim
  lowers the depth and raises the excess. If the depth reaches zero the VOQ is empty.
  Otherwise the next cell becomes the head with the lapse time of S+1. Every
  decision clears the lapsed bit, a release too.
  A release of a VOQ with a cell and a positive balance, when no VOQ holds
  link credit, makes it the holder: its VOQ number, its head's length and the
  queue count (hdrq_held, less a slot in S+1) are registered. The holder's
  send needs only that count to have run down by header slots, and every
  other decision compares the link credit less the held length with L.
  Queued headers keep the held length (link_reserve) free once the count is
  zero. The holder's next decision that is not such a release ends the
  hold.

Acceptance (offered in cycle n)
  The tail and depth rows are read, and in the compute cycle the depth limit
  is checked. A cell that would exceed DEPTH_LIMIT is refused and its words
  are freed. Otherwise the excess falls by the cell's bytes, and if it is now
  below Q, k = ceil((Q - excess) / Q) quanta are added to the excess and to
  the VOQ's held requests. The depth rises by the cell's bytes. In the write
  cycle a non-empty VOQ gets next-cell[tail] set to the new cell with its
  length and empty count, and an empty one gets the new cell as head, with
  the lapse time of the compute cycle. The new cell becomes the tail, and the
  not-empty bit is set.

Grant
  The balance rises by the grant, saturating at +32,767, and the positive bit
  follows.

Held requests
  Each VOQ has an 8-bit count of held quanta. A round-robin over the VOQs with
  held quanta picks one VOQ, takes its count in the next cycle and clears it,
  splits the count at the limit in the cycle after, and multiplies the
  quanta by Q into the request register in the third cycle after the take. A
  request carries at most floor(65,535 / Q) quanta (186 at Q = 352). The
  quanta beyond that are kept in a leftover register, and the same VOQ is
  taken again, with what it has gained meanwhile, as soon as the request
  register is free and before any other VOQ. Quanta that the VOQ gains while
  its request waits in the register are merged into it while the request
  stays within the limit, and are held otherwise. The limit is counted by
  repeated addition of Q after a reset or a change of Q, which takes at most
  187 cycles, and a request taken before then carries fewer quanta. A held
  count saturates at 255 quanta, and so does a taken count with its
  leftover. Only credit granted beyond what the VOQ has requested can take a
  count there.

Lapse scan
  Reads one tail row in each free cycle, in order. In the next cycle every
  non-empty VOQ of the row whose stored head time is LAPSE_LIMIT ticks or
  more behind the slice's 8-bit tick count gets its lapsed bit. A VOQ whose
  head time is written in the read cycle or in the compare cycle is skipped,
  since its head is new. The tick period of at least two cycles and the
  128-cycle scan keep the age below 256 ticks when it is read, so the 8-bit
  time never wraps unseen.

Sweep after a fab_clk reset
  req_flush clears every held request and the request register and marks
  every VOQ stale. A stale VOQ's excess restarts from balance less depth at
  whichever comes first, its sweep visit or its first acceptance. An
  acceptance into a stale VOQ also reads the credit bank, so a grant waits
  one cycle then, and it only restarts the excess and marks the VOQ
  restarted. The visit of a VOQ that is still stale restarts the excess, and
  the VOQ stays under the sweep while it holds a cell and its excess is below
  Q, each further visit adding quanta by the same rule as an acceptance. A
  restarted VOQ is visited in the same way even if it is empty by then, and
  so is a VOQ that the visit before left below Q (sweep_more), so the cells
  accepted before the visit are requested for. The second rule covers a cell
  accepted just before the visit, whose write comes after the visit has
  cleared stale, so that restarted is never set, and which can leave before
  the next visit. A trim of a VOQ that
  is still stale is taken into the old excess, which the visit then replaces,
  so its request total can differ from the rule applied at the reset.
  Requests leave only once the sweep has visited every VOQ.

Timing details
  The macro reads take about 240 ps of the 909 ps cycle at the slow corner,
  so the compute stage keeps as little as it can behind them. Each bank picks
  its reader's lane, the history of the write in the read cycle and the
  forwarded write with one-hot selects decoded from flip-flops, so that the
  macro's data passes one AND-OR level. The decision
  takes its balance and depth tests from flip-flops that are loaded in S
  with the values that the selected VOQ's bits take at the end of S, and its
  lapsed bit as it stands in S. It compares the link credit with every
  length before the head's length arrives, and charges the balance and depth
  by adding the low byte alone while both candidates for the upper bits are
  formed. The terms that slice_sched needs from the decision are formed for
  every head length, and slice_sched picks them with the length. The next
  head is looked up in S+2 from an address register inside
  the next-cell table, and the depth bank's write data are selected by
  flip-flops of their own. Every VOQ bit changes in the write cycle of its
  operation, and an acceptance in its write cycle also makes its VOQ eligible
  as if the not-empty bit were set, so that a new cell is eligible in the
  cycle after its compute cycle. This holds even when the cell is refused,
  which can only lead to a release. Quanta pass
  through one register between the acceptance's write cycle and the held
  counts, and the count that an add starts from is read in the cycle before
  the add. slice_sched forms its next state for both values of due,
  which picks one at the last multiplexer.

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
follows L cycles after a send or a trim and two after a release. While the
header side queue holds a header and a word of link credit is free at the
moment a selection is due, slice_sched gives that header the slot and delays
the selection by one cycle, so queued headers leave back to back ahead of the
next selection. A decision sends only when the queue, counted from each
header's decision, is empty, and otherwise releases. The queue then drains
at the next due cycle, which keeps a cell behind every header trimmed before
its decision.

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
   * - dec_valid, dec_trim, dec_head, dec_len, dec_empty, dec_voq,
       dec_header
     - slice_credit to slice_bufmgr, slice_hdrq
     - registered, valid in S+2 for a send or a trim; dec_header says
       where a trimmed header goes (link, queue or nowhere)
   * - next2_table, decide_len
     - slice_credit to slice_sched
     - combinational in S+1: for each head length, whether the next
       selection is due in S+2 (a release, or a cell of two words), and the
       head's length less one, which picks the entry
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
     - the link credit count held at 255, less the pending reservation; a
       reservation decided in a cycle is counted from the next cycle on
   * - room_table
     - slice_credit to slice_sched
     - combinational in S+1: for each head length, whether a word of link
       credit is left beside the decision's reservation, so that a queued
       header can take a slot
   * - link_reserve
     - slice_credit to slice_sched
     - formed from flip-flops: the words held for a released VOQ, which a header
       slot outside a decision cycle must leave free
   * - hdrq_empty, hdrq_full, hdrq_held
     - slice_hdrq to slice_credit
     - queue state and count, including headers on their way in
   * - hdr_avail, hdr_slot
     - slice_hdrq and slice_sched, hdr_slot also to slice_credit
     - a queued header can be read beside the slot of this cycle; hdr_slot in
       cycle X puts it in the tx pin register in cycle X+5 and reserves one
       word of link credit
   * - word stream
     - slice_bufmgr to slice_tx and slice_hdrq
     - the register beside the macros: valid, data, sop, eop, empty, trim,
       tag, VOQ, and whether a header goes to the queue

Floorplan
---------

The block is a long row. From west to east it holds u_slice0 to u_slice3,
the hub, and u_slice4 to u_slice7, with a north strip between the slices and
the north edge and a south strip between the slices and the south edge. The
strips hold the top's port buffers and the pipeline stages of the buses that
run along the row. Every size below is computed by the floorplan scripts from
the synthesised netlist of the run named with it, so a change of RTL moves
the die without a change of script. Rows are 0.27 um high and sites
0.054 um wide, and heights are whole multiples of 2.16 um so that macros
placed on the row grid keep their pins on the M4 tracks.

Slice size
~~~~~~~~~~

The slice core is sized for 53% utilisation once the clock tree and timing
repair have been added. Scan flops are counted at their own area, because the
netlist holds plain flops until the scan stage swaps them, and the standard
cells get 15% of growth for the clock tree and repair:

.. math::

   A_{core} = \frac{1.15\,(A_{cells} + A_{scan}) + A_{macros}}{0.53}

The core is made square unless the macro column needs more height (two
payload macros, the state bank above them and two channels of 10 um). Both
sides are rounded up to 2.16 um.

.. list-table:: slice size, run L
   :header-rows: 1

   * - quantity
     - value
   * - synthesised cells
     - 67,351
   * - flip-flops (all scan flops after the scan stage)
     - 11,738
   * - standard cell area from synthesis
     - 8,852.0 um2
   * - added by the scan flops
     - 855.7 um2
   * - macro area (3 fakeregfile_64x64, 9 fakeregfile_128x64,
       fakeram7_256x34, fakeram7_64x256)
     - 5,161.5 um2
   * - core area at 53%
     - 30,802.6 um2 (30,988.9 after rounding)
   * - slice core
     - 174.96 x 177.12 um
   * - utilisation after placement, before the clock tree
     - 49.2%

The plan's first estimate was a core of about 145 x 135 um from 21,000
cells. The RTL synthesises to about three times as many cells, so the slice
is larger and the die longer than that estimate.

Slice macros and pins
~~~~~~~~~~~~~~~~~~~~~

The payload datapath is bit-sliced into four columns of 64 bits. Each column
holds its bank A and bank B fakeregfile_128x64 stacked at the column's east
side, above a south band for slice_classify and slice_bufmgr logic. The
floorplan finds the column of each payload macro by tracing its write data
back to the rx_data bits, so rx bits enter under the column that stores them
and tx bits leave above it. The four state banks sit at the north edge above
the columns, the descriptor in the north-east corner, and the header side
queue against the east edge with a 20 um channel of its own in front of its
521 pins, since its write data comes from all four columns. Every macro is
placed R0, which puts the fakeram pins on its west edge facing the logic of
its column. Macros lie flush with a core edge or
leave at least 10 um to the next macro or edge, and rows stop 2 um short of
every macro.

.. list-table:: slice pins
   :header-rows: 1

   * - pins
     - edge
     - position
   * - rx_data[64c+63:64c]
     - south
     - under payload column c, in bit order
   * - rx_valid, rx_ready, rx_sop, rx_eop, rx_empty, rx_tag
     - south
     - under the header queue's channel
   * - tx_data[64c+63:64c]
     - north
     - above payload column c, in bit order
   * - core_clk
     - north
     - the centre of the edge, on M5
   * - tx control, tx_credit, gnt, req, cfg, lapse_tick, evt, sts,
       core_rst_n, req_flush, scan
     - north
     - spread along the whole edge between the tx_data groups

Horizontal pins are on M4 and vertical pins on M5, at least two tracks apart.
The control pins are spread along the north edge because each of them meets a
strip stage or a port buffer in the top's north strip. Packed over the header
queue's channel, about 200 of them came within 35 um of each other, and in
run G the top's global routing overflowed above those pins of u_slice3 and
u_slice4 (9,301 in all, most of it on M2 and M4). With the pins spread, run M
routed globally with no overflow, although its RTL had changed as well.

Top size
~~~~~~~~

The slices are placed as blocks from the slice's abstract, with a channel of
10.8 um between neighbours and on each side of the hub. The hub is sized to
hold all of the top's synthesised logic at 53% with the same 15% growth, over
the core height, with 30 um at least. The strips are 10.8 um, inside the
specification's 12 um for plain top channels. Slices sit on a 0.432 um grid
in x, a whole number of sites and of M5 tracks, so their pins stay on the
top's tracks.

.. list-table:: top size, run M
   :header-rows: 1

   * - quantity
     - value
   * - top cells from synthesis
     - 29,231
   * - top standard cell area from synthesis
     - 4,013.2 um2
   * - slice block (run L)
     - 177.12 x 179.28 um
   * - hub width
     - 45.36 um
   * - strips and channels
     - 10.8 um
   * - core height (slice height and two strips)
     - 200.88 um
   * - die
     - 1,550.45 x 202.61 um

In run M the hub needs 1.15 x 4,013.2 / 0.53 / 200.88 = 43.3 um, rounded up
to 45.36 um. The core is eight slices, eight channels and the hub wide
(8 x 177.12 + 8 x 10.8 + 45.36 = 1,548.72 um), and the die adds a margin of
0.864 um on every side. The same rule on the slice of run BJ (185.76 x
185.76 um) and its top logic gives a hub of 43.20 um, a core of 1,615.68 x
207.36 um and a die of 1,617.41 x 209.09 um, as in runs AP to AT.

Port pins of the rx and tx buses are placed straight across the strip from
the slice pins that they feed, rx on the south edge and tx on the north edge,
so those nets cross the strip without turning. core_clk sits at the north
centre of the hub. The grant, request, AHB-Lite, reset, fab_clk and scan pins
are spread along the north edge above the hub.

Every layer from M1 to M6 is blocked over each slice, so the top routes over
a slice only on M7, which runs north to south in this kit. Every east-west
top net therefore runs in a strip or through the hub.

Clocks
------

core_clk enters at the north centre of the die. The top's tree runs along
the north strip to the core_clk pin at the centre of each slice's north edge,
and to the registers of the hub and the strips. fab_clk also enters at the
north centre and clocks only the hub's fab_clk logic. The insertion budget
from the block pin to every sink and the skew over all sinks are the
specification's:

.. list-table:: core_clk insertion budget
   :header-rows: 1

   * - part
     - budget
   * - block pin to each slice's core_clk pin
     - 300 ps
   * - slice pin to every register and macro in the slice
     - 250 ps
   * - margin
     - 45 ps
   * - total
     - 595 ps
   * - skew over all sinks, slices and macros included
     - 100 ps

In run M's die about 690 um of trunk runs from the pin to u_slice0 and as
much to u_slice7, which does not fit 300 ps with RVT buffers at minimum
width. The trunk therefore uses LVT clock
buffers and a non-default rule of double width and spacing on M6 and M7. The
registers of the hub and strips are balanced to the mean arrival inside the
slices. The SRAM clock pins hang on the register tree, not on a separate
macro tree, because the tree builder otherwise clocks the SRAMs well ahead of
the flops around them.

The top is balanced at the slow corner, with chains of BUFx4 (LVT) delay
buffers in front of the strips' branches and taps. Their delay falls by a
factor of 1.77 from SS to FF, while the slices' own latency, which is
largely wire, falls by 1.31 to 1.39 (184.0 to 266.9 ps at SS, 132.2 to
203.8 ps at FF behind the clock pin, run BE), and the trunk's by 1.36. Up
to run AL the hub's tap was fed from the root through about 300 ps of
delay buffers: flat timing of run AL read 98.0 ps of skew at SS and
135.5 ps at FF, the hub's registers 12 ps before the slices' median at SS
and 75 ps before it at FF (runs/top_cts_1.rst).

The hub's tap is therefore fed by a leg of its own from the root, built as
the trunk is: five BUFx12f repeaters, the first beside the root, and about
610 um of wire folded up and down across the hub on the vertical layers,
one repeater short of a slice pin's path, since the hub's tree is deeper
than a slice's. The goal of the balance is the slices' mean internal
arrival (the slow view's shortest and longest clock tree path) behind the
latest slice pin, plus 10 ps, since every tap balanced at SS came about
40 ps before the slices' mean at FF on the global routes. On run AL's
placement the hub then came 3 ps before the slices' mean at SS and 36 ps
before it at FF on the global routes, with the slice pins where they were
(runs/top_cts_1.rst). The hold round's clock window then keeps every top
register within the skew limit of the slices' sinks at both corners, from
the slice's own sinks at each corner (build/voq_slice/reports/
final.sinks.slow.txt and final.sinks.fast.txt), and short of the insertion
limit at SS.

The hub's leg is padded to the goal less 57.5 ps. On run AP's extracted
routes its four folded wires took 255.4 ps against 190.5 ps estimated on
M6, and the hub's registers came at 598.0 ps mean at SS (up to 611.7 ps,
past the insertion limit) against 540.5 ps on placement. The other taps
came between 37 ps early and 3 ps late, inside the slices' own spread, and
keep the goal.

The balance rests on the placement estimate with clock wire on M6. Up to
run AN the stage also routed the block globally and trimmed whole delay
buffers off each tap to the goal on those routes; on run AN's detailed
routes the placement estimate was the nearer (slice pins 324.9 to 327.5 ps
on placement, 353.1 to 356.3 ps on the global routes, 314.0 to 337.0 ps
extracted), and the hub, trimmed by two buffers, came 40 ps before the
slices' mean. The trim is gone. The tree builder's leaves can take
registers far apart in the narrow strip (13 registers across 198 um on one
leaf in run AN, 625.7 ps at SS), so a leaf whose loads span more than
40 um is split into copies among them, as the clock gates are. A pad chain
that overshoots by more than 10 ps loses buffers again (fab_clk's root:
680.5 ps for a goal of 570.7 ps, 577.0 ps after the trim; trial 7 in
runs/top_cts_1.rst).

Clock gates sit behind the clock_gate wrapper of ICGx1_ASAP7_75t_R with the
test enable on scan_en. The flow estimates clock wires on M5 rather than on
the platform's average layer.

The slice's tree is built in four steps:

- Each clock gate is split by location into copies of ICGx4_ASAP7_75t_SL.
  A copy drives at most 16 registers within 20 um directly, and every copy
  takes the gate's enable and test enable. Every gated register is then one
  gate delay below the tree. A gate with a small tree of its own below it
  put its registers up to 110 ps behind the free registers and left 112 ps
  of clock slew on the leaf wires (run Y).
- The tree builder makes one tree for the gates, with leaves of at most 8
  gates within 30 um, and one for the free registers. It pads the root of
  the register tree to balance the two.
- A leaf more than 40 um from its driver moves to the nearest driver of
  its level if that one stands at least 15 um nearer. Leaves still far get
  a copy of their driver among them, fed by a copy of the driver's parent
  beside the parent. In run BG one driver took leaves up to 114 um away
  and 610 gated registers came 60 ps after the rest; in run BH the copy
  hung on the parent's own net stretched it to 159 um, and the 419
  registers below that parent came 44 ps after the rest and failed the
  port skew limit. Fed beside the parent, that branch came 11.7 ps after
  the rest on run BI's global routes (runs/slice_full_9.rst).
- The SRAM clock pins are taken off the clock net before the tree. After
  it each SRAM gets a leaf buffer of its own, placed at the SRAM's pin edge
  and driven from the input net of a register leaf, the one whose driver
  stands nearest to the buffer. Its two clock pins load 25 fF each, and
  hung on a register leaf they left 82.7 ps of clock slew at TT on that
  leaf's far registers (run BA). Chosen by the leaf nearest the pins, one
  payload SRAM's buffer hung 49 um from its net's driver and its clock came
  266.9 ps behind the slice pin at SS, against 200.6 to 250.1 ps for 98% of
  the sinks (run BE).

The test enables of the gates and their copies are fed by a buffer tree
built by location in the same stage, with leaves of at most 12 pins within
30 um. On the placement repair's scan_en nets, some 70 copies shared one
buffer across the slice and routed at up to 433 ps of slew (run BA).

The slice's timing views for the top are written from the routed slice, one
corner a session.

The top's trunk legs run east to west on M6. The global router can leave a
clock net's layer range while it clears overflow, and in run AE it put one
west leg on M4, which made the west slices 42 ps late. The global route
stage therefore moves every long horizontal guide of a trunk net that lies
off M6 to M6, and the trunk, tap and delay buffers are fixed once the tree
is built.

Each half of the row and the hub's leg have a root buffer of their own on
the port's net. With one root for all three, its net ran 302 um and the
west half's slice pins came 15 ps after the east half's on run AO's
extracted routes. The ECO round's skew trim, which swaps the trunk buffer
of an early slice to a slower threshold voltage, keeps no swap that puts
that slice's latest sink, from the routed slice's own sinks, over the
insertion limit: in run AO it took the slices' latest sink to 611.3 ps.
The hold round moves a register that comes after the clock window to
another leaf within 60 um, and a leaf takes at most two: without a limit
run AO's leaves took up to 628.6 ps and 226 ps of clock slew
(runs/top_route_12.rst). A move is kept only while the register's inputs
keep the setup floor, and the moved registers' clock shifts count in the
hold needs of the paths that they launch: run AP, routed with the root
buffers, the trim and the limit of two, moved 18 registers by clock
arrival alone, and its sign-off run missed setup by 65.3 ps at one moved
register and hold by up to 72.2 ps behind others (runs/top_route_13.rst).
With the move test, runs AR and AS met setup at the moved registers, but
their routes shifted the other registers of the same taps (below).

Power grid
----------

.. list-table:: supply straps
   :header-rows: 1

   * - layer
     - slice
     - top
   * - M1, M2
     - 0.018 um rails on every row
     - the same in the strips and the hub
   * - M5
     - 0.12 um straps at a 2.7 um pitch, and 0.12 um at 2.16 um over every
       macro to reach its M4 supply pins
     - 0.12 um at 5.4 um
   * - M6
     - 0.288 um straps at a 4.32 um pitch, which are the slice's supply pins
     - 0.288 um at 4.32 um
   * - M7
     - none
     - 0.544 um at 10.8 um over the whole row, joined to each slice's M6 pins
   * - M8, M9
     - none
     - 1.6 um straps, a strap of each net every 10.8 um, with the block's
       supply pins on the M9 straps

The M6 to M7 vias are placed with a cut pitch of 0.34 by 0.08 um and the M8
to M9 vias with 0.114 um, because the default via arrays break the kit's cut
spacing rules. The chip grid feeds the M9 straps along their whole length.

The power stage lays M8 and M9 at 21.6 um a net, and a stage after the
third hold round, on the routed database, adds a strap of each net halfway
between the old ones, of the same width, with V7 arrays on every M7 supply
strap that a new M8 strap crosses and V8 arrays at every new M8 and M9
crossing (flow/pdn_mesh_voq_top.tcl). The new M9 straps are supply pins as
well. It adds supply shapes above M7 and cuts on the M7 supply straps only,
so no cell moves and no signal wire changes. Over a slice, M7 and M9 both
run north to south and only M8 joins them: at 21.6 um a slice's current
climbed up to 10.8 um of M7 and ran up to 10.8 um along M8, and the top's
drop at the slices' straps read 2.67% on VDD and 3.35% on VSS with each
slice's current spread over its straps (scripts/ir_spread.py on run AT),
and 1.00% and 1.08% with the new straps (runs/top_route_16.rst).

The specification's static IR-drop limit of 3% a rail is shared out as 1%
inside a slice and 2% in the top grid, since the drop of a slice adds to the
drop of the top grid that feeds it. The specification's current assumption
is 1.0 mW for each SRAM other than a 256x64 macro, which the block does not
use, so the 14 macros of a slice draw 14 mW. The sign-off power check reads
119.3 mW for a slice (run BJ) and 968.0 mW for the top (run AT), at the
typical corner with the bench's workload activity.

The sign-off drop check feeds a hardened block's current in through one
node, tied to the centre of each of its pin shapes, so each slice's whole
current enters at the middle of its M6 straps, one column at the slice's
centre, and it reads the top's drop there. The project's own check
(scripts/ir_spread.py, `make own-ir_spread`) stands in for it: it takes
the slices' supply pins off their nets and puts in a load for each 5.4 um
segment of each M6 strap, drawing the power of the slice's cells whose
boxes lie nearest to that segment, from the slice's sign-off power list
scaled up to its run's power figure, with the top's cells at their own
power from the top's list, and OpenROAD's solver on the top's final
database with the kit's layer resistances.

Constraints
-----------

Each level has one SDC for each mode, func and shift, read from the project's
root. Times are in ps and capacitances in fF. Every port delay counts from
the mean clock arrival at the registers, so the budgets stay right once the
tree is built.

.. list-table:: voq_top, func
   :header-rows: 1

   * - clock or interface
     - constraint
   * - core_clk
     - 909 ps, setup uncertainty 30 ps, hold 8 ps
   * - fab_clk
     - 1,250 ps, setup uncertainty 35 ps, hold 8 ps, asynchronous to core_clk
   * - port cells (rx)
     - 410 ps outside the block on core_clk
   * - fabric links (tx, tx_credit)
     - 500 ps on core_clk, 10 fF on every tx output
   * - grants and requests
     - 560 ps on fab_clk
   * - AHB-Lite
     - 620 ps on fab_clk
   * - core_rst_n, scan_en, scan_in, scan_out
     - 455 ps on core_clk
   * - fab_rst_n
     - 625 ps on fab_clk
   * - every input and output
     - driven by BUFx4_ASAP7_75t_R, 4 fF on outputs
   * - every cell and net
     - derates of 5% early and late

The resets and the scan ports have no budget of the specification. They are
given half a cycle of their clock outside the block.

voq_slice has one clock, core_clk, with the same period and uncertainty.
Every slice port except the scan ports is registered beside its pin, so the
slice gives every port a budget of 600 ps outside it, which leaves the top
its port buffers, the strip stages and up to 600 um of strip wiring within
the cycle. The four SRAM types have only a typical view, so their cells are
derated by a further 10% early and late. In shift both levels run their
clocks at 10 ns, in phase, with scan_en held high and 2 ns outside the block
at every port but the top's resets, which keep their func budget under the
909 ps bound to the synchronisers' first stages.

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - exception
     - where
     - reason
   * - scan_en held at 0 by case analysis
     - func, both levels
     - scan_en is low outside scan shift
   * - scan_en held at 1 by case analysis
     - shift, both levels
     - scan_en is high throughout scan shift
   * - set_max_delay 909 -ignore_clock_latency and set_false_path -hold to
       the D pin of every synchroniser's first stage
     - func, voq_top
     - the first stage samples a bit of the other clock or a reset pin, and
       the bound keeps the crossing within one core_clk period
   * - the same bound from the grant and request crossing FIFOs' word
       registers to the reading clock
     - func, voq_top
     - a word is read only once the Gray write pointer has crossed, so it has
       been stable for at least two cycles of the reading clock
   * - the same bound from the held AHB-Lite address, write flag and write
       data to core_clk, and from the read data register to fab_clk
     - func, voq_top
     - both sides hold these registers until the handshake has crossed
   * - the same bounds, with no hold check, to the first stages, from the
       crossing FIFOs' words and from the held AHB-Lite registers and the
       read data register
     - shift, voq_top
     - in shift every flop takes its scan input and no chain passes between
       the two clocks, so a value that crosses between them through a D pin
       is never taken; the tester's in-phase clocks would otherwise time,
       at their closest edges, paths that carry data only in func
   * - the same bound on scan steps between core_clk and fab_clk, through a
       flop's SI pin or a slice scan_in pin
     - the flow's own timing sessions of voq_top only
     - the flow's timer times these steps with scan_en free, at the closest
       edges of the two clocks. They carry data only in shift, where both
       clocks run in phase, and the sign-off modes find no such path

No path is declared false as a whole, and no clock group is used, so every
crossing keeps a bound.

RTL freeze
----------

The RTL is frozen at commit 021327b. From then on an RTL change needs a
reason from a report, a review or a failing test, and its commit names that
reason. Every layout of the frozen RTL starts from synthesis.

Synthesis
---------

Both levels are synthesised by Yosys with every module kept as its own
boundary. Each register of the RTL keeps a flop of its own, named after the
register, so that sign-off's rtl check can compare the netlist with the RTL
register by register. Three steps of the stock Yosys script are held back
for this:

- Flops with the same inputs are not merged, because they differ from an
  unknown start (store and evt_rx_cell in slice_credit, for example).
- The width reduction leaves flops alone, so that sign bits stay separate
  (offset_two[17:15]).
- No flop in front of a table read is folded into the read port, which
  would leave an unnamed copy of the read pointer (pop_ptr in
  slice_bufmgr_walk and slice_tx).

The top keeps the RTL's state encoding: with every flop kept, Yosys's fsm
pass left the three state flops of hub_ahb beside their one-hot recoding,
and the rtl check paired neither them nor access_request, whose next state
they feed (run AH's sign-off run). The slice's recoded phase register of
slice_sched pairs, so the slice keeps the pass.

Flops that nothing reads are removed once the logic is mapped. This costs a
few dozen flops in the slice, and four in the top, where the Gray pointer
bits of the crossing FIFOs that equal a binary pointer bit now stay apart.

Timing repair after routing
---------------------------

The slice is repaired twice on its detailed routes' own parasitics, each
round in a stage of its own (eco and eco2). A round extracts the routes and
reads them for the slow and fast corners. It first swaps cells on failing
setup paths to a faster threshold voltage, with 10 ps of setup margin. Each
step takes up to three cells on every path below the margin, those shared
by the most such paths first, and RVT goes to LVT and LVT to SLVT within the
SLVT share. The flavours of a cell share their footprint and pins, so the
routes stay as they are and the timing on the extracted routes stays exact.
A swap that brings a hold path below its slack before the pass, or below
10 ps, is taken back. Where setup, hold, slew or capacitance misses remain,
the round then repairs slew, setup and hold with 25 ps of setup and 12 ps of
hold margin, legalises only new and resized cells, routes again as below,
extracts the new routes and ends with another threshold-voltage pass. A
round that finds no miss after its first pass writes the routes unchanged.

The swaps are made with replace_cell while no incremental global route is
open. The resizer's own repair on a routed database hands every net that it
touches to the incremental global router, which drops the nets' wires when
it closes (147 nets for 63 swaps in run BE's first try) and stops the tool
when no incremental route is open. A net without wires counts as a miss.

Extraction drops the detailed router's patches from the database, so the
stage never writes a database after it. A round writes its routes before
extracting them, and the stage ends with its swaps as a list, which a second
session (flow/eco_apply.tcl) makes on the database from before the
extraction. Run BE's first sign-off run, on a database written after
extraction, found 20,261 M2 min-area misses.

In run BC the placement estimate read the worst routed path (the next-cell
table's read select into u_head_bank) about 40 ps short, so two routing
rounds left it at -9.7 ps.

In a routing round, nets that the repair touches are estimated from their
placement, with the SPEF read over the estimates for the others. Without
an estimate the resizer takes a new net for a wire of no length, and a
round repaired to 10 ps of margin read -21.8 ps once routed (run BC). An
incremental global route updates the guides of the nets that the repair
touched. Every wire is then destroyed and the
detailed router retraces every net on its guides, so that untouched nets,
clock leaves included, keep their routes closely.

The top's round reroutes nothing. It swaps cells between threshold
voltages for setup, swaps the trunk buffer of a slice whose earliest sink
lies more than the skew limit before the latest sink, swaps the driver of
each pin over its slew limit to a faster threshold voltage, and swaps cells
on failing hold paths to slower ones where their setup slack allows and no
pin goes over its slew limit. The setup swaps are chosen in one session
and made by odb in a second, because repair_timing needs the incremental
global router, which takes the wires off the swapped cells' nets (run AF).
The second session extracts the routes to judge the other swaps, so a
third session makes every swap on the routed database and writes it: run
AH's database, written after extraction, had lost every router patch, and
sign-off counted 36,630 V1 enclosure and 1,505 corner spacing misses in its
GDS.

The top's shift hold is repaired twice: on placement estimates after the
tree, and on the global routes after the func repairs (flow/
global_route_shift_voq_top.tcl), with 25 ps more margin between the two
clocks than inside one. The two trees are built apart, and once routed the
gap between their insertions at the hub moved by 21.7 ps (run AG: +1.9 ps on
the global routes, -19.8 ps on the detailed routes), which is common to both
ends of a path inside one clock. The global route stage repairs slew with
25% margin, since pins at 306 to 319 ps there came to 402 to 434 ps on the
detailed routes of run AG.

The top then has a hold round of its own (flow/hold_voq_top.tcl), after
the ECO round and before fill. It times each mode at each corner in a
session of its own, as sign-off does, with the parasitics read before the
constraints: the port budgets take as their reference the register nearest
the mean clock arrival when the constraints are read, so a session that
reads them first, or loads both corners, times the ports against another
register. Run AI's final top, read that way, showed +3.7 ps of hold where
sign-off read -30.2 ps at FF on u_slice4's rx inputs; the register that the
flow took came 382.3 ps into the tree at FF, the one that sign-off took
295.8 ps. The round's five sessions (func and shift at the slow and fast
corners, func at the typical corner) read run AI's database within 0.5 ps
of sign-off's figures. It then puts a chain of the kit's hold buffers
(HB1xp67 to HB4xp67, each sized up before another is added) at every
endpoint below 8 ps of hold at any corner, as long as 25 ps of setup slack
stays at the slow corner; a buffer halfway along each net with pins over
the slew limit; and a clock buffer halfway to the register clock pins over
57 ps at the typical corner, on either side of the net's driver. The
clock's move at each register is counted into the hold needs at its data
pins, and the paths of registers whose clock came earlier are timed again.
Only the new cells are legalised, and the incremental global route and the
detailed router route the changed nets on the routed database, whose other
wires and patches stay, since the round never extracts. The stages before
the ECO round still read their constraints before any parasitics, so the
round takes up what their hold repair missed at the ports (992 endpoints in
run AJ, runs/top_route_9.rst).

Before its clock buffers, the round holds the top's registers to a clock
window at both corners. A stage of its own times the routed slice alone,
at SS and at FF in a session each, and gives the earliest and latest sink
behind its clock pin (184.0 and 266.9 ps at SS, 132.2 and 203.8 ps at FF
for run BE). With the slices' clock pin arrivals from the func judges at
each corner, a top register must come no earlier than the latest slice
sink less the skew limit, and no later than the earliest slice sink plus
the skew limit or the insertion limit, each with 10 ps kept for flat
timing, which read the top's registers up to 8.5 ps earlier than the flow
in run AK. A group of early registers on one clock net, early at either
corner, gets a clock buffer in front (up to three), each kept only while
the group's latest register stays inside the window at both corners; the
FF arrivals in the round's own session are the earliest arrivals, scaled
from the early derate to the late one. A late register moves to the
nearest leaf of the same clock branch, within 60 um, whose driver leaves
it inside the window at both corners.

The round also puts repeaters on every top net that reaches a slice input
more than 100 um from its driver, evenly along the way. The slice's views
are scalar in input slew, so such a wire is timed at the top without the
slew that it gives the slice's first cells: in run AL the hub's scan chain
reached u_slice7/scan_in[1] 189 um past its last repeater with 221.7 ps of
slew, and flat timing read -24.7 ps on that step where the views read
+44.2 ps; 194 slice inputs lay more than 100 um from their drivers. The
hold repair counts from those pins' arrivals before their repeaters. A buffer
left without a load is removed. In run AK, flat timing read 135.9 ps of
skew between 26 registers of u_grant_steer's side 1 behind two clock gate
copies at 470.0 ps and u_strip_status/g_lane[1].u_lane/link_data[60] at
605.9 ps, which sat 160 um from its leaf buffer behind a repair buffer and
the round's own clock buffer.

The round runs three times. The second and third rounds read the routed
database of the round before, with parasitics extracted from it in a
session that writes no database (flow/extract.tcl), since the routing of
each round moves the slack of endpoints that it did not touch. Both keep
10 ps of setup at SS and 50 ps at every slice input pin, where the scalar
views leave out the slew of the top's wire: in run AR the scan step into
u_slice0/scan_in[5] read -2.9 ps through the views and -45.1 ps flat. The
third round makes no clock edit. A move that empties a leaf buffer
removes it, and the router then routes the net above it again, which in
run AS took 66 registers of the same tap 12 ps later at FF, where the
second round's judges had left them 10 to 20 ps of hold. Run AT, after
the third round, met 7.6 ps of hold at FF and 7.9 ps of setup at SS in its
final judges, and flat timing read +4.7 ps and +2.8 ps
(runs/top_route_15.rst).

The slice is closed with a BUFx4 driving each of its inputs, and its
timing views are scalar in the input slew, while the top drives 1,435 slice
pins with more than 60 ps of slew at SS (run AK, the worst
u_slice0/scan_in[7] at 816.4 ps), and run AK's electrical check passed
with them. Only flat timing sees the slice's input buffers slow down behind a
slow edge: at u_slice7/scan_in[1], 221.7 ps at the end of 187 um of wire,
it read the scan step into the slice at -24.9 ps where the views gave
+44.2 ps. A driver at each such pin (a BUFx4 at the pin, or a BUFx6f of
the SLVT flavour halfway along a wire over 100 um) was tried in run AM and
not kept: it left that step at -18.2 ps, because the slice's own input
buffer still took 100.4 ps to drive its wire inside the slice, and with
its 1,434 drivers run AM's final database had two clock pins over 60 ps at
TT and a pin over the slew limit at SS, which run AL's, without them, did
not (runs/top_route_10.rst).

A new global route of every net moved the leaf clocks of the input
registers by tens of ps and lost about 60 ps of hold (run Y). Keeping the
wires of untouched nets and routing only the changed ones broke the
detailed router in both tries (run Y, run BA). At the top, the hold round's
route of the changed nets alone, on a database that had never been
extracted, converged to 0 violations in 28.8 minutes at eight threads
(1,000 new cells, run AJ).
