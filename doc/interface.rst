Schladming-VOQ interface specification
======================================

Schladming-VOQ is the trim-enabled virtual output queue ingress of the
fabric-access line card chip. The block voq_top holds eight port slices
(voq_slice, instances u_slice0 to u_slice7) and a hub. Each slice accepts one
port's 256-bit cell stream at one word per core cycle, keeps every cell in one
of VOQS virtual output queues (VOQs), and sends it on its own 256-bit fabric
link once the fabric has granted credit to that VOQ. A head cell that waits
too long without credit is trimmed. Its payload is freed and its first word
leaves as a one-word trimmed header. The hub holds the crossing to the fabric
clock, the grant and request paths, the lapse timebase and the AHB-Lite
register block.

This document gives everything that can be seen at the ports of voq_top and
in its registers. Cycle counts that it states are exact for the RTL and are
what the testbench checks. Where the text leaves an order free, the testbench
must accept every order.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - core_clk
     - in
     - 1.1 GHz core clock (0.909 ns) of the slices, hub_regs, grant steering,
       request merge and lapse timebase
   * - core_rst_n
     - in
     - active-low reset of all core_clk logic, asynchronous to either clock
   * - fab_clk
     - in
     - 800 MHz fabric clock (1.25 ns) of the AHB-Lite slave and the fabric
       side of both crossing FIFOs, asynchronous to core_clk
   * - fab_rst_n
     - in
     - active-low reset of all fab_clk logic, asynchronous to either clock

Each reset input is synchronised in the hub. A reset must be held low for at
least 16 cycles of its own clock with that clock running. Every flip-flop is
reset synchronously or not at all. The hub's logic of each domain enters and
leaves reset on the third rising edge of its clock after the reset input
changes. The slices follow the core reset later, by two core cycles for each
slice position away from the hub. Counting the first rising edge of core_clk
after core_rst_n changes as edge 1, each slice's ports follow the reset at
these edges:

.. list-table::
   :header-rows: 1

   * - slice
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - first edge after core_rst_n falls that samples rx{s}_ready low
     - 13
     - 11
     - 9
     - 7
     - 7
     - 9
     - 11
     - 13
   * - first edge after core_rst_n rises that counts a tx{s}_credit pulse
     - 12
     - 10
     - 8
     - 6
     - 6
     - 8
     - 10
     - 12
   * - first edge after core_rst_n rises that samples rx{s}_ready high
     - 142
     - 140
     - 138
     - 136
     - 136
     - 138
     - 140
     - 142

Reset of core_clk logic alone
  Every stored cell, VOQ state, link credit count, held request, event
  counter, configuration register and the latency maximum is discarded. Grants
  and requests in both crossing FIFOs are discarded. After core_rst_n rises,
  each slice writes every row of its VOQ state banks (128 core cycles).
  rx{s}_ready and tx{s}_valid stay low until the slice's own clearing has
  finished, at the edge given in "Clocks and resets". Until it has finished
  in every slice, gnt_ready and req_valid are low and an AHB access to any
  register ends with an ERROR response. An access can still end with ERROR a
  few fab_clk cycles after the last rx{s}_ready has risen (one issued 3
  fab_clk cycles after it), so register access waits until a read of STATUS
  ends with OKAY and READY set. The fabric adapter's link side is reset with
  the block, so the link credit count of every slice starts at zero.

Reset of fab_clk logic alone
  The AHB-Lite slave and the fabric side of both crossing FIFOs are reset.
  Grants and requests in both crossing FIFOs are discarded, including requests
  that a slice has already handed to the hub. While fab_clk logic is in reset,
  gnt_ready and req_valid are low, ahb_hreadyout is high with an OKAY
  response, and no AHB transfer is accepted. Cells, VOQ state, credit
  balances, configuration and counters are kept. When the reset ends, every
  slice clears the requested-but-not-granted credit of every VOQ, empty ones
  included, drops the requests that it holds, and requests afresh by the
  request rule for every non-empty VOQ. Grants that had already left the
  crossing FIFO are still applied. AHB transfers are accepted from the fourth
  rising fab_clk edge after fab_rst_n rises. A transfer whose address phase
  comes earlier is ignored with an OKAY response, and a read returns 0.
  gnt_ready and req_valid stay low for 8 further fab_clk cycles after fab_clk
  logic leaves reset, so that no grant or request crosses while the core side
  is still being flushed.

