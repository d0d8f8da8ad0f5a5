Top clock tree trials: the hub's feed
=====================================

Five trials of the top's clock tree stage (flow/cts_voq_top.tcl) on run
AL's placement (build/voq_top/place.odb of run AI, built by make on run
BE's slice views), each run alone with ``openroad flow/cts_voq_top.tcl``
at 6 threads and stopped once the stage had written its balance report
(build/voq_top/reports/cts.balance.txt). They decide how the hub's tap is
fed. The figures are the stage's own estimates: on placement, then on the
global routes of the stage's own global route ("routed") and after the
trim of whole delay buffers there ("trimmed"). The slow figures are the
latest arrivals, the fast ones the earliest with both corners loaded.
Every figure rests on the slice's views, whose SRAM timing rests on
typical-only models, so all are estimates. None of these trials was taken
further than the clock tree stage.

Why
---

Flat timing of run AL (runs/top_route_10.rst) read 135.5 ps of skew over
all core_clk sinks at FF, against 98.0 ps at SS. Its arrivals, by group::

  group         SS p5 / p50 / p95         FF p5 / p50 / p95
  slices        511.3 / 531.4 / 548.3     373.0 / 385.4 / 399.4
  u_hub_regs    508.0 / 519.2 / 525.3     303.0 / 310.1 / 314.1
  u_req_merge   492.0 / 505.3 / 516.7     339.2 / 347.8 / 355.5

u_hub_regs sits on the hub's tap, which was fed from the root through
about 300 ps of LVT delay buffers (the hub tap's input at 331.9 ps at SS
and 191.5 ps at FF, a ratio of 1.73). The slice pins, at the end of the
trunk, came at 304.9 to 312.2 ps at SS and 222.3 to 230.2 ps at FF, a ratio
of 1.36. So the hub's registers, 12 ps before the slices' median at SS,
came 75 ps before it at FF, while the taps at the slice pins (u_req_merge)
came 38 ps before it.

Trials
------

.. list-table:: hub tap against the goal (the slices' mean), SS and FF
   :header-rows: 1

   * - trial (commit)
     - hub's feed
     - goal, ps
     - hub mean SS, placement
     - hub mean SS / FF, trimmed on the routes
     - slice pins SS, placement
   * - 1 (8e757fa)
     - a leg with a repeater every 150 um from the node that feeds the
       nearest slice pin's last leg
     - 552.6 (set by the hub)
     - 552.7
     - 589.9 / 364.9 (routed goal 564.0)
     - 318.9 to 326.2, then delay buffers on u_slice6 and u_slice7
       (364.9 and 364.6 ps)
   * - 2 (3b2b256)
     - the same node, one repeater halfway; goal from the slices alone
     - 539.2
     - 545.9
     - 585.7 / 365.7 (routed goal not kept)
     - 318.5 to 326.5
   * - 3 (23bcf62)
     - the net into that node's repeater, one repeater halfway
     - 562.0
     - 574.6
     - 629.0 / 406.1 (routed goal 606.2)
     - 349.3 to 367.3: the leg loaded the trunk and slowed u_slice2 and
       u_slice3, which then set the goal
   * - 4 (f7de0af)
     - the root, folded along the strip beside it, five repeaters
     - 538.8
     - 539.4
     - 564.6 / 341.1 (routed goal 560.9)
     - 318.2 to 322.6; on the routes the west pins 20 ps late (358 to
       362 ps against 337 to 344), the fold crowding the trunk's M6
   * - 5 (58c3924)
     - the root, folded across the hub on the vertical layers; goal 10 ps
       after the slices' mean
     - 560.8
     - 548.9
     - 594.6 / 374.3 (routed goal 580.9)
     - 331.9 to 334.6: the first fold on the root's own net made every
       pin about 15 ps later
   * - 6 (fef9c7e)
     - as 5, the first repeater beside the root
     - 548.2
     - 550.6
     - 550.1 / 351.3 (routed goal 563.0)
     - 319.5 to 321.9

In trial 1 the hub was fed as deep as a slice pin and still set the goal,
since its tree, over 2,585 registers across the core's height, is deeper
than a slice's mean and grows more on the routes. Hung anywhere on the
trunk, the leg loaded the trunk's nodes. Trial 6 keeps the trunk as it
was: the slice pins came at 319.5 to 321.9 ps on placement, as in run AL's
flow (318.9 to 321.3 ps). On the routes the hub came 13 ps before the
routed goal at SS (3 ps before the slices' mean) once two delay buffers
were trimmed, and 36 ps before the slices' mean at FF (about 387 ps, the
pins at about 230 ps and the fast view's 120.7 to 194.1 ps behind them),
against 75 ps in run AL's flat timing.

Every tap came about 40 ps before the slices' mean at FF on the routes of
trials 4 to 6 once balanced at SS, so the goal lies 10 ps after the slices'
mean (goal_offset_ps). The hold round's clock window now holds the top's
registers at both corners and takes the rest (doc/plan.rst, Clocks).

Trial 7: no trim on the global routes, wide leaves split
--------------------------------------------------------

Run AN (runs/top_route_11.rst) showed the stage's own global routes to be
the worse guide: the slice pins read 324.9 to 327.5 ps on placement,
353.1 to 356.3 ps on the stage's global routes and 314.0 to 337.0 ps
(mean 326.3 ps) on the extracted detailed routes of its ECO database; the
hub's tap, trimmed by two delay buffers from 644.9 ps on the global
routes, came at 509.7 ps mean for u_hub_regs there, 40 ps before the
slices' mean, and shift hold into u_hub_ahb missed by up to 78.3 ps. Two
u_strip_config leaves set the latest top registers (625.7 ps, over the
595 ps insertion limit): clkbuf_leaf_8_core_clk_tap_u_slice1_output_regs
drove 13 registers across 198 um. Trial 7 (flow/cts_voq_top.tcl of
ef35677 alone, on run AN's placement and run
BG's slice views, 4 threads, run to the end of the stage) takes out the
trim on the global routes, splits each leaf whose loads span more than
40 um into copies among its loads (47 leaves, 73 copies), and lets a pad
chain that overshoots by more than 10 ps lose buffers again. On placement,
against run AN's stage (build/voq_top/reports/cts.balance.txt of each)::

  tap            run AN: min / max / mean    trial 7: min / max / mean
  hub            554.8 / 585.7 / 575.7       554.7 / 585.6 / 576.1
  u_slice1       539.7 / 601.1 / 561.5       545.8 / 585.2 / 563.3
  u_slice2       537.4 / 571.5 / 556.0       548.2 / 574.6 / 563.8
  u_slice3       553.2 / 604.0 / 562.1       558.0 / 591.1 / 566.0
  u_slice5       551.4 / 587.9 / 565.3       566.6 / 594.1 / 577.3
  u_slice6       534.4 / 573.8 / 560.5       548.2 / 576.1 / 565.4
  fab_clk        646.0 / 664.5 / 652.8       568.2 / 592.6 / 577.0
  insertion      604.0 (SS), 414.5 (FF)      596.5 (SS), 414.5 (FF)
  skew           106.9 (SS), 98.4 (FF)       99.4 (SS), 94.0 (FF)

fab_clk's root had taken 21 buffers and come at 680.5 ps for a goal of
570.7 ps, since its first buffer, which drives the tree's root, added less
than the later ones; four came out again. The top's registers now span
545.8 to 594.1 ps at SS on placement (run AN: 534.4 to 604.0 ps). The
insertion figure is the latest slice pin plus run BG's slow view (327.5 +
269.0 ps). Nothing of trial 7 was routed.
