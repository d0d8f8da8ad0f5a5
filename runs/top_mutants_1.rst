Survivors 19, 28, 97 and 100 of the top's draw
===============================================

The top's mutant draw in CI on 687462b (the RTL of 021327b and the bench of
twelve runs) caught 28 of 30 over all modules and 18 of 20 in control logic.
Four mutants survived::

  19,all,survived,,"rtl/slice_sched.sv:101: bit 1 of a constant inverted in 'if (!core_rst_n) begin', in the logic of u_slice7.u_sched.phase (Yosys's $mux, pin A, bit 1 of 3)"
  28,all,survived,,"rtl/strip_config.sv:70: bit 0 of a constant inverted in 'if (east_reset[depth]) begin', in the logic of u_strip_config.east_block_at"
  97,control,survived,,"rtl/slice_credit.sv:539: u_slice3.u_credit.write_positive stuck at 1 in 'write_send ? write_positive : grant_write_positive', in the logic of u_slice3.u_credit.credit_forward_positive"
  100,control,survived,,"rtl/hub_ahb.sv:123: '!ack_synced' stuck at 1, in the logic of u_hub_ahb.capture_wdata"

Each was read against the RTL of 021327b and the interface specification
("Clocks and resets", "Reset of core_clk logic alone", "Register access
(ahb)"). None of them can change a pin of voq_top under the rules of the
interface specification, so the bench has no new phase. Each now has a
proof in tests/proof/prove_mutants.py (phase, block, credit and wdata), and
each proof has a bad input that must fail with a trace from the initial
state. The reasons that the README gave were read again. Those for
survivors 19 and 97 hold but are not the ones that the proofs use, and the
one for survivor 100 is not needed.

The proofs compare a gold and a mutated copy of the unit inside one design.
Where the unit sits in a larger one, its neighbours are the RTL, except that
SRAM macros, the slices' units (in block) and the next-cell table and
request engine (in credit) are black boxes whose outputs are free. In block
and credit the black boxes and memory ports of the two copies are shared,
and their inputs are asserted equal, so that sharing them is sound. Clock
gates become enables on the gate's clock (the latch passes the enable at the
rising edge), and wdata, which has two clocks, keeps its gates and is
proved with both clocks free (SymbiYosys multiclock).

Survivor 19, the reset value of slice_sched's phase
---------------------------------------------------

The mutant resets phase to PHASE_DECIDE instead of PHASE_DUE. In the first
cycle after a reset edge, slice_credit's decide is low, because the same
reset_n clears it, so next2_table is all ones and the scheduler is due as it
is in PHASE_DUE. room_table gives its plain link credit compare then, and
hdr_avail is low because slice_hdrq's count of stored headers is cleared by
that reset too, so no header slot is taken on either side. Both copies load
the same phase, pointer and count at that edge, and hold the same state from
then on. The README's reason (the phase settles within the 128 cycles of
clearing) holds as well, but the state matches one edge after reset.

`prove_mutants.py phase` proves it by induction (length 2) with the RTL of
slice_credit and slice_hdrq wired as in voq_slice; their macros, clock gates
and the registers behind those gates are cut to free values. Besides the
slice_sched outputs, the harness asserts equal phase, pointer and count from
the second cycle after a reset edge. The bad input sets bits 0 and 2 of the
same constant instead, so phase resets to the unused value 5, which it
never leaves. That proof fails at length 3 on the phase assertion. The
output difference itself (no selection at all) comes only after the slice's
clearing, far beyond the proof's length.

Survivor 28, strip_config's east_block_at in reset
--------------------------------------------------

The draw does not name the depth. At depth D the mutant register loads 1 at
every edge at which east_reset[D] is high, so it is 1 through the reset and
in the cycle after east_reset[D] falls. The 1 does not move
on to depth D + 1, which is still in reset in that cycle. The request
stages at depth D are empty then (they were reset), the stages above them
are still in reset, and if D is a slice's own depth, that slice's reset_n is
still low, so its req_valid and request registers are cleared whatever
req_ready does. A reset seen for a single edge would break this, since the
gold strip then takes a request that the slice made before its reset, and
the mutant flushes it.

`prove_mutants.py block` holds reset_sync, two strip_configs, two
req_merges and two sets of the eight slices with their pin registers as
RTL. A free input mutant_depth, fixed for the whole trace, selects which of
the seven east registers is mutated (0 mutates none), so one proof covers
every depth. The harness asserts that the hub's request, each slice's
request pins and every request register hold the same request on both
sides, and that each core reset lasts two edges or more. The interface
specification asks for 16 cycles. k-induction closes at depth 4. The bad
input allows resets of one edge, and the proof then fails at step 8.

Survivor 97, slice_credit's forwarded write_positive
----------------------------------------------------

credit_forward_positive is read only through has_credit, which is used only
with decide. write_send is a send decided in the cycle before, so it needs
decide in that cycle, and decide follows sel_valid. slice_sched never
raises sel_valid in two cycles in a row, because a selection puts it in
PHASE_SELECT, where it is not due. So write_send is low in every decision
cycle and both copies pass grant_write_positive. The README's reason (one
VOQ selected in two consecutive cycles) is narrower than what holds: no two
selections are consecutive at all.

