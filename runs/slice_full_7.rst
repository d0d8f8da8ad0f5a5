Slice run BE: threshold-voltage swaps that keep the routes
==========================================================

Run BE takes run BD's routed slice (synthesis of c4d8ec1, route.odb of run
BD) through the ECO stage of 0fda332, finish, GDS, timing views and the
stage reports (`make slice-final THREADS=8`). Its second ECO round was then
run again with the stage of a68fdb5 (below). The stages up to the detailed
route were not run again. Their inputs differ from run BD's only in the
top's placement density in flow/settings.tcl and in the bench list of
designs/voq_slice.json, which no slice stage reads, so their stamps were
moved to the new hashes. SRAM timing rests on typical-only models, so every
figure is an estimate.

Cause and fix
-------------

Run BD lost wires in its threshold-voltage passes. The first try of run BE,
on the script of 57cc874, showed where: its first pass made 63 swaps with
repair_timing and left 147 nets without wires::

    eco: the threshold-voltage pass left 147 nets without routes: _0000_ _0250_ _0278_ _0452_ _0461_ _0532_ net519 net530 net531 net546

Two trials on run BD's routed database gave the mechanism. 300 swaps with
replace_cell kept every wire. The same swaps inside `global_route
-start_incremental` kept them until `global_route -end_incremental`, which
left 532 nets without wires. repair_timing with only vt_swap moves, on a
database where no incremental global route was open, stopped the tool in
the global router's callback (grt::GlobalRouter::addDirtyNet under
rsz::VTSwapSpeedMove). So the resizer's repair on a routed database hands
every net it touches to the incremental global router, and that router
drops their wires when it closes.

The passes now choose and make their swaps with find_timing_paths and
replace_cell, with no incremental route open. Each step takes up to three
cells on every path below 10 ps of setup slack, those on the most such
paths first, RVT to LVT and LVT to SLVT, and leaves out cells that drive a
clock net. The incremental global route opens only for a routing round.