Port cells (rx)
---------------

One interface per slice s (0 to 7), on core_clk. A word moves when
rx{s}_valid and rx{s}_ready are both high at a rising edge of core_clk.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - rx{s}_valid
     - in
     - word valid
   * - rx{s}_ready
     - out
     - slice accepts a word in this cycle
   * - rx{s}_data[255:0]
     - in
     - cell word, byte 0 in bits [7:0]
   * - rx{s}_sop
     - in
     - first word of a cell
   * - rx{s}_eop
     - in
     - last word of a cell
   * - rx{s}_empty[4:0]
     - in
     - unused bytes at the top of the last word, valid with rx{s}_eop
   * - rx{s}_tag[15:0]
     - in
     - destination and class tag from the parser, valid with rx{s}_sop

A cell has 2 to 8 words. Its byte count is 32 times its length less its
empty count, so a cell holds 33 to 256 bytes. The tag gives the VOQ. The
destination is tag[12:8] and the class is tag[2:0]. With VOQS = 256 the VOQ
number is {tag[12:8], tag[2:0]}. With VOQS = 128 it is {tag[12:8], tag[1:0]}.
Other tag bits are carried to the fabric link unchanged. The block is built
with VOQS = 128, and PARAMS reads it back.

A cell is dropped, and counted once in its slice, in these cases:

.. list-table::
   :header-rows: 1

   * - case
     - counter
   * - a word without sop outside a cell, a second sop inside a cell (the open
       cell is dropped and the new one starts), a ninth word, an eop on the
       first word, or a non-zero empty count on a word without eop
     - DROP_FRAMING
   * - the destination's bit in DEST_ENABLE is 0
     - DROP_ROUTE
   * - the VOQ's byte depth plus the cell's bytes would exceed DEPTH_LIMIT
     - DROP_LIMIT

A word without sop outside a cell is dropped alone and counted once for
each such run of words. After a ninth word, or a non-zero empty count on a
word without eop, the cell ends at that word, and the words that follow up to
eop are dropped with it and counted with it once. A cell whose first word has
eop or a non-zero empty count is counted in DROP_FRAMING. Otherwise a cell to
a disabled destination is counted in DROP_ROUTE, whatever its later words. A
dropped cell leaves no trace beyond its counter. An accepted cell is counted
in RX_CELLS.

rx{s}_ready is low while core_clk logic is in reset or clearing. Otherwise
it is low only while at most 4 words of the payload buffer (256 words) are
free, and a slice accepts one word in every cycle while more are free.
rx{s}_ready comes from a register and the slice counts an accepted word some
cycles after it arrives, so up to 4 words can still be accepted once the
buffer reaches that point. Those 4 words are a reserve kept for them, and a
sender that holds rx{s}_valid high fills all 256 words. Backpressure never
drops a word.

The count that rx{s}_ready follows lags the ports. The value of rx{s}_ready
before a rising edge of core_clk counts the words accepted up to 5 edges
earlier and the words freed up to 3 edges earlier. A word is in use from the
edge that accepts it until it is freed, as below.

.. list-table::
   :header-rows: 1

   * - cell
     - its words are freed
   * - sent
     - each at the edge that takes it from tx{s}_data
   * - trimmed, header on the link at once
     - one an edge, from the edge that takes the header from tx{s}_data
   * - trimmed, header queued or dropped
     - one an edge, at the trim, before the header leaves
   * - dropped for framing
     - at the edge that accepts the word which ends the cell
   * - dropped for its route
     - never in use
   * - dropped at the depth limit
     - one an edge, from 11 edges after the edge that accepts its last word
       (12 when its acceptance waits a cycle behind a selection), and after
       the words of earlier cells dropped at the depth limit

