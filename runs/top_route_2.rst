Top through every stage on the routed slice's views
===================================================

Run X takes voq_top from synthesis to a merged GDS at four threads, on the
views and GDS of the routed slice of run U (RTL of 52f9489), with the top's
RTL and scripts of commits 922ab2b to 047a755. The slice's Liberty views
were written from extracted parasitics, one corner a session, and give 157.8
ps to 260.7 ps from the slice pin to its sinks in the slow view, against
336.1 ps to 444.8 ps in run T's placed views. SRAM timing inside the slice
rests on typical-only models, so every timing figure is an estimate.

Scan inputs and scan steps
--------------------------

The chains lead with the hub's fab_clk flops, so scan_in[7] fed a fab_clk
flop directly, and in func the port's delay counted from core_clk's mean
arrival. OpenROAD times SI pins with scan_en held low, so the flow saw that
input as a crossing and bounded it with ``set_max_delay
-ignore_clock_latency`` (bound_scan_steps). The bound leaves out clock
latency but not the latency of the input delay's reference pin, so the path
showed on the tree of run T::

  899.4 1354.4 v input external delay  (reference pin's latency included)
  -499.9   slack (VIOLATED)   u_hub_ahb/access_word[0]$_DFF_P_/SI

Each scan input is now timed against the clock of the flop that it feeds
(625 ps from fab_clk's mean arrival where that is a fab_clk flop), so no
step between the clocks starts at a port, and the path meets by 483.9 ps on
the same database. A bound on the chains' one step from fab_clk to core_clk
flops was tried in the committed constraints and taken out again: sign-off
times no func path through an SI pin and failed it as an exception that
matches nothing (``2 of 14 exceptions match no path in any mode``). The flow
keeps that bound in bound_scan_steps. The early run on the placed top
passes lock, placement, sdc, constrained and exceptions with the change.

Clock tree
----------

Two causes kept the top's registers late against the slices. The hub's tap
drives 2,733 registers through a deeper tree and, fed from a slice pin, its
registers came at a mean of 582.2 ps, which set the balance goal for every
other tap and slice. Inside every tap, the registers behind a clock gate
came 35 to 90 ps after the ungated ones (hub: 510.8 to 617.6 ps gated,
454.5 to 462.3 ps ungated), because the tree builder leaves the gate's own
delay in. The hub's tap is now fed from the trunk's root and padded up to
the goal, and each clock gate and ungated branch of a tap is padded to the
latest branch of its tap (166 of 186 branches, 293 delay buffers in all).

.. list-table:: core_clk, slow corner, placement estimate with clock wires on M6 (cts.balance.txt)
   :header-rows: 1

   * - figure
     - hub tap from a slice pin
     - hub tap from the root, branches padded
   * - slice pins
     - 364.5 to 376.9 ps (padded)
     - 321.0 to 324.2 ps
   * - top registers
     - 454.5 to 617.6 ps
     - 510.9 to 600.1 ps
   * - insertion over every sink
     - 637.6 ps
     - 600.1 ps
   * - skew (slice sinks at the view's early latency)
     - 183.1 ps
     - 121.3 ps

After the repair that follows the tree, the top's 6,475 registers lie at
508.8 ps to 565.7 ps but for one, u_strip_config/g_depth[7].u_east_static/out_data[25],
at 598.5 ps. It sits 170 um from the leaf buffer that the tree builder
gave it, behind a wire buffer of its own. With the slice's sinks at their
late latency (174.4 ps to 260.7 ps after a pin at 321.0 ps to 324.2 ps)
insertion is 598.5 ps and skew 103.1 ps, or 584.9 ps and 89.5 ps without
that register.

On the global routes' parasitics the tree is slower than that estimate.
The slice pins are at 321.2 ps to 342.6 ps and the top's registers at 526.5
ps to 636.3 ps (latest u_hub_regs/counter[1926]), so insertion is 636.3 ps
and skew 140.7 ps. The stage report, which estimates clock wires on M5,
gives 653.4 ps and 212.1 ps (early and late latencies mixed).

Timing repair after the tree
----------------------------

.. list-table:: cts stage (34 min)
   :header-rows: 1

   * - step
     - run T
     - run X
   * - repair_design
     - 13 slew nets, 12 buffers
     - 18 slew nets, 31 buffers
   * - repair_timing -setup
     - 1,485 to 403 failing endpoints, WNS -336.8 to -321.8 ps
     - 82 to 3 failing endpoints, WNS -137.3 to -75.2 ps
   * - repair_timing -hold
     - 3,955 endpoints, 9,050 hold buffers
     - 4,033 endpoints, 9,281 hold buffers

The scan input change removed the false -320 ps paths, and the worst setup
path left is a scan step into u_slice7/scan_in[2]. Hold repair did not
shrink. 6,760 of the hold buffers lead to slice rx_data pins and 237 to the
other rx pins, about three BUFx2_ASAP7_75t_R a bit. The slice's rx_data hold
arc is now 93 ps at the fast corner (355 ps in run T's view), but the
input's minimum delay of 0 ps counts from the mean arrival of the top's
registers, which at the fast corner is 299.5 ps, only 66 ps after the slice
pin (233.5 ps). At the slow corner the same path has 144.9 ps of hold slack.
From SS to FF the slice pin's latency falls by 28% and the mean arrival by
37%, since the trunk is mostly wire and the taps' trees mostly cells, so a
tree balanced at SS leaves the top's registers early against the slices at
FF::

  299.5  299.5   clock network delay (propagated)
    0.0  299.5 v input external delay
   12.1  312.2 v hold17440/Y (BUFx2_ASAP7_75t_R)
  233.5  233.5   clock network delay (propagated)
   93.3  334.8   library hold time

Global route
------------

The stage now repairs slew and setup on the global routes with incremental
rerouting. Its hold repair was taken out after it stalled for 30 minutes::

      290 |       0 |     423 |            0 |    +0.0% | -10.130 | -86.133 | u_hub_regs/counter[1709]$_SDFF_PP0_/SI

adding a buffer an iteration without gain, and the buffer cap that would
stop it ends the script with an error (RSZ-0060). The router again dropped
the trunk's wide rule on the eight leaf nets (GRT-0273) and ended with no
overflow::

  Total          8666999        831431            9.59%             0 /  0 /  0

.. list-table:: global route (21 min, the second attempt)
   :header-rows: 1

   * - figure
     - value
   * - overflow
     - 0
   * - setup repair
     - 20 to 3 failing endpoints, WNS -836.3 to -206.9 ps
   * - WNS, flow's view
     - -206.9 ps (scan_in[0] to an SI pin of u_strip_status)
   * - TNS, flow's view
     - -304.9 ps
   * - worst hold, flow's view
     - -33.5 ps
   * - antenna violations
     - 0 (the kit's LEF has no antenna rules)

Detailed route
--------------

The top now routes with flow/route.tcl, bounded to two passes
(``ROUTE_PASSES=2``) so that the finish stage, the GDS and sign-off fit the
time left. The router took 71 minutes, with a peak of 12.1 GB::

  [INFO DRT-0199]   Number of violations = 12185.
  [INFO DRT-0199]   Number of violations = 1521.
  [INFO DRT-0267] cpu time = 04:19:31, elapsed time = 01:06:48, memory = 11074.16 (MB), peak = 12118.99 (MB)

Of the 1,521 violations left, 1,211 lie in the north strip (above y = 185
um), where the trunk with its wide rule, the taps, the 293 delay buffers and
the strip's pipeline registers share 10.8 um of rows. By type: 526 recheck,
333 metal spacing, 288 end-of-line keep-out, 168 rect only, 72 shorts (50
of them against VDD or VSS), 69 end-of-line spacing, 64 cut spacing and one
cut short. By layer: M2 531, M3 446, M4 319, M5 127, vias 65, M1 25, M6 8.
The route has not converged, so the GDS cannot pass DRC.

Finish, GDS and the wires over the slices
-----------------------------------------

The finish stage filled the rows, wrote the database, DEF and netlists and
extracted one set of parasitics, written under each corner's name (2
minutes). flow/gds.py merged the top's DEF with run U's slice GDS into a
291 MB GDS, with the fakeram and fakeregfile cells empty as the kit ships
them (1 minute). The check of wires over the slices, on the real DEF for the
first time, passes::

  over_slices: 0 vertical M7 segments over the slices
  over_slices: 0 faults

No top signal crosses a slice. Every east-west net runs in the north or
south strip, and M7 carries 0.01% of the global route's demand.
runs/voq_top.route.png is drawn from this GDS.

The finish stage's final.odb was lost when a later make call was stopped
while it reran that stage (.DELETE_ON_ERROR). It was written again from
route.odb with the same fill (1,329,091 filler cells), before sign-off read
it. The DEF, netlists, parasitics and GDS are those of the finish stage.

Summary
-------

.. list-table:: run X, voq_top, four threads
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis to placement
     - 8
     - 47,228 cells, placed WNS -47.8 ps (u_req_merge/grant[1] to u_slice7/scan_in[2])
   * - cts
     - 34
     - 57,725 cells (6,213.2 um2, 1.6% SLVT), 9,281 hold buffers; insertion 598.5 ps and skew 103.1 ps (estimate, late latencies)
   * - global_route
     - 21
     - overflow 0, WNS -206.9 ps (scan input), TNS -304.9 ps, hold -33.5 ps; insertion 636.3 ps and skew 140.7 ps on the routes' parasitics
   * - route
     - 71
     - 1,521 violations after two passes, 1,211 of them in the north strip
   * - finish and GDS
     - 3
     - merged GDS, no top wire over a slice

The reports of the cts stage (report.tcl, clock wires on M5) give in func
WNS -29.3 ps, TNS -132.5 ps and hold -44.1 ps, and in shift hold -366.5 ps.
The shift figure is real: the eight steps of the chains from fab_clk to
core_clk flops are clocked in phase in shift, and the core_clk registers
come about 350 ps after the fab_clk registers at FF::

  66.2   66.2   clock network delay (propagated)    u_req_cdc/req_data[0], fab_clk
  416.6  416.6   clock network delay (propagated)   u_strip_status/g_lane[4].u_lane/out_data[4], core_clk
  -288.7   slack (VIOLATED)

No stage repairs them, because bound_scan_steps gives every step between
the clocks a false hold path in the flow's func view. A lockup latch on
each step, or hold repair in the flow's shift view, would fix them.

Sign-off (``signoff run signoff/voq_top.toml -j 4 --only`` lock, size,
structure, crossings, placement, macros, grid, routing, antenna, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels;
DRC, LVS, function, power and IR left out) passes placement, antenna, grid,
macros and corners on their items and fails on these, among the checks that
had reported when this record was written:

.. list-table:: sign-off on the final database of run X
   :header-rows: 1

   * - item
     - figure
   * - setup func SS
     - -187.4 ps, scan_in[0] to an SI pin of u_strip_status, 37 endpoints
   * - hold func SS
     - -295.2 ps, u_reset_sync/fab_late[7] to an SI pin of u_hub_regs/counter[1131], 41 endpoints
   * - hold func FF
     - -190.1 ps, 193 endpoints
   * - hold shift SS
     - -314.9 ps, u_grant_cdc/u_fifo/write_gray[1] to its synchroniser's first stage, 304 endpoints
   * - hold shift FF
     - -194.1 ps, 469 endpoints
   * - parasitics
     - 319 of 50,194 nets without full parasitics, led by the trunk's nets
   * - electrical
     - 19 pins over the slew limit at SS, worst 870.4 ps at the same SI pin

Sign-off times SI pins in func after all: the steps from fab_clk to core_clk
flops fail hold there, although the early run had rejected a bound on them
as matching no path. In shift, every path from fab_clk to core_clk flops
fails hold, because fab_clk's tree is about 350 ps shorter than core_clk's
and the two clocks run in phase.

Not run or unchecked: the stage reports of the final database (their make
rule reran the finish stage and was stopped), more detailed-route passes,
DRC and LVS of the merged GDS, and the function, power and IR checks of
sign-off. The delay buffers of the tree take their instance's name for their
output net too (core_clk_delay_1 and the trunk and tap buffers), which
Yosys refuses when it reads the final netlist, so sign-off's structure and
crossings checks could not run.
