Mutant survivors of the slice's own draw
=======================================

`signoff run signoff/voq_slice.toml --only mutants -j 4` on the bench of
1f6cc46 caught 25 of the 30 mutants drawn over all modules (85% needs 26)
and 19 of the 20 drawn in control logic. The tool's lines::

  OPEN  mutants      1 of 2 items passed, 1775 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
          note: survivor 0 (all): rtl/slice_bufmgr_free.sv:80: u_bufmgr.u_free.slot_valid[8] stuck at 0 in 'slot_valid & ~group_pick'
          note: survivor 9 (all): rtl/slice_sched_group.sv:16: bit 2 of the value after 'lowest = 4'(i);' stuck at 1, in the logic of u_credit.u_req.u_arbiter.gen_group[0].gen_used.u_group.first
          note: survivor 21 (all): rtl/slice_bufmgr_payload.sv:34: u_bufmgr.u_payload.g_bank[0].g_lane[1].u_macro.read_en stuck at 1
          note: survivor 30 (all): rtl/slice_credit.sv:1009: u_credit.store_voq[3] stuck at 1 in 'store_voq == 8'(voq)', in the logic of u_credit.arriving
          note: survivor 33 (all): rtl/slice_credit_req.sv:136: u_credit.u_req.waiting[70] stuck at 1
          note: survivor 95 (control): rtl/voq_slice.sv:433: reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of evt_tx_cell

Each survivor was read against doc/interface.rst.

False eligibility of VOQ 89
---------------------------

With store_voq[3] stuck at 1 in VOQ 89's comparison, an acceptance into VOQ
81 marks VOQ 89 as arriving for one cycle. If VOQ 89 then holds credit and
no cell, it is eligible in that cycle, and a selection of it is released,
which costs the link two cycles. No run gives credit to an empty VOQ beside
a stream. Two changes to test=review were tried, each with 64 bytes of
credit on every VOQ whose number differs from the stream's VOQ (81) in one
bit, and the stream held to one word in every cycle:

.. list-table::
   :header-rows: 1

   * - stream on VOQ 81
     - mutant 30
     - unmutated RTL
   * - two-word cells on slices 0, 2, 4 and 6, two- and three-word cells
       on slices 3, 5 and 7
     - caught on slices 5 and 7 (27 idle cycles in 163 and 174 words)
     - fails: one idle cycle in 163 words on slice 5
   * - two-word cells on every slice but 1, and on odd slices one
       three-word cell on a VOQ without credit among them
     - survives, no idle cycle on any slice
     - passes

With two-word cells the acceptance waits a cycle behind a selection, so the
one-cycle arrival never meets a selection that is due, and the extra cell
does not move that phase. Neither change is kept: the first fails on the
design, and the second was not seen to fail.

Mutants that no bench can catch
-------------------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - 9, the request arbiter's group 0 search
     - The stuck bit changes the registered first VOQ of group 0 only when
       the group has no request, from 0 to 12. The candidate is then
       invalid, and slice_credit_req takes a candidate only on a pick,
       which needs a valid candidate or takes the leftover VOQ instead.
       tests/proof/prove_mutants.py arbiter proves by induction, from the
       arbiter RTL with Yosys's mutate, that the candidate never differs
       while it is valid, and fails on the same fault one step lower (bit 5).
   * - 21, one payload macro read at every edge
     - At an edge with a read of bank 0 the macro reads the same word as
       without the fault, and the word of bank 0 is not selected after a
       read of bank 1. tests/proof/prove_mutants.py stream proves that
       slice_bufmgr_seq's outputs do not change when its payload word
       differs in every cycle that follows no read, and fails when the
       word may differ in every cycle.
   * - 33, VOQ 70 always waiting for a request
     - The request arbiter takes VOQ 70 with no quanta, which sends no
       request and delays the next by about four cycles. The
       specification gives no request timing, and the order of the other
       VOQs is unchanged, so this stays a survivor.
   * - 95, evt_tx_cell without reset (control draw)
     - The register differs only in the first cycle of a core reset,
       and the status strip's lane and the hub's counters are reset in the
       same window.
   * - 0, slot_valid of group 8 stuck in the free-word search
     - The slot's word is lost only when group 8's last free word sits in
       its slot while the search waits for the prefetch FIFO to drain. No
       run reaches that cycle. A full-rate fill after the paced fill of
       test=limits, tried for it, did not catch it and is not kept.

Results
-------

The bench is unchanged, and the draw of the tried bench (the second row
above) ended as before::

  OPEN  mutants      1 of 2 items passed, 2009 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - survivors
   * - slice, all modules
     - 25 of 30 (83.3%, 85% needed)
     - 0, 9, 21, 30, 33; 9 and 21 proved equivalent by the project's own
       proofs
   * - slice, control logic
     - 19 of 20 (95%, 70% needed)
     - 95

Both proofs take about a second and run in CI with their bad inputs. The
bench's build takes most of `signoff run --only lock,design,bench`: on the
shared machine under load, 77 s in Verilator and 17 min 13 s in the C++
compile, against 11 s for the eleven runs side by side (39.4 s summed).

What failed or went unchecked
-----------------------------

- With two- and three-word cells on one VOQ and no other traffic, the
  unmutated slice 5 left one idle cycle in 163 words. Every slice sends one
  word a cycle with two-word cells on one VOQ. This may be the idle cycle
  seen earlier in a stream over every VOQ (one in 232 words); its cause
  has not been read.
- Mutants 0 and 30 have no test, and the slice's draw stays at 25 of 30.
- The top's draw was not run again, because its bench is unchanged; CI on
  440c8be caught 28 of 30 and 18 of 20.