Fabric links (tx)
-----------------

One interface per slice, on core_clk. tx{s}_valid has no ready. Flow control
is by link credit.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - tx{s}_valid
     - out
     - word valid
   * - tx{s}_data[255:0]
     - out
     - word
   * - tx{s}_sop
     - out
     - first word of a cell or a trimmed header
   * - tx{s}_eop
     - out
     - last word of a cell or a trimmed header
   * - tx{s}_empty[4:0]
     - out
     - unused bytes of the last word, zero elsewhere and on a trimmed header
   * - tx{s}_trim
     - out
     - the word is a trimmed header
   * - tx{s}_tag[15:0]
     - out
     - the cell's tag, on every word of the cell
   * - tx{s}_credit
     - in
     - one pulse (one cycle high) for each word of space that the adapter frees

A sent cell leaves exactly as it arrived, its words in consecutive cycles.
A trimmed header is one word with tx{s}_sop, tx{s}_eop and tx{s}_trim high,
the cell's first word as data and the cell's tag. Cells of one VOQ leave in
the order in which they were accepted, whether sent or trimmed. Trimmed
headers leave in the order in which they were trimmed. Cells of different
VOQs may leave in any order.

The link credit count of a slice is zero after a core reset and rises by one
for each tx{s}_credit pulse. It holds up to 65,535 words, which is the largest
adapter space. A cell is started only when the count covers all
of its words, and the count is reduced by the cell's length when the cell is
selected. A trimmed header takes one word of credit. The adapter must return
one pulse for each word that it frees and must not announce more than its own
space. After a core reset the adapter announces its space only once
rx{s}_ready has risen, because a pulse before the edge given in "Clocks and
resets" is lost. The adapter must have space for at least 8 words, or full
cells are never started. Full rate needs 15 words of space when the pulse for
each word is sampled two core_clk edges after the edge that takes the word
from tx{s}_data, and one word more for each further cycle of turnaround (16
words with the pulse three edges after).

Grants (gnt)
------------

On fab_clk. A grant moves when gnt_valid and gnt_ready are both high at a
rising edge of fab_clk.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - gnt_valid
     - in
     - grant valid
   * - gnt_ready
     - out
     - the block accepts a grant
   * - gnt_data[31:0]
     - in
     - slice[31:29], VOQ[28:21], credit bytes[14:0]; bits [20:15] are ignored

A grant adds its bytes to the credit balance of one VOQ. The balance is a
16-bit signed byte count. A grant that would take it past +32,767 leaves it at
+32,767 and is counted in GRANT_SAT of that slice. A grant of zero bytes
changes nothing. A grant to a VOQ number of VOQS or more is discarded. Grants
reach their slices in the order in which they were accepted. A slice can hold
grants back, so a grant for one slice can wait behind a grant for another.
gnt_ready is low while fab_clk logic is in reset, while core_clk logic is in
reset or clearing, and while the grant FIFO (8 entries) is full.

Requests (req)
--------------

On fab_clk. A request moves when req_valid and req_ready are both high at a
rising edge of fab_clk.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - req_valid
     - out
     - request valid
   * - req_ready
     - in
     - the fabric accepts a request
   * - req_data[31:0]
     - out
     - slice[31:29], VOQ[28:21], zero in [20:16], requested bytes[15:0]

Once req_valid has risen, it stays high and req_data holds until req_ready
takes the request, unless a reset of either domain discards it.

Requests ask ahead for credit. Each VOQ keeps its excess, which is credit in
hand plus credit requested and not yet granted, less its byte depth. The byte
depth is the sum of the bytes of the VOQ's stored cells. A grant moves
credit from requested to in hand, so it does not change the excess. A grant
that saturates the balance leaves the excess unchanged too, and is the one
exception to the definition, because the balance rises by less than the
grant. A send does not change the excess, because it lowers the balance and
the depth alike. A trim raises it by the trimmed cell's bytes, because a trim
spends no credit.

