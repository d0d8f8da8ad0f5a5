Slice run BG: a die sized for the growth, and the SRAM clock rule
=================================================================

Run BG builds the slice from an empty build folder to GDS, timing views and
sinks in one make (`make THREADS=8 slice-final
build/voq_slice/reports/final.sinks.slow.txt`, flow of d5eac6d, frozen RTL
of 83ba619 with the synthesis of c4d8ec1), from 13:53 to 16:52. Its
whole sign-off run (`signoff run -j 6 signoff/voq_slice.toml`, 34 minutes)
followed. SRAM timing rests on typical-only models, so every timing figure
is an estimate.

What changed
------------

- The core is sized for a growth of 1.25 from the synthesised cells with
  their scan flops to the routed slice, in place of 1.15. Run BE grew
  1.215 times and reached 54.88% of its core (runs/slice_full_7.rst). The
  core is now 181.44 x 181.44 um (32,920.5 um2, run BE 30,988.9 um2); the
  hub's width keeps 1.15.
- Each SRAM's own leaf buffer takes the input net of the register leaf
  whose driver stands nearest to the buffer, not of the leaf nearest to
  the SRAM's pins. In run BE one payload SRAM's buffer hung 49 um from its
  net's driver and its clock came 266.9 ps behind the slice pin at SS.
- The routed slice's earliest and latest sinks are written at FF as well,
  in a session of their own, for the top's clock window.

Stages
------

.. list-table:: run BG, flow reports
   :header-rows: 1

   * - stage
     - figures
   * - placement
     - 45.9% of the core placed (make check-floorplan: all passed)
   * - clock tree
     - setup -2.6 ps, hold +3.7 ps; core_clk 203.2 to 339.1 ps at SS, skew
       135.9 ps (run BE: 94.1 ps)
   * - global route
     - no overflow, 787,659 um; setup -1.7 ps, hold +9.0 ps after repair
   * - detailed route
     - 0 violations in 39.6 minutes
   * - first ECO round
     - 67 threshold-voltage swaps, then a routing round for 193 slew misses
       (0 violations, 38.9 minutes): setup -2.7 ps, hold +9.0 ps
   * - second ECO round
     - a routing round for setup and slew (0 violations, 39.0 minutes), 6
       swaps: setup +5.0 ps, hold +7.0 ps
   * - final
     - func setup +7.7 ps and hold +5.6 ps, shift hold +1.9 ps (stage
       reports)

Sign-off
--------

::

  SIGNOFF FAIL voq_slice (not signed off): 25 passed; failed: electrical, record; open: rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults

- slack 36 of 36: setup +8.1 ps, hold +6.1 ps. drc (73 of 361 windows),
  lvs, routing, ir, power, bench, coverage, mutants, gatesim, equiv,
  clocks and the rest pass.
- electrical fails on one pin in both modes at every corner::

    fail capacitance/func/SS: 1 pins over; worst u_bufmgr/u_link/_26111_/Y 23.7 fF (at most 23.04)

  The flow's ECO rounds read no capacitance miss, and so made no routing
  round for it. On the final database and parasitics,
  sta::max_capacitance_violation_count reads 0, while report_check_types
  shows that pin VIOLATED at -0.66 fF and
  sta::max_capacitance_check_slack_limit reads -2.9% of the limit. The
  ECO stage now counts a miss from the worst slacks, within 5% of the
  limit (dcf0ea4, not yet run): the worst slew there is 315.1 ps against
  320 ps on u_hdrq/u_queue/place8003/A.
- record fails on the die and core areas, which the larger die moves by
  design (33,709 and 32,920 um2 against 31,754 and 30,989). They were
  renewed with `--only placement --record` and runs/signoff.csv committed.
- rtl stays open on its 'tool:' row, with the same register group as in
  run BE.

Utilisation
-----------

scripts/utilisation.tcl on the final slice: 51.71% (17,022 um2 of cells and
macros in the core of 32,920.5 um2, fill left out), against at most 53%.
The whole utilisation check also judges the top's channels and has not run,
since no top has been built on this slice.

The slice's clock sinks
-----------------------

The routed slice timed alone (flow/sinks_voq_slice.tcl, and every sink's
arrival from the same session)::

  corner  earliest  p1     p50    p99    latest  (run BE)
  SS      192.3     196.6  214.9  279.3  282.4   (184.0 to 266.9)
  FF      130.4     134.8  149.1  217.1  219.4   (132.2 to 203.8)

The SRAM rule worked: the SRAMs' clock pins come at 215.8 to 233.7 ps at SS
with one at 265.5 ps (run BE: 209.6 to 241.7 with one at 266.9). But 610
registers, those of u_credit/u_req/gen_held behind their gate copies on the
slice's west edge, now come at 260 to 282 ps, about 60 ps after the rest.
Their leaves hang on clkbuf_5_26__f_core_clk of the gates' tree, which
stands at (78.6, 132.6) um and drives 14 leaves up to 114 um away; the
wire to clkbuf_leaf_10_core_clk takes the clock from 139.2 to 215.1 ps. In
run BE no leaf lay more than 66 um from its driver; in run BG 38 lay more
than 40 um away. So the slice's own sinks spread over 90 ps at SS and 89 ps
at FF, which leaves the top almost nothing of the 100 ps skew limit, and
its latest sink with the top's pin delay of run AL (312.4 ps) would reach
594.8 ps against the 595 ps insertion limit.

A trial of the clock tree stage on run BG's placement with leaves moved to
the nearest driver of their level (e4ed68a) moved 8 leaves; the stage's
report read 122.1 ps of skew at SS and 102.8 ps at FF (135.9 and 117.2 ps
in run BG). The far leaves on the west edge found no driver of their level
nearer than 66 um, so the tree there needs a driver of its own.

A second trial (357580b) gives the leaves that are still far a copy of
their driver among them, on the driver's own input net: 7 drivers were
copied, two of them for 10 and 11 gated leaves on the west edge, and one
driver left without a leaf was removed. The stage's report then read::

  insertion_slow_ps 197.7 290.6
  skew_slow_ps 92.9
  insertion_fast_ps 124.1 188.2
  skew_fast_ps 64.0

against 135.9 and 117.2 ps in run BG and 94.1 and 67.7 ps in run BE. Both
changes, and the ECO stage's electrical margin, go into the next slice run;
none has been routed yet.

Run BH, started
---------------

Run BH builds the slice with these fixes (`make THREADS=8 slice-final
build/voq_slice/reports/final.sinks.slow.txt`, flow of a2d5d58) from an
empty build folder. Its clock tree stage copied 8 leaf drivers among their
far leaves and moved 8 leaves; its global route had no overflow (788,412
um) with setup -15.3 ps and hold +10.0 ps after repair, and its detailed
route ended with 0 violations in 32.4 minutes. Its first ECO round read
241 slew misses, the worst slew slack at -62.2% of the limit, and was
stopped before it routed, so that the session could end with nothing
running. None of its clock figures after the tree stage has been read.
