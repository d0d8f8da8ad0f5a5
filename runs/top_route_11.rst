Top run AN on run BG's slice, stopped after the hold round's judges
===================================================================

Run AN builds the top by make from synthesis (`make THREADS=6 top-final`,
flow of 802b093) on run BG's routed slice and views (runs/slice_full_8.rst),
with the clock plan of runs/top_cts_1.rst: the hub's tap on a folded leg of
its own from the root, the goal 10 ps after the slices' mean, the hold
round's clock window at both corners and repeaters to slice inputs more
than 100 um from their drivers. It ran from 16:53 to 18:31 and was stopped
in the hold round's fix step, after its five judges, so that the next slice
run's detailed route had the machine's memory. The hold round's fix step
was then run on the ECO database up to the point where it routes, without
writing a database (a copy of flow/hold_voq_top.tcl cut before
`global_route -end_incremental`). SRAM timing rests on typical-only models,
so every timing figure is an estimate.

Stages
------

- floorplan: die 1,600.13 x 206.93 um (run AL: 1,550.45 x 202.61 um),
  since each slice is 6.5 um wider; hub 43.2 um wide.
- clock tree: goal 565.1 ps. The hub's tap, 479.4 ps on its leg, took
  three delay buffers (575.3 ps); each strip tap took two to five. On the
  stage's global routes and after the trim of whole delay buffers the hub
  came at 592.5 ps mean (routed goal 585.5 ps) and 370.5 ps at FF.
- global route: no overflow, 593,177 um; setup +1.6 ps, hold +1.7 ps.
- detailed route: 0 violations in 40.8 minutes at 6 threads.
- ECO round: setup -80.8 ps on the routes, +11.2 ps after 22 swaps; hold
  -9.7 ps. The skew trim swapped 13 trunk buffers and took them back
  (sinks from 486.2 to 625.7 ps).
- hold round, judges (each mode and corner in a session of its own)::

    hold: func at slow, setup 3.6 ps, hold 12.5 ps, 0 endpoints below 8.0 ps of hold
    hold: func at fast, setup 135.2 ps, hold -9.0 ps, 526 endpoints below 8.0 ps of hold
    hold: shift at slow, setup 4977.4 ps, hold -78.3 ps, 53 endpoints below 8.0 ps of hold
    hold: shift at fast, setup 5395.3 ps, hold -36.9 ps, 507 endpoints below 8.0 ps of hold

Clock arrivals before the hold round
------------------------------------

From the func judges at each corner and run BG's own sinks (192.3 to
282.4 ps at SS, 130.4 to 219.4 ps at FF behind the slice pin)::

  corner  slice pins     slice sinks    top registers (6,477) min / p50 / max   insertion  skew
  SS      314.0 - 337.0  506.3 - 619.4  489.2 / 542.0 / 625.7                   625.7      136.6
  FF      231.8 - 252.3  362.2 - 471.7  348.8 / 372.9 / 447.8                   471.7      123.0

The slices alone break both limits here: their latest sink at SS lies at
619.4 ps, over the 595 ps insertion limit, and they spread over 113 ps.
Two causes add:

- run BG's own late gated leaves (282.4 ps behind the pin; 250.1 ps at the
  99th percentile of run BE), mended in the slice's clock tree stage since
  (runs/slice_full_8.rst);
- the trunk: the slice pins came 314.0 to 337.0 ps at SS, against 304.9
  to 312.2 ps in run AL. The die is 50 um longer, and the trunk is no
  longer even. Along the ECO database at SS the root's west leg takes
  36.8 ps to its first repeater and the east leg 28.1 ps, the west half's
  third-level repeaters come at 222.2 and 222.7 ps and the east half's at
  208.8 and 211.1 ps, and u_slice6 and u_slice7 come 13 to 23 ps before
  the rest.

The hold round's window at both corners, set by those sinks, was 529.4 to
585.0 ps at SS and 381.7 to 452.2 ps at FF. Its fix step, cut before
routing, put 943 clock buffers on early groups, moved 9 registers to
another leaf, and put 216 repeaters on the 211 slice inputs more than
100 um from their drivers, u_slice7/scan_in[1] among them. None of this
was routed.

What it decided
---------------

The top's new clock plan builds and routes: the hub's folded leg routed
with the rest to 0 violations, and the tree stage kept the slice pins
within 1 ps of each other on placement (324.9 to 327.5 ps). But a top
built on a slice whose own sinks spread over 90 ps cannot meet the skew
limit, and the routed trunk must come about 15 ps earlier and even across
the row to meet the insertion limit. The next top is built on the next
slice, and its trunk balance is to be judged on the routes.
