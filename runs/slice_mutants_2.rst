The lost free word of group 8
=============================

Survivor 0 of the slice's first draw (see "Mutant survivors of the slice's
own draw") holds group 8's slot flag at 0 in the update of slot_valid in
slice_bufmgr_free. The flag is then cleared in every cycle in which the slot
is not picked and the group's bitmap holds nothing else, so the word in the
slot is neither in the bitmap nor in a slot, and the buffer has lost it for
good. In a fill from reset the words are taken in address order, and the
search picks group 8's last word in the cycle after it is loaded, so no
earlier run reached that state.

Test
----

The limits run now begins, after reset, with cells of 32, 111 and 8 words
on three VOQs of every slice (destinations 20 to 22, the slice's own
class), all held without credit. The buffer hands them words 0 to 31, 32 to
142 and 143 to 150, so the third VOQ's cell starts with the last word of
group 8 and the rest of that group belongs to the second VOQ. The first
VOQ is granted and leaves, then the third, then the second. When word 143
is freed, the first VOQ's words lie free in groups 0 and 1, whose slots take
the search first, and the faulty flag drops the word. The fill in bursts of
16 words that follows must take all 256 words, and rx_ready is held to the
reserve rule of the interface specification ("Port cells (rx)") in every
cycle.

The new part was checked before the draw went on, by running the draw's
own bench build for test=limits alone with the mutant switched on
(+signoff_mutant=0)::

  ERROR at 1098.527 ns: slice 0: rx_ready low with 5 buffer words free, reserve 4
  ERROR at 1174.883 ns: a burst of 16 words still not taken after 100 cycles
  ERROR at 1269.419 ns: slice 0: 255 words stored from an empty buffer in bursts of 16, expected all 256

Every slice fails in the same way. Without a mutant, all eleven runs pass
twice in the draw's baseline. tests/cases/free_slot_leak.patch holds the
fault as a patch for the limits run.

The limits run grows from 4 to 5 us of simulated time (3.99 s to 5.29 s on
the draws' builds, under different load), about 1 s of the bench's time in
CI.

Draws
-----

Commands, from the project's root::

  signoff run signoff/voq_slice.toml --only mutants --out build/mut_slice2 -j 2
  signoff run signoff/voq_top.toml --only mutants --out build/mut_top2 -j 2

The slice's draw passes both bars, and signoff asks for the pending row to
go (it ends FAIL on that item alone until the row is removed)::

  FAIL  mutants      2 of 3 items passed, 2152 s
          note: survivor 9 (all): rtl/slice_sched_group.sv:16: bit 2 of the value after 'lowest = 4'(i);' stuck at 1, ...
          note: survivor 21 (all): rtl/slice_bufmgr_payload.sv:34: u_bufmgr.u_payload.g_bank[0].g_lane[1].u_macro.read_en stuck at 1
          note: survivor 30 (all): rtl/slice_credit.sv:1009: u_credit.store_voq[3] stuck at 1 in 'store_voq == 8'(voq)', ...
          note: survivor 33 (all): rtl/slice_credit_req.sv:136: u_credit.u_req.waiting[70] stuck at 1
          note: survivor 95 (control): rtl/voq_slice.sv:433: reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of evt_tx_cell

Its items read::

  all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 1 set aside)
  control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
  pending/*: nothing fails under the pending row voq_slice:mutants: remove the row

The mutants.csv line of the former survivor::

  0,all,caught,test=limits,"rtl/slice_bufmgr_free.sv:80: u_bufmgr.u_free.slot_valid[8] stuck at 0 ..."

The top's draw did not finish. Its bench build was killed for memory in the
C++ compile, with two other flow runs holding about 39 GB of the machine's
47 GB::

  ERROR mutants      0 of 1 items passed, 1398 s
          error run: make exited with 2: c++: fatal error: Killed signal terminated program cc1plus; ...

It was not started again, because the free memory stayed at 7 to 8 GB,
below the 20 GB that a build of this bench needs beside other runs.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - this bench
   * - slice, all modules (85%)
     - 25 of 30 (83.3%), survivors 0, 9, 21, 30, 33 (bench of 1f6cc46)
     - 26 of 30 (86.7%), survivors 9, 21, 30, 33
   * - slice, control logic (70%)
     - 19 of 20, survivor 95
     - 19 of 20, survivor 95
   * - top, all modules (85%)
     - 28 of 30 (CI on 440c8be)
     - not run (build killed for memory)
   * - top, control logic (70%)
     - 18 of 20 (CI on 440c8be)
     - not run

What failed or went unchecked
-----------------------------

- Survivor 30 (an acceptance into VOQ 81 marks VOQ 89 as arriving) has no
  test yet. A stream on VOQ 81 that keeps a backlog of several cells and
  ample credit, beside VOQ 89 with credit and no cell, would leave no VOQ
  that empties while it has credit, so that every release and every idle
  cycle on that link is a fault. It has not been built or run.
- The top's draw has not been run on this bench. Its last figures, 28 of
  30 and 18 of 20, are from CI on 440c8be, before the bench changes of
  1f6cc46 and the one recorded here.
- The mutant was not made in a separate copy of the RTL. The bench build of
  that copy, without split output, was still in the C++ compiler after 40
  minutes and was stopped, and the check above ran on the draw's build
  instead.
- `signoff run --only lock,design,bench` was not run on this bench. The
  slice draw's baseline ran every bench run twice on the same sources, and
  all of them passed.
