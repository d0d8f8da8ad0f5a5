Design review
=============

The plan was reviewed against the block implementation specification before
design work, in three independent readings (line-rate operation, limits and
mode changes, budgets), and again in a second reading of the plan. Each row
gives the failing case, its severity, the fix now in the plan or the reason
for none, and the test or run that covers it. Bench runs are named by their
plusargs. The runs test=resets (core_reset, fab_reset) and test=port_rules
(header_order, starved_voq, link_credit, sweep_request, ready_reserve) each
run their phases in turn, with both clock domains reset between them.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P0
     - Four single-port 256x64 payload macros give one 256-bit access a
       cycle, and line rate needs a write and a read in every cycle, so
       sustained traffic runs at half rate.
     - high
     - Eight two-port fakeregfile_128x64 macros in two banks of 128 words,
       the same 8 KB at the same one-cycle read.
     - test=workload (FIGURE slice_gbps_min)
   * - R1
     - VOQ state banked by the low VOQ bits puts single-class traffic into
       one bank, whose single read port cannot serve enqueues, selections
       and grants at line rate.
     - high
     - State banked by field; decisions have priority, an acceptance waits at
       most one cycle, a grant touches only the credit bank, and gnt_ready
       holds grants back.
     - test=review (single-class two-word cells with grants at full rate);
       the slice_credit pipeline model
   * - R2
     - The cell length came from the descriptor in cycle 3, too late for the
       next selection; a second selection of one VOQ was decided before the
       first was charged; stale eligibility could select an empty VOQ.
     - high
     - Cell table of length and empty in flip-flops read in S+1; the next
       selection exactly L cycles later; the charge made in the decision;
       the release outcome.
     - test=review (back-to-back two- and three-word cells on different
       VOQs and on one VOQ whose credit covers one cell)
   * - R3
     - A backlog rule in whole quanta never requests for a VOQ below one
       quantum, or with a small quantum cannot fit eight slices into 800 M
       requests per second.
     - high
     - Requests ask ahead in quanta of at least 352 bytes whenever the
       excess falls below one quantum.
     - test=review (one small cell on an idle VOQ is sent, not trimmed);
       test=workload
   * - R4
     - The descriptor entry that held a trimmed header's tag is reused once
       the cell's words are freed.
     - high
     - A 64 x 24 flip-flop array of tag and VOQ beside the header side queue.
     - test=trims (tag and VOQ of every trimmed header)
   * - R5
     - A latency count from the gnt pins varies by one core cycle with the
       phase of fab_clk.
     - medium
     - The interface specification gives the grant-to-selection count per
       slice from the first core_clk edge after the accepting fab_clk edge;
       each slice measures its own selection-to-pin latency.
     - test=latency (FIGURE select_latency_cycles, several phases)
   * - R6
     - SRAM VOQ state is random after reset and after scan shift, so the
       first cell after a reset can link behind a stale tail.
     - high
     - Every bank row is written after each core reset with rx_ready and
       gnt_ready low, and the return from shift goes through a reset of both
       clock domains.
     - gate-level simulation; test=resets (core reset in mid-traffic, a
       cell in the first cycle that rx_ready is high)
   * - R7
     - Late grants for trimmed cells could wrap a 16-bit balance, after
       which every cell is trimmed.
     - high
     - A grant carries at most 32,767 bytes, the balance saturates and the
       saturation is counted, a trim spends no credit.
     - test=trims (a maximum grant, repeated trims followed by late grants)
   * - R8
     - A fab_clk reset flushes requests that the slices count as sent.
     - high
     - After a fab_clk reset every slice clears its requested credit and
       requests afresh.
     - test=resets (fab_clk reset with req_ready held low, every VOQ drains
       without a trim)
   * - R9
     - A registered scan_en passes through a scan flop of its own chain.
     - high
     - scan_en, scan_in and scan_out are not registered; scan_en is held by
       case analysis in func.
     - the scan shift simulation through every chain (make own-checks,
       scan_shift: the slice's 8 chains of 11,519 flops in run U and the
       top's 16 chains of 98,993 flops in run X, no wrong bit)
   * - R10
     - A trimmed header through the single-port queue reaches the pins in
       7 cycles on an idle link.
     - medium
     - With the queue empty and link credit free, the header takes the send
       path and arrives in 5 cycles.
     - test=latency (a lapse trim on an idle link)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After a fab_clk reset, a VOQ that was empty keeps a lost request on
       its books and trims every later short cell.
     - high
     - The sweep sets the excess of every VOQ, empty ones included, to
       balance less depth and drops held requests before requesting afresh.
     - test=resets; the message model
   * - S2
     - With selections exactly L cycles apart, a cell short of link credit
       is overwritten by the next one, and a queued header has no slot.
     - high
     - Link credit for the whole cell is reserved in the decision, which
       releases a selection that it does not cover; a queued header delays
       the next selection by one cycle.
     - test=backpressure (link credit starvation); test=headers (queued
       headers)
   * - S3
     - The next head pointer of back-to-back two-word cells of one VOQ needs
       two serial link reads.
     - high
     - A next-cell table at each cell's first word, written by the following
       acceptance. It also holds the next cell's length and empty count, and
       is read in S+2 from the registered head, so the next head is known
       without a link read.
     - test=review (two-word cells back to back on one VOQ at full rate)
   * - S4
     - Acceptances into empty VOQs read the head bank and starve the lapse
       scan.
     - high
     - An acceptance into an empty VOQ writes the head without reading it,
       so the scan has every other cycle.
     - the slice_credit pipeline model (scan reaches every row);
       test=trims
   * - S5
     - The request state does not fit beside the tail, and trims do not
       update it.
     - high
     - The signed excess is kept beside the depth in a 128x64 bank of two
       VOQs a row, changed by acceptances, requests and trims; held quanta
       are flip-flops.
     - test=review; the message model
   * - S6
     - The link credit count has no agreed starting value across a core
       reset.
     - medium
     - The count resets to zero, the adapter's link side is reset with the
       block, and the adapter returns one pulse per free word.
     - test=resets (core reset in mid-traffic)

Model checking
--------------

The message and pipeline models (see the model-checking page) found these
cases in the plan as first written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Credit pulses that the adapter returns in the cycles after core_rst_n
       rises reach a slice still in reset and are lost, so the link credit
       stays short of the adapter's space for good.
     - high
     - The adapter announces its space only once rx{s}_ready has risen
       after a core reset.
     - the message model (adapter_early must fail); test=resets
   * - M2
     - An acceptance that waits behind a decision and then behind the sweep
       waits two cycles, and the next offer, which has no ready, is lost.
     - high
     - Acceptances go ahead of the sweep, which waits for a gap in the
       traffic.
     - the pipeline model (sweep ahead of an acceptance must fail);
       test=resets; test=port_rules (cells accepted around their VOQ's sweep
       visit)
   * - M3
     - Credit owed by the fabric from before a reset is granted on top of
       the requests made afresh after it.
     - low
     - None needed: no request is lost and the surplus is ordinary credit.
       The interface specification says so.
     - the message model
   * - M4
     - Held quanta times a quantum near its maximum exceed the 16-bit
       request field.
     - medium
     - A request carries at most floor(65,535 / Q) quanta and the rest stay
       held.
     - test=backpressure (five quanta of 16,383 bytes held on one VOQ of
       every slice leave as 65,532 bytes and then 16,383)

Suspected and not shown
-----------------------

These were raised without a failing case and are carried as risks: the
core_clk trunk to u_slice0 with RVT buffers (the plan uses LVT buffers and a
wide rule), top rows for the rx port buffers (the plan has a south strip),
hold buffers at about 2,000 macro inputs, pin access at the 521 pins of
fakeram7_64x256, and the descriptor at one access per cycle with two-word
cells. Of these, the hold buffers at macro inputs have been
seen at the top: its hold round put hold buffers at 992 endpoints, most of
them the slices' rx pins, each slice pin with a driver of its own, and
routed the 1,638 new cells on the routed database to 0 violations (run AK,
runs/top_route_9.rst).

Flat timing has since shown a case that no reading raised: the top is
balanced at SS with LVT delay buffers, whose delay falls 1.77 times from SS
to FF, while the slices' latency, largely wire, falls 1.31 to 1.39 times.
Skew over all core_clk sinks is 98.0 ps at SS and 135.5 ps at FF in run
AL (runs/top_route_10.rst), the hub's registers coming earliest at FF. The
hub's tap now has a leg of its own built as the trunk is, the balance
aims 10 ps after the slices' mean, and the hold round keeps the top's
registers inside the skew window at both corners (doc/plan.rst, Clocks;
trials in runs/top_cts_1.rst). Run AP was routed with these, and flat
timing read 122.8 ps at SS and 96.1 ps at FF, with the latest sink on the
hub's tap at SS (611.7 ps, u_hub_regs/counter[515]): the hub's leg took
65 ps more on its routes than on the placement estimate. Run AR pads the
hub's tap to the goal less that shift, and flat timing reads 81.5 ps of
skew at SS (508.1 to 589.6 ps) and 71.1 ps at FF (359.5 to 430.6 ps), with
insertion 589.6 ps at SS (runs/top_route_14.rst). Run AT, the same tree after
three hold rounds, reads 81.6 ps at SS (508.3 to 589.9 ps) and 75.1 ps at
FF, with func setup +2.8 ps at SS and hold +4.7 ps at FF
(runs/top_route_15.rst). Run AU, run AT with its M8 and M9 supply straps
at half pitch, reads 81.3 ps at SS (508.0 to 589.3 ps) and 75.2 ps at FF
(355.0 to 430.2 ps), with func setup +2.1 ps and hold +4.1 ps
(runs/top_route_16.rst).
