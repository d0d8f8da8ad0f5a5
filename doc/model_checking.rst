Model checking of the credit protocol
=====================================

The request, grant, link credit and trim protocol of a slice and the
slice_credit pipeline are checked with two Murphi models under rumur (Debian
package rumur, 2025.02.02). ``make model`` runs them, and ``make -C model
negative`` runs altered copies that must fail. Each run generates C that is
compiled with ``-O2 -mcx16`` and run on two threads. Outputs go to
build/model.

The models follow the implementation plan, sections slice_credit pipeline and
Selection and transmit timing, and the interface specification, sections
Requests, Credit, lapse and trim, Fabric links and the two reset paragraphs,
and the pipeline model follows the RTL of slice_credit as it now stands. The
pipeline model keeps each cell's length in a table of its own, where the RTL
keeps the head cell's length beside the head in the head bank, and it leaves
out the request limit of floor(65,535 / Q) quanta, which voq_messages.m
does not reach at its sizes either.

Sizes
-----

Both models use the smallest sizes at which requests collide. Bytes are in
units scaled so that the quantum exceeds the largest cell, as 352 bytes exceed
256 bytes.

.. list-table::
   :header-rows: 1

   * - item
     - block
     - voq_messages.m
     - slice_credit_pipeline.m
   * - VOQs
     - 128 or 256 a slice
     - 2
     - 2, in one bank row
   * - cells
     - 2 to 8 words, 33 to 256 bytes
     - 2 words and 1 unit, or 3 words and 2 units
     - the same
   * - quantum
     - 352 bytes or more
     - 3 units
     - 3 units
   * - payload buffer
     - 256 words
     - 4 words
     - 2 cells
   * - adapter space
     - 15 words for full rate
     - 3 words
     - not modelled
   * - header side queue
     - 64 headers
     - 1 header
     - not modelled
   * - crossing FIFOs
     - 8 entries
     - 1 entry each way
     - not modelled
   * - lapse scan
     - 32 or 64 rows of head times
     - not modelled
     - 1 row

voq_messages.m
--------------

The model holds one slice, the request and grant crossings, a fabric that
takes requests and returns one-unit grants to either VOQ in any order and
after any delay, and a link adapter that frees words at any time. A cell is
accepted, sent or trimmed in one step, and a release is a step that changes
nothing. A core_clk reset passes through four phases: core_rst_n low (slice
and adapter in reset), core_rst_n high with the slice still in reset behind
its synchroniser and reset pipeline, bank clearing, and running. A fab_clk
reset discards both crossings, the fabric keeps or drops the credit that it
owes, a request written from the core side during the reset may or may not
survive, and req_flush then reaches the slice, which sweeps both VOQs in
either order while other traffic goes on.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - excess never overstated
     - excess at most balance plus requested-not-granted less depth, where
       requested-not-granted counts held quanta, the crossings and what the
       fabric owes; skipped for a VOQ only while a sweep is on its way
   * - excess exact
     - the same with equality, for every VOQ that no reset has left with
       credit owed from before it
   * - no request lost
     - a VOQ that holds a cell has an excess of at least one quantum
   * - balance
     - never below minus one cell
   * - link credit conserved
     - credit count, words in the adapter and space not yet announced add up
       to the adapter space while the slice runs; a word that arrives beyond
       the adapter space is an error
   * - order
     - a cell never leaves while an earlier trimmed header of its VOQ waits in
       the header side queue
   * - slice drains
     - from every state a state without stored cells can be reached

The model is run twice, because the whole state space did not finish in five
minutes. The steady run has no resets and is explored completely, with the
liveness property. The reset run allows one reset of each domain and is
explored to a depth of 26 steps, which covers every sequence of up to 26
messages from reset. Liveness has no meaning under a depth bound, so the
reset run checks the invariants only.

The model leaves out the request merge over eight slices, the 16-bit request
limit, balance saturation (the balance is bounded by construction and never
reaches it), the depth limit and its drops, event counters, link words in
flight between the slice and the adapter, and grants of more than one unit
(a larger grant behaves as a run of one-unit grants with nothing between
them, which is one of the paths explored). Lapse is a free choice for a head
whose balance is zero or less. A lapse while the balance is positive is not
modelled, because the balance falls only by a send, which replaces the head.

slice_credit_pipeline.m
-----------------------