When a cell is accepted into a VOQ, the excess falls by the cell's bytes. If
it is then below one quantum Q, the VOQ requests the difference rounded up to
whole quanta, k times Q with k = ceil((Q - excess) / Q), and the excess rises
by that amount. An idle VOQ never requests. A request that cannot leave at
once is held. Held requests of one VOQ are merged, so one request carries all
the quanta that the VOQ holds, up to floor(65,535 / QUANTUM) quanta (186 at
the reset value). Quanta beyond that leave in a later request for that VOQ,
so a request never exceeds 65,535 bytes. Apart from that, held requests leave
in round-robin order over the VOQs of a slice, and the hub takes the slices'
requests in round-robin order. The quantum is QUANTUM, at least 352 bytes,
because eight slices at line rate need 281.6 GB/s of credit through 800 M
requests per second.

A VOQ holds at most 255 quanta in its held count, and at most 255 more taken
into a request and its leftover, so at most 510 of its quanta wait in the
slice. It can reach either bound only when the fabric has granted it more
credit than it requested, and quanta beyond the bound are then not
requested.

On an idle slice a request leaves as soon as it is made, so the time from
the acceptance to the request is fixed. A slice is idle when it holds no cell
and no request, no other request of the block is on its way to the req pins,
req_ready is high, and the sweep after a fab_clk reset has finished. req_valid
then rises with the request of a cell accepted on that slice at the third
rising fab_clk edge after a reference core_clk edge, which comes the number of
core_clk edges below after the edge that accepts the cell's last word. A
fab_clk edge at the same instant as the reference edge may count as the first.
The counts grow by two per slice position away from the hub, because each
slice's request lane has a register stage at every slice and one between
slices.

.. list-table::
   :header-rows: 1

   * - slice
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - core_clk edges from the acceptance to the reference edge
     - 24
     - 22
     - 20
     - 18
     - 18
     - 20
     - 22
     - 24

After a fab_clk reset, the excess of every VOQ becomes its balance less its
depth, held requests are dropped, and every non-empty VOQ whose excess is
below Q requests by the same rule. Each slice visits its VOQs in turn for
this, and its requests leave once it has visited every VOQ. With no cell
arriving meanwhile, the sweep takes about three core_clk cycles a VOQ, and
the first request leaves about 415 core_clk cycles after fab_rst_n rises. A
VOQ that receives a cell before its visit is requested for at the visit, by
the same rule. Credit that the fabric still owes for requests from before the
reset may be granted afterwards. It is applied like any grant, so a VOQ can
then hold more credit than it asked for. No request is lost either way.

Credit, lapse and trim
----------------------

A VOQ is eligible when it holds a cell and either its credit balance is
positive or its head cell has lapsed. A head cell lapses when it has been the
head of its VOQ for LAPSE_LIMIT lapse ticks or more. Its time as head starts
when it is accepted into an empty VOQ or when the cell before it leaves.
A lapse tick comes every LAPSE_PRESCALE + 2 core cycles. The lapse of a VOQ is
seen within 128 core cycles of the tick that completes it.

Each slice chooses among eligible VOQs in round-robin order. On a selection
the slice decides one of three outcomes on the VOQ's current state, which
includes the effect of every grant, acceptance and earlier selection:

.. list-table::
   :header-rows: 1

   * - outcome
     - condition
     - effect
   * - send
     - a cell, a positive balance, no trimmed header queued ahead of it, and
       link credit for all of its words, as set out below
     - the balance and the depth fall by the cell's bytes; the cell leaves
   * - trim
     - a cell, a balance of zero or less, and a lapsed head
     - the depth falls by the cell's bytes, the excess rises by them, the
       words are freed, and the first word leaves as a trimmed header
   * - release
     - anything else
     - nothing changes

