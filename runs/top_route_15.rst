Top runs AS and AT: hold rounds on the routed database
=====================================================

Run AR (runs/top_route_14.rst) missed sign-off by 5.5 ps of setup at SS on
two scan steps and by 2.0 ps of hold at FF on one D pin. Runs AS and AT
add hold rounds after run AR's, each on the routed database of the round
before, judged on that database's own extraction (flow/extract.tcl).
SRAM timing rests on typical-only models, so every timing figure is an
estimate.

- Run AS: the second round, from b8b0204, on run AR's hold.odb. It keeps
  10 ps of setup at SS, and 50 ps at the slices' input pins, since the
  slice's views are scalar in input slew: flat timing read the scan step
  into u_slice0/scan_in[5] at -45.1 ps in run AR, where the views read
  -2.9 ps.
- Run AT: the third round, from 5ccd9f3, on run AS's hold2.odb, with the
  clock nets left as routed (HOLD_CLOCK_EDITS=0).

Cause of the hold misses
------------------------

Each round moves a register that comes after its clock window to another
leaf, and removes a leaf buffer that is left without a load. The router
then routes the net above that buffer again, and every register of the
tap shifts. In run AR, u_strip_config/g_depth[3].u_east_static/out_data[29]
had +11.4 ps of hold at FF before the first round and -2.0 ps after it,
its capture clock 13.2 ps later. In run AS the second round moved 7
registers (23.2 to 38.7 ps earlier) and removed 3 leaf buffers, and on the
new routes 66 registers came 12 ps later at FF, u_strip_config's
g_depth[6] and [7] west registers among them, while the leaf net of
g_depth[6]'s out_data[14] kept its 33 loads (read from hold.odb and
hold2.odb). The third round therefore
makes no clock edits: it left 10 late registers where they were.

