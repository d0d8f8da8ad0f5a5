Top on the frozen RTL through global route
==========================================

Run Z takes voq_top of the frozen RTL (commits 0b62ee9 to ddc8bca) from
synthesis through global route at four threads, on the views of run U's
slice, to judge the fixes below at the stage that each one affects. SRAM
timing inside the slice rests on typical-only models, so every timing figure
is an estimate. The final slice views of the frozen RTL came in during the
run, and the top was started again on them (``make top-final``). That run
is recorded at the end.

Scan chains and shift hold
--------------------------

In run X every chain led with its fab_clk flops and then stepped to a
core_clk flop. Sign-off times SI pins in func, and those steps failed hold
there by 295.2 ps. Shift runs both clocks in phase, and fab_clk's tree was
about 350 ps shorter than core_clk's, so every path from a fab_clk register
to a core_clk register failed hold in shift (-314.9 ps at SS). No stage
repaired them, because the flow's func view bounds each crossing with no
hold check.

The chains are now kept within one clock. The 366 fab_clk flops form chain
15 alone, and chains 0 to 14 carry the 6,483 core_clk flops and the slices'
64 chains, four of the east chains taking five. No chain steps between the
clocks, so the bound of 922ab2b is not needed. After the tree, fab_clk's
root is delayed to the mean arrival of the top's core_clk registers, and a
second session repairs hold in shift (flow/cts_shift_voq_top.tcl)::

  worst slack min -53.5
  [INFO RSZ-0046] Found 29 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 35 hold buffers.
  worst slack min 8.7

The fab_clk registers came at 557.4 ps to 594.1 ps (mean 587.9 ps) against
a core_clk goal of 536.9 ps, so the padding overshot by about 50 ps at SS.

Hold buffers on the rx inputs
-----------------------------

The kit's HB delay cells are freed for the hold repair after the tree, and
barred again after it. The repair reported 1,209 hold buffers against 9,281
in run X::

  [INFO RSZ-0046] Found 4040 endpoints with hold violations.
      final |       0 |    1209 |            0 |    +0.2% | -11.895 | -87.522 | u_slice0/rx_valid
  [INFO RSZ-0032] Inserted 1209 hold buffers.

The database holds 3,870 HB4xp67_ASAP7_75t_R cells named as hold buffers.
The count of BUFx2 cells that run X left on the rx inputs was not taken in
the same way, so the two counts are the repair's own.

Tree names and the scan-input walk
----------------------------------

Each buffer of the top's tree had one name for its instance and its output
net, which Yosys refused in run X's final netlist::

  ERROR: Cannot add cell `\core_clk_delay_1' because a signal with the same name was already created

The nets are now named NAME_output. The netlist written from run Z's global
route has no name used for both and reads in Yosys. On the frozen RTL's
placement no top register lies nearest u_slice0's tap, so a tap with no
register is now taken out again.

The scan-input walk of the top's constraints stops at a slice and looks
registers up by name. The early sign-off run on the synthesised netlist
took 1,493 s in CI (its sdc item) and now takes 70 s, with lock, sdc,
constrained and exceptions passing. CI had no slice Liberty, and this run
had run U's. On the placed top the constraints write out the same as
before.

Clock balance
-------------

The tree balances the top's registers to the mean internal arrival of the
slice from its slow view, with clock wires estimated on M6. That estimate
and the global routes disagree in both directions. The slice pins come
earlier on the routes and the hub's registers later, so insertion and skew
are missed by more than after the tree.

.. list-table:: core_clk, slow corner, slice sinks at pin plus 174.4 to 260.7 ps
   :header-rows: 1

   * - figure
     - after the tree (estimate, M6)
     - global routes
   * - slice pins
     - 320.8 to 323.5 ps
     - 297.5 to 317.8 ps
   * - top registers
     - 500.3 to 573.6 ps
     - 496.1 to 645.5 ps (latest u_hub_regs/counter[434])
   * - insertion
     - 584.2 ps
     - 645.5 ps
   * - skew
     - 105.6 ps (slice sinks at the early view latency)
     - 173.6 ps

Results
-------

.. list-table:: run X and run Z, voq_top on run U's slice views
   :header-rows: 1

   * - figure
     - run X
     - run Z
   * - chain steps between the clocks
     - 16
     - 0
   * - setup repair after the tree
     - 82 to 3 endpoints, WNS -75.2 ps
     - 65 to 2 endpoints, WNS -19.2 ps (u_slice7/scan_in[1])
   * - hold buffers after the tree (RSZ-0032)
     - 9,281
     - 1,209, and 35 in shift
   * - shift hold before any shift repair
     - -366.5 ps (stage report, clock wires on M5)
     - -53.5 ps (clock wires on M6)
   * - global route overflow
     - 0
     - 0
   * - WNS on the global routes
     - -206.9 ps
     - -73.5 ps (u_slice7/scan_in[1])
   * - worst hold on the global routes
     - -33.5 ps
     - -38.5 ps (u_hub_regs/counter[720]/SI)
   * - insertion and skew on the global routes
     - 636.3 ps, 140.7 ps
     - 645.5 ps, 173.6 ps
   * - stage times
     - cts 34 min, global route 21 min
     - cts 25 min and 1 min in shift, global route 14 min

The worst setup path on the global routes is the scan step from the hub's
last flop of chain 9 to u_slice7/scan_in[1], about 600 um away. Each chain
enters its far slice first, so this step crosses the strip within one
core_clk period in func.

Not run or unchecked
--------------------

The detailed route, finish, GDS and sign-off of run Z were not run, so the
north strip's router violations (1,211 of 1,521 in run X) were not worked
on. Their likely causes are the 300 delay buffers of the tree, which are
placed side by side at their branch and then legalised into the strip's rows
beside the trunk and its wide rule. The stage reports of the tree
(report.tcl) were not made for run Z. Shift hold on the global routes was
not measured, and the hub's SI hold on the global routes (-38.5 ps) is left
as the tree's repair made it. The own check of the chains (scan/balance)
will fail on the new chains, since chain 15 holds 366 own flops against 431
to 432 in the others. Insertion and skew on the global routes miss their
targets.

The final slice views
---------------------

The views of the frozen RTL's routed slice arrived while run Z was in
global routing. Its abstract is larger (177.12 x 179.28 um against 174.96 x
177.12 um) and its pins moved, so the top was built again from the
floorplan on those views with the same scripts (``make top-final``). Its
slow view gives 178.6 ps to 307.1 ps from the slice pin to its sinks, which
is over the slice's 250 ps share. The tree then balanced as follows, with
227 delay buffers::

  goal_ps 580.7
  u_slice0_pin_ps 329.0
  fab_clk_ps 615.8 652.7 mean 645.1 registers 366
  insertion_ps 647.7
  skew_ps 144.0

The slice pins at 325.1 ps to 329.0 ps and the slice's own 307.1 ps already
give about 636 ps, so the insertion target of 595 ps cannot be met on these
views by the top alone. No top register lay nearest u_slice7's tap this
time, and that tap was taken out.

After the tree the repair inserted 3,722 hold buffers, and shift hold went
from -56.9 ps on 29 endpoints to +10.2 ps with 35 buffers. Global routing
took 4 minutes with no overflow. In the flow's view the worst setup path is
scan_out[15] at -612.9 ps, and hold is -10.7 ps. scan_out[15] now leaves the
fab_clk chain, but its output delay still counts from core_clk. Sign-off
holds scan_en low in func, where scan_out is constant, so only the flow's
timer, which leaves scan_en free, sees that crossing. The detailed route had
started when this record was written.