`prove_mutants.py credit` compares two slice_credits driven by one real
slice_sched and asserts that every output and every register pair is equal.
k-induction closes at depth 4. Its bad input holds grant_write_positive at
1 instead, the other input of the same multiplexer, and starts both copies
with their clearing done (a state that a reset and 128 quiet cycles reach),
so that its trace is short. It fails at step 6 on the outputs.

Survivor 100, hub_ahb's capture_wdata
-------------------------------------

Without '!ack_synced' the wdata register also loads HWDATA in START cycles
in which the previous access's acknowledge is still seen. START is left only
for WAIT, when ack_synced is low, or by a reset, so both copies load the
same word in the cycle that raises access_request. The mutant differs only
while access_request is low, before that cycle, and hub_regs reads
access_wdata only at a write start. The README's reason (HWDATA is held in
wait states) is not needed, and the proof makes no assumption on HWDATA.

`prove_mutants.py wdata` puts both hub_ahbs on one AHB-Lite bus in front of
one hub_regs, with reset_sync and both clocks free. It asserts that the bus
outputs and the access request, word and write are equal in every step, and
that access_wdata is equal whenever hub_regs starts a write out of reset.
The event counters are cut. PDR proves it under three assumptions, each
stated in the harness with its section of the interface specification:

- each reset is held low for 16 cycles of its own clock;
- STATUS.READY stays low for 8 core cycles or more after a core reset (the
  specification's clearing takes 128) and falls only with a core reset;
- neither clock has more than two rising edges between two of the other
  (1.1 GHz against 800 MHz).

Without the last two the proof finds traces in which READY returns within a
few core cycles of a core reset, or fab_clk stalls for many core cycles, so
that hub_regs starts an access on a request that the slave has already
dropped. Its acknowledge is then taken for the next transfer, and a later
start reads the write word while the mutant's differs. Neither can happen
at the specified clock rates and clearing time. With resets of 3 cycles and
READY_DELAY 3 the proof fails as well. The bad input holds capture_wdata itself at 1, so
that the word is loaded during WAIT, and fails with a trace of 82 steps
(edges of either clock) in the run below.

Results
-------

Commands, from the project's root, on the RTL of 021327b, one after the
other on the shared machine (the log note after PASS left out)::

  python3 tests/proof/prove_mutants.py phase           CHECK phase - - PASS          17.4 s
  python3 tests/proof/prove_mutants.py phase --bad     CHECK phase_bad - - FAIL      16.0 s
  python3 tests/proof/prove_mutants.py block           CHECK block - - PASS          39.0 s
  python3 tests/proof/prove_mutants.py block --bad     CHECK block_bad - - FAIL      14.0 s
  python3 tests/proof/prove_mutants.py credit          CHECK credit - - PASS        115.6 s
  python3 tests/proof/prove_mutants.py credit --bad    CHECK credit_bad - - FAIL     74.0 s
  python3 tests/proof/prove_mutants.py wdata           CHECK wdata - - PASS         101.2 s
  python3 tests/proof/prove_mutants.py wdata --bad     CHECK wdata_bad - - FAIL      41.1 s

The three older proofs passed and their bad inputs failed in the same
series (arbiter 1.3 s, stream 85.9 s, event 16.7 s). The engines' lines:

.. list-table::
   :header-rows: 1

   * - proof
     - good input
     - bad input
   * - phase
     - Yosys sat, induction proven at length 2
     - model found for the base case at length 3, on the phase assertion
   * - block
     - SymbiYosys, smtbmc yices, k-induction at depth 4
     - basecase trace of 8 steps, on an input of a slice's shared units
   * - credit
     - SymbiYosys, smtbmc yices, k-induction at depth 4
     - basecase trace of 6 steps, on the outputs
   * - wdata
     - SymbiYosys, abc pdr, both clocks free
     - trace of 82 steps, on the write word at a write start

An earlier run of wdata took 189 s, and one of credit, before its next-cell
table and request engine became shared black boxes, took 21 min.

The CI step "equivalent mutant proofs" now runs fourteen proofs. Its
function mutant_proofs, run alone from scripts/ci.sh, returned 0 after
596 s, and its largest process held 0.66 GB. The step took about 2.5
minutes before, so CI is now about 7.5 minutes longer. A bad input counts only with a
trace from the initial state: Yosys sat's "model found", or SymbiYosys's
"counterexample trace" of the basecase or of PDR. A failed induction step
alone does not count.

What failed or went unchecked
-----------------------------

- The four mutants stay survivors of the sign-off command's draw. The
  proofs are the project's own, and the command was not run again.
- The proofs mutate the cells that the draw names in a netlist read from
  the RTL by the proof's own flow; that they are the same cells as in the
  command's netlist rests on the source line, the signal and the pin.
- Black boxes and cut macros make the proofs hold for any behaviour of
  those parts, but the parts that are left out are not checked.
- The clock gate edit in block and credit is the proof's own netlist
  change. It fails the proof on any latch or gated clock that does not
  match the ICG model's pattern, but it has no check of its own.
- The wdata proof has one hub_regs, so that it reads access_wdata only at
  a write start out of reset rests on reading hub_regs (four registers and
  lapse_limit, each written with the reset first). Its assumptions on
  READY and on the clock rates are written from the interface
  specification and not checked against the slices. The credit proof
  compares every register of both copies, so it rests on no such reading.
- credit and wdata take about two minutes each, the slowest of the
  fourteen, and PDR's time varies from run to run. The longer CI step was
  not timed within a whole CI run, which was not run.