.. list-table:: runs AS and AT, flow logs
   :header-rows: 1

   * - stage
     - run AS (round 2)
     - run AT (round 3)
   * - judges of the database read
     - func setup -5.5 ps at SS, hold -2.0 ps at FF, 29 endpoints below
       8 ps (the figures of run AR's final judges)
     - func setup +3.1 ps at SS, hold -5.9 ps at FF, 26 endpoints below
       8 ps
   * - fix
     - 7 registers moved, 3 leaf buffers removed, 32 hold buffers, 1
       repeater to u_slice0/scan_in[5] (100.5 um from its driver), 19
       cells to a faster threshold voltage for setup
     - no clock edit, 26 hold buffers, 5 cells to a faster threshold
       voltage for setup
   * - detailed route
     - 0 violations (375 after the first pass), 51 minutes at 8 threads
     - 0 violations (195 after the first pass), 49 minutes at 8 threads
   * - final judges
     - func setup +3.1 ps at SS, hold -5.9 ps at FF; shift setup
       +49.5 ps, hold -5.9 ps
     - func setup +7.9 ps at SS, hold +7.6 ps at FF and +13.0 ps at TT;
       shift setup +49.5 ps at SS, hold +7.6 ps at FF
   * - views
     - not written
     - tx0_valid's clock-to-output 697.5 ps at SS and 455.7 ps at FF at
       the smallest load

Every slice input pin of run AT has at least 50 ps of setup at SS through
the views. The least top setup slack is +7.9 ps at
u_req_merge/u_gather/out_data[13], and the least hold slack +7.55 ps at
u_req_cdc/u_fifo/g_entry[7].word[26].

How the runs were made
----------------------

Run AS was built by `make THREADS=8 build/voq_top/hold2.odb` and `make
THREADS=8 top-final` from b8b0204. Its hold.odb had been written by run
AR's first round at e5f2e21. The script's first round is unchanged since
then, so its input stamp was rewritten by hand rather than the round run
again. A make started at b118b0f, whose round script had changed again,
began the first round anew and removed run AR's hold.odb before it was
stopped. Run AT's stages, from the extraction of hold2.odb to the final
judges, were therefore run with the commands of the recipes in
mk/top.mk, outside make, since make would have rebuilt the first round
from eco.odb. A clean build runs all three rounds.

Sign-off
--------

Run AS, `signoff run -j 4` from 84c3f55, stopped after lvs once run AT's
judges had met: 18 checks passed, lvs, grid, power and electrical among them, and slack read 28 of 30
items, hold/func/FF and hold/shift/FF at -5.9 ps on 11 of 17,240
endpoints, from u_strip_config/g_depth[7].u_west_static/out_data[37] to
g_depth[6]'s out_data[14] scan input. Setup was met in both modes.

The project's own checks
------------------------

`make THREADS=4 own-checks` on run AT and run BJ, from 5ccd9f3:

.. list-table::
   :header-rows: 1

   * - check
     - run AT
     - run AR
   * - flat_timing
     - PASS: func setup +2.8 ps at SS (u_req_merge/grant[0] to
       u_gather/out_data[13]), hold +4.7 ps at FF (into
       u_req_cdc/u_fifo/g_entry[7].word[26]); shift setup +49.5 ps at SS,
       hold +4.7 ps at FF; untimed 0
     - FAIL: func setup -45.1 ps at SS into u_slice0's chain 5, hold
       -1.9 ps at FF
   * - insertion_skew
     - PASS: 589.9 ps at SS and 430.6 ps at FF; skew 81.6 ps at SS
       (508.3 to 589.9 ps) and 75.1 ps at FF (355.5 to 430.6 ps)
     - PASS: 589.6 ps and 81.5 ps at SS
   * - scan_shift, four_state, withdrawn
     - PASS (16 top chains of 362 to 7,996 flip-flops, 0 wrong bits)
     - PASS
   * - slvt_share
     - PASS: 2.50% of the top's 40,251 cells, 4.60% of the slice's
     - PASS: 2.50% and 4.60%
   * - utilisation
     - PASS: 50.09% in the slice, widest plain top channel 10.80 um
     - PASS

The flat scan step into u_slice0/scan_in[5], -45.1 ps in run AR, now has
room: the second and third rounds held every slice input pin to 50 ps of
setup through the views.

Run AT, `signoff run -j 8 signoff/voq_top.toml --out build/signoff/top_at`
from 5ccd9f3 on run AT's final database, about 2 hours 6 minutes::

  PASS  slack        30 of 30 items passed, 1808 s
  PASS  clocks       16 of 16 items passed, 4222 s
  OPEN  ir           0 of 2 items passed, 5107 s
  PASS  routing      6 of 6 items passed, 5566 s
  PASS  drc          3 of 3 items passed, 7542 s
  OPEN  levels       0 of 1 items passed, 0 s
  FAIL  record       11 of 17 items passed, 0 s
  SIGNOFF FAIL voq_top (not signed off): 27 passed; failed: record; open: ir, levels

.. list-table:: run AT, sign-off slack (worst of each mode and corner)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +7.9 ps
     - +65.9 ps
     - +87.0 ps
     - +21.8 ps
     - +13.0 ps
     - +7.6 ps
   * - shift
     - +49.5 ps
     - +242.5 ps
     - +252.8 ps
     - +21.8 ps
     - +13.0 ps
     - +7.6 ps

- Every other check passes: size, design, structure, equiv, rtl, bench,
  coverage, placement, gatesim, parasitics, electrical, corners, mutants,
  power, crossings, grid, clocks, constrained, exceptions, sdc, lvs,
  macros, routing, drc and goals.
- ir stands open on its two 'tool:' rows with the figures of run AP, 4.3571%
  at u_slice4 on VDD and 4.4006% at u_slice3 on VSS, at the same nodes.
- levels stands open on its row: run BJ's slice sign-off says OPEN.
- record failed because runs/signoff.csv still held the figures of an
  earlier top: die and core area (338,180 um2 against 314,133), exceptions
  (22 against 12) and excepted endpoints (1,432 against 710), power
  (967.99 mW against 1,021.4) and wire length (521,070 um against 507,660).
  They were renewed from run AT by `signoff run -j 8 --only
  size,placement,routing,power,slack,constrained,exceptions --record` from
  5ccd9f3, in which those seven checks passed again (slack 30 of 30) and
  13 figures were written to runs/signoff.csv. No whole run has been made
  since, so no run shows record passing.
