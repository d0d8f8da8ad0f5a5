Survivors 11, 21 and 95 of run BJ's draw
========================================

The slice's draw in run BJ's second whole sign-off run (from 2aa735b, the
RTL of 021327b and the bench of twelve runs) caught 28 of 30 over all
modules and 19 of 20 in control logic. Three mutants survived::

  11,all,survived,,"rtl/slice_sched_group.sv:16: bit 2 of the value after 'lowest = 4'(i);' stuck at 1, in the logic of u_credit.u_req.u_arbiter.gen_group[0].gen_used.u_group.first (Yosys's $mux, pin Y, bit 2 of 3)"
  21,all,survived,,rtl/slice_bufmgr_payload.sv:34: u_bufmgr.u_payload.g_bank[0].g_lane[1].u_macro.read_en stuck at 1
  95,control,survived,,"rtl/voq_slice.sv:443: reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of evt_tx_cell"

They are the survivors 9, 21 and 95 of the earlier draws (see "Mutant
survivors of the slice's own draw"), renumbered by the draw. Each was read
again against the RTL of 021327b. None of them changes anything at the pins
of voq_top under the rules of the interface specification, so the bench
has no new phase for them. Each has a proof in
tests/proof/prove_mutants.py, which CI runs together with a bad input that
must fail. The proof for survivor 95 is new.

Survivor 11, the request arbiter's group 0
------------------------------------------

In the search of the lowest set bit of group 0 (VOQs 0 to 15), Yosys makes
one multiplexer for each request bit, from bit 15 inwards. The one that
request bit 13 selects is three bits wide, and its bit 2 stands for bits 3
and 2 of the index. Held at 1, it turns the index 0 into 12 when none of
bits 0 to 15 is set. Indices 13, 14 and 15 already have both bits set, and
any lower set bit overrides the value. So first of group 0 is wrong only
while group 0 has no request.

first and any of a group are registered from the same request.
slice_sched_arbiter reads group 0's first only when group 0 is the later
group or the wrap group. The later group is 0 only when any of group 0 is
set, and the wrap group is 0 only then or when no group has a request, in
which case candidate_valid is low. In slice_credit_req the candidate loads
the pointer only on a pick without a leftover, which needs candidate_valid.
take_voq loads the candidate in every cycle without a leftover, but
take_voq, count_voq, count_sum, carry_voq and carried are read only under
take_valid, count_valid and carry_valid, which follow a pick, and req_voq
and request_room load only with carry_valid. req_valid, req_voq and
req_bytes never change, and neither do the slice's request pins, which are
loaded from them.

`prove_mutants.py arbiter` proves by induction that candidate_valid, and
the candidate while it is valid, do not change. It mutates the same
multiplexer (request bit 13, four bits wide in its netlist, B = 13) at bits
3 and 2. Its bad input mutates the multiplexer of request bit 5 instead,
which reaches a valid candidate.

Survivor 21, a payload macro read in every cycle
------------------------------------------------

The macro of lane 1 in bank 0 reads at every edge. slice_bufmgr_payload
selects its output by read_bank, which loads address bit 7 on a read. After
a read of bank 0 both the design's macro and the mutant's read the same row
of the same contents, since writes are not changed. After a read of bank 1,
bank 0 is not selected. So read_data can differ only in a cycle that
follows an edge without a read, while read_bank is 0.

slice_bufmgr_seq takes read_data into stream_data only with word_valid,
which follows a read, and gives it to the header side queue as
header_data, which the queue writes only with header_write, which also
follows a read. `prove_mutants.py stream` proves that every output of
slice_bufmgr_seq is unchanged when read_data differs in every cycle that
follows no read. Its bad input lets read_data differ in every cycle.

Survivor 95, evt_tx_cell without its reset
------------------------------------------

evt_tx_cell loads write_send of slice_credit, which is reset by the same
reset_n. Without its reset the pin register differs from the design only
at the first edge of the slice's reset, when it loads the write_send of the
last cycle before reset, so the pin is high for one cycle in reset after a
send. The pin is read only by the slice's lane of the status strip. The
lane's register beside the slice is reset by the tap of the slice's own
depth. For a slice at depth D that tap is high from cycle T + D, when the
hub's core_reset rises in cycle T. The slice's reset pin follows in cycle
T + D and reset_n in T + D + 1, so the extra pulse stands at the pin in
cycle T + D + 2. If core_reset lasts three cycles or more, the register
beside the slice is still in reset in that cycle and drops the pulse.
core_reset is high for as many cycles as the synchroniser sees core_rst_n
low, and the interface specification ("Clocks and resets") asks for at
least 16 cycles. Nothing else in the slice reads the register.

The mutant is seen at the slice's own pin, and the top's bench cannot see
that pin. The plan ("Slice ports") does not say what an event pin shows
while the slice is in reset. The pulse also stands for a send that was
really written, so no rule at the slice's pins is broken.

`prove_mutants.py event` proves this with the RTL of reset_sync and
strip_status (tests/proof/event_equiv.sv). The harness writes out each
slice's reset pin register, write_send and the evt_tx_cell register, with
the gate copy of the last without its reset, because the slice is too large
for the proof. Two copies of strip_status take the two pins of all eight
slices, and hub_events must be equal in every cycle. core_rst_n is low from
the start, and each low phase lasts three edges or more. The induction
closes at length 20. The bad input allows low phases of two edges, and the
proof then finds a trace in which the pulse reaches the hub. In a scratch
copy of the harness, an added assertion that no event ever reaches the hub
failed, so the assumptions still let events through the lanes.

Results
-------

Commands, from the project's root, on the RTL of 021327b::

  python3 tests/proof/prove_mutants.py arbiter          CHECK arbiter - - PASS        11.5 s
  python3 tests/proof/prove_mutants.py arbiter --bad    CHECK arbiter_bad - - FAIL     1.3 s
  python3 tests/proof/prove_mutants.py stream           CHECK stream - - PASS         98.0 s
  python3 tests/proof/prove_mutants.py stream --bad     CHECK stream_bad - - FAIL      1.2 s
  python3 tests/proof/prove_mutants.py event            CHECK event - - PASS          18.0 s
  python3 tests/proof/prove_mutants.py event --bad      CHECK event_bad - - FAIL       5.7 s

Each bad input's log ends in "model found", and event_bad's trace is 11
cycles long. The CI step "equivalent mutant proofs" runs all six in about
2.5 minutes, 24 s more than before. The event proof peaks at 0.66 GB.

The bench, the RTL and the sign-off configuration are unchanged. The draw
was run again from this branch::

  signoff run -j 2 signoff/voq_slice.toml --only lock,design,bench,mutants --out build/signoff/mut_check

  PASS  bench        15 of 15 items passed, 661 s
          note: the runs took 79 s in all; over 40 s makes gatesim and mutants slow
  PASS  mutants      2 of 2 items passed, 1909 s
          note: survivor 11 (all): rtl/slice_sched_group.sv:16: bit 2 of the value after 'lowest = 4'(i);' stuck at 1, ...
          note: survivor 21 (all): rtl/slice_bufmgr_payload.sv:34: u_bufmgr.u_payload.g_bank[0].g_lane[1].u_macro.read_en stuck at 1
          note: survivor 95 (control): rtl/voq_slice.sv:443: reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of evt_tx_cell

  all: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 1 set aside)
  control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The run took 31 min 52 s, and its largest process held 2.7 GB. Its
verdicts match run BJ's draw but for mutants 3, 7, 17 and 96, which hung
here and failed a run there. Either counts as caught.

What failed or went unchecked
-----------------------------

- The three mutants stay survivors of the sign-off command's draw. Its own
  proof did not decide them within its time, and its rule for a RAM's
  unused reads did not set survivor 21 aside.
- The harness of the event proof writes out three registers of the slice
  by hand. A change of evt_tx_cell, write_send or the slice's reset pin
  register in the RTL is not followed by the proof.
- The parts of the arguments for survivors 11 and 21 that lie outside the
  proved modules (the use of the candidate in slice_credit_req, and the
  payload banks' selection) rest on reading the RTL.
- No mutant was applied by hand to a copy of the RTL, because no new check
  was written that could fail on it.