.. list-table:: core_clk, slow corner, flow reports
   :header-rows: 1

   * - step
     - setup WNS
     - TNS
     - hold
   * - detailed route of run BD, extracted (0 violations)
     - -25.1 ps
     - -180.9 ps
     - +4.3 ps
   * - first pass (84 swaps, every wire kept)
     - +2.8 ps
     - 0.0 ps
     - +4.3 ps
   * - first round routed again, extracted (0 violations)
     - +3.1 ps
     - 0.0 ps
     - +9.6 ps
   * - its last pass (6 swaps)
     - +14.7 ps
     - 0.0 ps
     - +9.6 ps
   * - second round routed again, extracted (0 violations)
     - +11.9 ps
     - 0.0 ps
     - +10.9 ps
   * - final report (finish's extraction)
     - +11.9 ps
     - 0.0 ps
     - +10.9 ps

The first round routed again for 126 slew misses. Its repair put 108
buffers on 70 nets for slew, 15 buffers and 65 resizes for setup, and 1,057
hold buffers, most of them on scan inputs. Its routes left 3 slew misses,
so the second round repaired 10 nets with 13 buffers, added 136 hold
buffers and routed again. The detailed router took 42.3 and 45.7 minutes
and ended each round with no violation. No pass lost a wire.

.. list-table:: final report, run BE
   :header-rows: 1

   * - figure
     - func
   * - setup, hold at SS
     - +11.9 ps, +10.9 ps
   * - insertion at SS, FF
     - 183.8 to 295.8 ps, 124.1 to 214.5 ps
   * - skew at SS, FF
     - 112.0 ps, 90.5 ps
   * - SLVT share
     - 4.6%
   * - cell area with fill
     - 23,575.0 um2

The layout picture is runs/voq_slice.route.png, drawn from this run's GDS.

First sign-off run
------------------

`signoff run signoff/voq_slice.toml -j 10 --record --out
build/signoff/slice_be` on the database above (27 minutes) ends SIGNOFF
FAIL with 20 checks passed::

    SIGNOFF FAIL voq_slice (not signed off): 20 passed; failed: routing, drc, lvs, slack, clocks, electrical; open: rtl

Slack, clocks and electrical fail only because their pending rows had
nothing left to cover, so the rows were removed. Setup is met by 11.9 ps and
hold by 10.9 ps, clock slew and the test-enable slew now pass, and bench
(15 of 15), equiv, gatesim, power, ir, coverage and mutants (2 of 2) pass.
The rtl check was tried again and stays open on its 'tool:' row, with one
register group (u_credit.u_tail_bank.history_bits) not paired.

The routing check found 20,261 M2 and 1,243 M3 min-area misses and some
thousand corner-spacing misses, and noted that no wire had a patch. The
stage extracted its routes before writing its database, and extraction
drops the detailed router's patches. Since a68fdb5 a round writes its routes
before extracting, and a second session (flow/eco_apply.tcl) makes the
stage's swaps on that database. The drc check failed on the same missing
metal (16,984 V1 enclosures by M2 and 1,199 M3 corner spacings, among
others) and, with lvs, on 15 M2 wire ends missing from the GDS. The router
ends some wires with a step of a few nm and no extension, such as::

    NEW M2 ( 50301 2043 ) VIA23 ( * 2745 ) VIA23 ( 50730 * ) ( 50733 * 0 )

and the DEF reader gives the whole path that last extension, so the
segment before it loses 6 nm of the 9 nm that the database extends it by.
flow/gds.py now leaves such steps out of the DEF that it reads, where they
add no metal (33 steps in this run's DEF).

Second ECO round, again
-----------------------

The second round was run again with the stage of a68fdb5 on the same
eco.odb. That database came from the stage of 0fda332 and has no patches,
which changes nothing downstream, because the second round destroys every
wire and routes again from the guides. Its stamp was moved to the new
stage's hashes, so that the first round did not run again. The round read
the same timing and misses as before (3 slew misses, +14.7 ps setup), and
its detailed router counted the same violations pass for pass (22,137,
2,954, 1,584, ...) down to none. It wrote its routes before extracting
them and read +11.9 ps setup and +10.9 ps hold on them, with no slew or
capacitance miss and no swap::

    eco: 0 swaps for build/voq_slice/eco2.routed.odb in build/voq_slice/eco2/swaps.tcl
    eco_apply: 0 swaps on build/voq_slice/eco2.routed.odb, nets without wires 0 before and 0 after

With the patches kept, the router writes some of those steps as paths of
their own, such as ``NEW M2 ( 132810 91917 ) ( 132813 * 0 )``. flow/gds.py
of a68fdb5 cut each to a single point, and a sign-off try on this database
(build/signoff/slice_be2, stopped after lvs) found 2 M2 ends missing from
the GDS, while slack (36 of 36) and electrical (13 of 13) passed. Since
8230e1d such a path goes to the reader as the rectangle that the database
holds (21 paths in this DEF), and an end step is left out only after a
segment on the same layer.

Second sign-off run
-------------------

`signoff run signoff/voq_slice.toml -j 12 --record --out
build/signoff/slice_be3` on run BE's final database of a68fdb5 and the GDS
of 8230e1d (25 minutes)::

    SIGNOFF OPEN voq_slice (not signed off): 26 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Routing, drc and lvs now pass, with slack (+11.9 ps setup, +10.9 ps hold),
clocks, electrical, bench (15 of 15), coverage, mutants, equiv, gatesim,
power and ir. The rtl check stays open on its 'tool:' row, with the one
register group u_credit.u_tail_bank.history_bits unpaired. The figures are
in runs/signoff.csv (power 126.01 mW, cell area 11,685 um2 without fill,
wire length 660,070 um).

Not run
-------

The slice of run BE has not been built in one go from an empty build
folder with this flow; its stages to the detailed route are run BD's, and
its first ECO round is of 0fda332. The top has not been rebuilt on run BE's
final views of a68fdb5.
