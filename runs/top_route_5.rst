Top with a legal clock trunk on the slice's routed views
========================================================

Runs AB and AC take voq_top of the frozen RTL from synthesis to a merged
GDS at four threads, with commits a575880 and d080cf8, while the slice of
the same commit was being built. Run AB reached global route, and run AC
starts again from its placement at the tree stage. The slice's final views
had not come in by the end of the run, so the top was placed, built and
routed on views written from the slice's own databases as they appeared
(below). SRAM timing inside the slice rests on typical-only models, so
every timing figure is an estimate.

Slice views
-----------

Each set of views was written from a copy of the slice's database in a
session a corner, from the constraints without the driving cell, as
flow/abstract.tcl does. Only the source and the parasitics differ.

.. list-table:: slice views used by runs AB and AC, slow corner
   :header-rows: 1

   * - source
     - parasitics
     - internal clock arrival
     - core_clk pin
     - used for
   * - global placement
     - placement estimate
     - ideal clock
     - 5 fF (set by hand, see below)
     - floorplan, placement, trunk experiments
   * - tree stage
     - placement estimate
     - 156.9 to 226.8 ps
     - 22.3 fF
     - placement, first tree stage
   * - global route stage
     - global routes
     - 167.7 to 245.1 ps
     - 23.7 fF
     - tree stage of run AB
   * - detailed route
     - extracted
     - 152.7 to 224.6 ps
     - 17.3 fF
     - run AC from its tree stage on
   * - first ECO round
     - extracted
     - 151.8 to 225.3 ps
     - 17.3 fF
     - ECO check, finish, GDS

The view of the globally placed slice gives core_clk the whole untreed clock
net as its pin load (3,862 fF), which no trunk can drive, so that figure was
set to 5 fF for the trunk experiments. The views of the routed slice and of
its first ECO round agree within 1 ps, so the top's balance rests on the
slice as it will be handed over. Their LEF is the same as the routed
slice's. The slice GDS merged into the top's GDS was streamed from the
slice's database after its first ECO round, which has no filler cells.

Clock trunk
-----------

The trunk was routed at double width and spacing on M4 to M7. The kit
allows no wire of twice the minimum width: the LEF's width table on M4 and
M5 lists 0.024, 0.12, 0.216 um and wider, and the deck's M4.W.3 to M7.W.3
rules flag any width that is an even multiple of the minimum. The global
router also put the whole trunk on M4, the strip's busiest horizontal
layer, so run AA's detailed route left 303 violations on the trunk's M4 and
M5 wires. The global route estimate counted the double width at half the
resistance, while extraction has rules for the minimum width only.

The trunk now keeps the minimum width, with double spacing on M6 and M7,
and clock nets above the leaves are held to M5 to M7, so that the trunk
runs east to west on M6. On the global routes of run AB, 2,315 um of the
trunk's guides lie on M6 and 51 um on M4, where the nets reach their pins.

Variants were built on the placed top with the slice views of the tree
stage and read on the global routes (registers left off the taps):