One rule is one core_clk cycle. Its parameters are the inputs of that cycle:
the selection (either VOQ, if its eligibility flip-flops allow it and the
selection is due, or none), an offered acceptance and the cell length, a
grant, a lapse tick and req_flush. The model holds the four banks, the
next-cell table, the cell table, the not-empty, positive and lapsed bits and
the held request bits, the stale and restarted bits of the sweep, with the
decision, acceptance, grant and sweep in their read, compute and write
stages and the lapse scan in its read and compute stages. The head times are
a field of the tail bank, which the lapse scan reads in cycles in which no
acceptance does. A bank read returns the contents before the writes of its
own cycle. The compute stage takes the results of the operation that writes
in the same cycle and of the one that wrote in the cycle before, on the same
VOQ, and nothing else. The decision's empty and credit tests come from the
not-empty and positive bits and from the bank write of the same cycle, and
its lapsed test from the lapsed bit as it stood when the VOQ was selected.
Every VOQ bit changes in the write cycle of its operation, except that a
decision clears the lapsed bit in its compute cycle, and a grant or an
acceptance in its write cycle stands in for the bit that it writes when the
next selection is made. The next-cell table is written by an acceptance and
read by a decision in their write cycles.

A shadow copy of every VOQ is updated at once in the order of the bank reads.
Every compute stage compares the balance, depth, excess, head, tail and
not-empty bit that it sees with the shadow.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - forwarding
     - every decision, acceptance, grant and sweep sees the shadow values;
       the next-cell table gives the shadow's next head; the VOQ bits with
       the write of the cycle give the shadow's empty and credit state
   * - bank ports
     - at most one read and one write of each bank in a cycle
   * - acceptance wait
     - at most one cycle, or longer only while a sweep runs
   * - grant wait
     - at most one cycle outside a sweep
   * - lapse scan
     - never held off for three cycles (two acceptances can read in
       consecutive cycles), and never sets the lapsed bit of an empty VOQ or
       of a head that has not lapsed
   * - trim
     - only of a head that has lapsed

The model allows two grants, one lapse tick and one sweep in a run, so that
the balance and head time stay small. The run is explored completely without
a depth bound. It leaves out link credit (every selected cell with a positive
balance is sent), the header side queue and the header slot, and the refusal
of a cell at the depth limit.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time (s)
     - result
   * - voq_messages steady
     - 1,464,045
     - 6,695,696
     - 35
     - no error
   * - voq_messages resets, depth 26
     - 11,360,668
     - 42,643,965
     - 114
     - no error
   * - slice_credit_pipeline
     - 1,598,600
     - 5,125,859
     - 74
     - no error

The state count of the reset run changes by about a tenth from one run to the
next (10.98 to 12.01 million states in three runs), because the two threads
reach states by different paths and the depth bound cuts them differently.

Every property was seen to fail once on an altered copy (``make -C model
negative``):

.. list-table::
   :header-rows: 1

   * - run
     - alteration
     - first failure
   * - adapter_early
     - the adapter announces its space as soon as core_rst_n rises
     - link credit conserved
   * - no_sweep
     - no sweep after a fab_clk reset
     - excess never overstated
   * - header_late
     - a selection does not wait for a queued header
     - a cell overtakes a queued header of its VOQ
   * - no_hold
     - the sweep goes ahead of a waiting acceptance, as the plan states
     - acceptance waits two cycles
   * - no_forward
     - no forwarding from the operation that wrote in the cycle before
     - acceptance sees a stale depth or excess
   * - scan_stale
     - the lapse scan does not skip a VOQ whose head time is written in its
       read or compare cycle
     - lapse scan marks a head that has not lapsed

What the models found
---------------------

Credit pulses after a core reset are lost when the adapter announces its
space as soon as core_rst_n rises. The slices leave reset several core cycles
after the pin (interface specification, "Clocks and resets"), so a slice still in reset
ignores those pulses and its link credit stays short of the adapter space for
good. A cell longer than the remaining credit then never starts. The models
assume that the adapter announces its space only after rx{s}_ready has first
risen, which the interface specification must require.

An acceptance that waits behind a decision and is then passed by a sweep
waits two cycles. slice_bufmgr can offer the next cell in that cycle, and
acc_valid has no ready, so one of the two acceptances is lost. The model runs
with a hold in slice_bufmgr that keeps a waiting offer and stops the next one
until it is taken. Giving acceptances priority over the sweep also removes the
loss, but the sweep can then wait as long as two-word cells arrive at line
rate.

After a reset the balance of a VOQ can exceed its needs. Credit that the
fabric still owes for requests made before a core reset, or before a fab_clk
reset if the fabric keeps it, is granted on top of the fresh requests of the
sweep, and a request written into the crossing during a fab_clk reset that
survives the flush is counted twice. The excess then understates the real
cover, so the VOQ asks for more than it needs, and no request is lost. The
models accept this and check only the bound in those cases.

What the models decide
----------------------

The models settle points that the specifications leave open:

- the fabric may keep or drop what it owes at a fab_clk reset, and keeps it at
  a core reset, which it cannot see;
- a request written into the crossing while fab_clk logic is in reset may
  survive;
- req_flush that reaches a slice while it is still in reset is dropped, and
  one that arrives during bank clearing starts the sweep after clearing;
- the head time of a new head is the tick count of the decision's compute
  cycle;
- the next selection after a send or trim is due L cycles after the previous
  one and may be put off (a header slot or no eligible VOQ), never brought
  forward.