A send can take the balance below zero by at most one cell. A trimmed header
takes the link at once when the header side queue is empty and a word of link
credit is free. Otherwise it waits in the header side queue (64 entries).
Queued headers leave back to back, one a cycle while a word of link credit is
free, ahead of the next selection. A cell is sent only while the queue is
empty, or for a VOQ that keeps link credit as below, once the headers queued
before its release have left. A cell therefore never leaves ahead of a
trimmed header of its own VOQ. A trim that finds the queue full frees the
cell and sends nothing, and is counted in DROP_HEADER. Every trim is counted in TRIMS, every sent cell in TX_CELLS.

A VOQ that is released while it holds a cell and a positive balance keeps
link credit for its head cell, unless another VOQ keeps it already. Until the
cell is sent, another VOQ's cell is sent only when the link credit count
covers both cells, and a trimmed header takes the link at once or leaves the
queue only on a word beyond the kept ones. Headers queued before the release
leave first, whatever the kept credit. The VOQ that keeps credit waits for
those headers alone, not for headers queued after its release. It is chosen
at its next turns in round-robin order as before, and it is sent at the first
of them at which those headers have left and the count covers its cell. One
VOQ keeps credit at a time, and a VOQ released while another keeps it can take
over at a later turn.

Selection timing and latency
----------------------------

The selection after a send or a trim comes exactly L core cycles after it,
where L is the selected cell's length, plus one cycle for each queued header
sent in between. The selection after a release comes two cycles after it. A
slice with cells and credit in enough VOQs therefore sends one word in every
cycle.

From the selection of a VOQ to the first word of its cell at the tx pins takes
5 core cycles, for a send and for a trimmed header that takes the link at
once. The slice measures this interval on every send and presents it on
sts_latency, and the hub keeps the largest value in LATENCY_MAX. The bound is
6 cycles.

The testbench cannot see a selection. It measures latency from the first
rising edge of core_clk after the fab_clk edge that accepts a grant. On an
idle slice (no cells in flight, no held grant, link credit available, one VOQ
with a stored cell and no credit) the selection follows that edge after the
number of core cycles below, so the latency is the count to the first word at
the tx pins less that number. Edge 0 is the first core_clk edge after the
accepting fab_clk edge. The grant is written into the crossing FIFO on a
fab_clk edge and synchronised on core_clk, so at some phases of the two
clocks it arrives one core cycle later, and the latency so counted reads one
more. sts_latency is not affected. The counts grow by two cycles per slice
position away from the hub, where the grant steering has a register stage at
every slice and one between slices.

.. list-table::
   :header-rows: 1

   * - slice
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - core_clk edges from the grant to the selection
     - 14
     - 12
     - 10
     - 8
     - 8
     - 10
     - 12
     - 14

Register access (ahb)
---------------------

An AHB-Lite slave on fab_clk with 32-bit data and a 12-bit address. The
testbench is the only master, so ahb_hready is normally tied to
ahb_hreadyout.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ahb_hsel
     - in
     - slave select
   * - ahb_haddr[11:0]
     - in
     - byte address
   * - ahb_htrans[1:0]
     - in
     - IDLE, BUSY, NONSEQ or SEQ
   * - ahb_hwrite
     - in
     - write
   * - ahb_hsize[2:0]
     - in
     - transfer size; only 32-bit (2) is accepted
   * - ahb_hwdata[31:0]
     - in
     - write data, in the data phase
   * - ahb_hready
     - in
     - the previous transfer has ended
   * - ahb_hreadyout
     - out
     - the slave ends its data phase
   * - ahb_hrdata[31:0]
     - out
     - read data
   * - ahb_hresp
     - out
     - 0 OKAY, 1 ERROR