.. list-table:: slice pins, slow corner
   :header-rows: 1

   * - trunk
     - M6 estimate
     - global routes
   * - BUFx16f, 150 um, double width on M4 to M7 (run AA's)
     - 328.2 to 330.7 ps
     - 339.6 to 347.4 ps, trunk on M4
   * - BUFx16f, 150 um, minimum width on M6
     - 328.2 to 330.7 ps
     - 354.7 to 360.8 ps
   * - BUFx12f, 150 um, minimum width on M6
     - 321.8 to 323.9 ps
     - 342.7 to 350.8 ps
   * - BUFx12f, 120 um, minimum width on M6
     - 325.1 to 327.4 ps
     - 346.5 to 355.2 ps

A second root buffer for each half, a BUFx16f root under BUFx12f repeaters
and a 170 um pitch moved the pins by less than 4 ps. A 0.16 um trunk on M6,
which the width table allows, read 270.1 to 274.5 ps on the global routes,
but extraction has no rule for that width and would not see the gain, so
it was not taken. On the path to u_slice0 the seven cells of the trunk take
about 200 ps of the 336 ps, and each wire stage 14 to 31 ps, so the trunk's
delay is mostly in its cells and no pitch brings the pins to 300 ps.

Tree balance
------------

The trim of fab_clk's root on the global routes read the core_clk
registers' mean after the taps were trimmed, when it already held the
trims, and counted them a second time. In the first tree stage of run AB
three delay buffers came out of fab_clk's root and its registers sat at 494.7 ps
against about 527 ps for core_clk's. The mean is now read before the taps
are trimmed (d080cf8), and in run AC fab_clk's registers sit at 520.8 ps
against 528 ps.

.. list-table:: core_clk on the tree stage's global routes, slow corner
   :header-rows: 1

   * - figure
     - run AA
     - run AB (views of the global route stage)
     - run AC (views of the routed slice)
   * - slice pins
     - 335.3 to 345.6 ps
     - 330.8 to 335.3 ps
     - 334.8 to 340.3 ps
   * - goal (pins plus the view's middle)
     - 583.3 ps
     - 539.8 ps
     - 525.9 ps
   * - tap means after the trim
     - 574.8 to 593.0 ps
     - 533.3 to 553.8 ps
     - 516.8 to 547.9 ps
   * - top registers
     - 553.8 to 672.3 ps
     - 520.9 to 599.0 ps
     - 501.0 to 603.0 ps
   * - fab_clk registers, mean
     - 577.8 ps
     - 547.1 ps
     - 520.8 ps
   * - insertion, skew over all sinks
     - 672.3 ps, 158.4 ps
     - 599.0 ps, 100.4 ps
     - 603.0 ps, 115.5 ps

With the slice's own sinks at 487.5 to 564.9 ps in run AC, the latest top
registers set both figures. On run AB's global routes, read with the views
of the routed slice, the latest 73 registers (600 to 604 ps) are event
counters of u_hub_regs behind one clock gate with a tree of two levels
under it::

  core_clk_delay_56                        BUFx4_ASAP7_75t_L     Y 528.5
  u_hub_regs/g_slice[2].g_event[4].u_gate  ICGx4_ASAP7_75t_R     Y 562.7
  clkbuf_0_u_hub_regs/...counter_clk        BUFx12f_ASAP7_75t_SL  Y 583.1
  clkbuf_2_0__f_u_hub_regs/...counter_clk   BUFx12f_ASAP7_75t_SL  Y 602.7

The branch was padded on the M6 estimate to the latest branch of the hub's
tap, and its gate's own tree came out later on the routes. Taps u_slice2
and u_slice5 sit 20 ps after the goal, with no delay buffer left to take
out. Balancing the branches on the global routes, as the taps are, would
take both out, and was not done in this run.

Global route
------------

The global route of run AC ended with no overflow. The router took the wide
spacing off eight clock nets, the trunk's root net and seven of the
crossing FIFOs' entry clocks, which now also stay on M5 to M7::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_trunk_root_output
  Total          8812482        870921            9.88%             0 /  0 /  0
  worst slack max 2.7
  worst slack min 0.0
  tns max 0.0

The tree stage added 1,119 hold buffers (run AA: 3,917) and the shift
session 28 more.

Detailed route
--------------

The detailed route of run AC was started twice with ROUTE_PASSES=2 while
the slice's ECO rounds and another job held up to 45 GB of the machine's
47 GB. Each was stopped by a memory guard of the run's own before the
machine ran out, the second in its second pass, after its first pass had
left::

  [INFO DRT-0199]   Number of violations = 11428.

against 13,430 after the first pass of run AA. The time left then allowed
one pass, so the route of record is bounded to one (ROUTE_PASSES=1) and
took 30 minutes with a peak of 11.4 GB::

  [INFO DRT-0267] cpu time = 01:55:25, elapsed time = 00:29:43, memory = 10539.56 (MB), peak = 11402.93 (MB)
  route: 11428 violations left by the detailed router

.. list-table:: violations after the first pass
   :header-rows: 1

   * - figure
     - count
   * - all
     - 11,428 (run AA: 13,430)
   * - north strip (above the slices, y > 190.9 um)
     - 7,171
   * - on the trunk's nets
     - 159, all but three on M6 (96 spacing, 62 shorts against other nets)
   * - rect-only, any layer
     - 0 (run AA after two passes: 144 on the trunk's M4 and M5 wires)
   * - by layer
     - M2 6,374, M3 2,821, M4 1,156, M6 442, M5 167, M1 75, vias 388
   * - by type
     - recheck 4,728, end-of-line keep-out 2,814, shorts 1,741, spacing 1,195, end-of-line spacing 562, cut spacing 299, cut shorts 89

In the north strip M2 holds 3,638 and M3 1,664 of the violations, and they
gather where the strip's lanes meet the hub (1,301 between x = 700 and
800 um, 832 and 827 in the next two 100 um bins east of it). That is the
pin access among the strip's cells that runs X and AA showed, and a single
pass shows how much is left before repair passes, not what they converge
to. Whether it falls below run AA's 1,656 after two passes was not seen.

Finish and GDS
--------------

The ECO check read the route's extracted parasitics with the views of the
slice's first ECO round::

  worst slack max -17.9
  worst slack min -25.3
  tns max -21.3
  eco: routed setup -17.9 ps, hold -25.3 ps

The worst setup path is the fab_clk to core_clk bound from
u_hub_ahb/access_word[3] into u_hub_regs/u_rdata, and the worst hold path
lies inside a stage of u_req_merge's lane 7 in the strip. The check fails,
so make would run the ECO stage, whose detailed route has no pass limit and
could not end in the time left. The ECO stage was not run: the finish stage
took the routed database (FINISH_FROM=route), and flow/gds.py, the check of
wires over the slices and the final reports ran on its output outside make.
The finished database (1,408,152 instances with fill), DEF, netlists, SPEF
and a 287 MB GDS were written, and no top wire crosses a slice::

  over_slices: 0 vertical M7 segments over the slices
  over_slices: 0 faults

The final report reads WNS -17.9 ps, TNS -21.3 ps and hold -25.3 ps in
func, and hold -25.3 ps in shift. The extracted routes give core_clk, at
the slow corner with the views of the slice's first ECO round:

.. list-table:: core_clk on extracted routes, slow corner
   :header-rows: 1

   * - figure
     - run AA (two passes)
     - run AC (one pass)
   * - slice pins
     - 353.1 to 390.9 ps
     - 300.7 to 317.9 ps (mean 311.2 ps)
   * - slice sinks (pin plus 151.8 to 225.3 ps)
     - not read
     - 452.6 to 543.2 ps (middle of the means 499.8 ps)
   * - top registers
     - 528.8 to 719.5 ps
     - 467.2 to 559.3 ps (mean 497.0 ps)
   * - fab_clk registers
     - not read
     - 481.7 to 524.1 ps (mean 514.0 ps)
   * - insertion, skew over all sinks
     - 719.5 ps, 194.9 ps
     - 559.3 ps, 106.7 ps

The trunk at the minimum width reads faster on the extracted routes than on
the global routes (334.8 to 340.3 ps), while run AA's read slower. The top's
registers sit 3 ps before the slices' mean, so the balance on the routed
slice's views holds on the final slice. These figures come from a route
with 11,428 violations, among them 1,741 shorts, so the parasitics are not
those of a clean route.

Summary
-------

.. list-table:: runs AB and AC, voq_top, four threads
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis to placement
     - 8
     - placed with the views of the slice's tree stage
   * - tree (AB, AC)
     - 35, 36
     - 1,245 and 1,119 hold buffers; AC 269 delay buffers
   * - global route (AB, AC)
     - 23, 23
     - overflow 0; setup +3.2 and +2.7 ps, hold +0.4 and 0.0 ps
   * - detailed route (AC)
     - 30
     - one pass, 11,428 violations, 7,171 in the north strip
   * - ECO check, finish, GDS, reports (AC)
     - 5
     - setup -17.9 ps, hold -25.3 ps, merged GDS, no wire over a slice

Not run or unchecked
--------------------

- The ECO stage, and any detailed route beyond one pass. The route is not
  converged, so DRC, LVS and the parasitics check cannot pass on it.
- The slice's final views and GDS, which had not come in. The slice's
  second ECO round stopped once on an error of its own (RSZ-0074) and was
  running again at the end of run AC. The top's GDS holds a slice GDS
  streamed from the slice's first ECO round, without fill.
- Sign-off. The early run on run AC's global routes ends SIGNOFF PARTIAL
  with its five checks passed (lock, placement, exceptions, constrained, sdc).
- Branch balancing on the global routes, which would take out the 600 ps
  counters of u_hub_regs and the late taps u_slice2 and u_slice5.
- The tree stage's own reports (cts.func and cts.shift) were not written
  for run AC.
- The first tree stage of run AB stopped at its last lines with ``invalid
  command name "ct"``, because its script was edited while it ran, and the
  tool reads a script as it runs it. Later stages ran from a copy of the
  worktree.