A transfer starts when ahb_hsel and ahb_hready are high and ahb_htrans is
NONSEQ or SEQ. IDLE and BUSY get a zero-wait OKAY. Every register lives on
core_clk, so a read or write holds ahb_hreadyout low for several fab_clk
cycles while it crosses. An ERROR response takes the usual two cycles, and
ends a transfer to an unmapped address, one with a size other than 32 bits or
an unaligned address, and any transfer while core_clk logic is in reset or
clearing. Writes to read-only registers are ignored with OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x564F5101
     - identification
   * - 0x004
     - PARAMS
     - RO
     - VOQS
     - [8:0] VOQS, [19:16] slices (8)
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] READY, 1 once every slice has cleared its VOQ state
   * - 0x010
     - LAPSE_PRESCALE
     - RW
     - 0x00FE
     - [15:0] a lapse tick every LAPSE_PRESCALE + 2 core cycles
   * - 0x014
     - LAPSE_LIMIT
     - RW
     - 8
     - [6:0] ticks as head before a cell lapses; 0 is taken as 1 and reads
       back as 0
   * - 0x018
     - QUANTUM
     - RW
     - 352
     - [13:0] request quantum in bytes; a value below 352 is stored as 352
   * - 0x01C
     - DEPTH_LIMIT
     - RW
     - 8192
     - [13:0] largest byte depth of one VOQ
   * - 0x020
     - DEST_ENABLE
     - RW
     - 0xFFFFFFFF
     - bit d enables destination d
   * - 0x030
     - LATENCY_MAX
     - RO, write clears
     - 0
     - [4s+3:4s] largest selection-to-pin latency of slice s in core cycles
   * - 0x100 + 0x20 s + 4 e
     - counter e of slice s
     - RO
     - 0
     - [31:0] event count, wrapping

.. list-table::
   :header-rows: 1

   * - e
     - counter
     - counts
   * - 0
     - RX_CELLS
     - cells accepted into a VOQ
   * - 1
     - TX_CELLS
     - cells sent
   * - 2
     - TRIMS
     - cells trimmed
   * - 3
     - DROP_FRAMING
     - cells and runs of words dropped for framing
   * - 4
     - DROP_ROUTE
     - cells dropped for a disabled destination
   * - 5
     - DROP_LIMIT
     - cells dropped at the depth limit
   * - 6
     - DROP_HEADER
     - trims whose header found the header side queue full
   * - 7
     - GRANT_SAT
     - grants that saturated a balance

Configuration registers are static. They must be written while no cell is in
flight, and a change reaches all slices within 16 core cycles. QUANTUM must
also be written only while no request is held (before traffic starts, for
example), because held quanta leave multiplied by the quantum in force when
they are taken, while the excess rose by the old one.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - scan_en
     - in
     - shift enable, low in functional mode
   * - scan_in[15:0]
     - in
     - chain inputs
   * - scan_out[15:0]
     - out
     - chain outputs, low while scan_en is low

Scan shift runs both clocks at 100 MHz. The chains pass the flip-flops of
both clock domains, and shifting also corrupts the VOQ state banks, so
functional operation after shift starts with a reset of both domains
(core_rst_n and fab_rst_n).

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - what meets
     - outcome
   * - a grant and a selection of one VOQ in one cycle or in consecutive
       cycles
     - each sees the other's effect; the one that reaches the credit bank
       first is applied first, and the order is free to the ports
   * - an acceptance and a selection of one VOQ
     - the selection sees the cell if the acceptance came first; a VOQ
       emptied by the selection takes the new cell as its head
   * - two selections of one VOQ L cycles apart
     - the second sees the first's charge, head and depth
   * - a grant while the VOQ's head is being trimmed
     - the grant is applied; the trim spends no credit
   * - a lapse tick and a head change of one VOQ
     - the new head's time starts at the change
   * - a payload word freed and allocated in one cycle
     - the freed word is allocated no earlier than the next cycle
   * - an event and an AHB read of its counter in one cycle
     - the read returns the count before or after the event; the order is
       free
   * - an sts_latency sample and a write to LATENCY_MAX in one cycle
     - the write clears, and the sample is kept
   * - a configuration write during traffic
     - not allowed; cells in flight may see either value
