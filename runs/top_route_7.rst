Top clock trunk on M6 and an ECO round that keeps the route
=============================================================

Runs AF, AG and AH take voq_top from the routed database to GDS with two
changes: the clock trunk is held on M6 in the global route stage, and the
ECO round makes threshold-voltage swaps alone, so that no wire of the
converged route is lost. Run AF tried the new ECO round on run AE's route.
Run AG went through make top-final from the floorplan on the views of run
BD's first ECO round, at four threads. Run AH rewrote the slice views from
run BE's final slice, which came in while run AG routed, and ran the ECO
round, finish, GDS and reports again on run AG's route. SRAM timing inside
the slice rests on typical-only models, so every timing figure is an
estimate.

West trunk leg
--------------

Run AE's west trunk came 42 ps after the east one. Its detailed route
shows the cause. Every trunk leg ran on M6 except core_clk_trunk_0_1
(x = 506 to 641 um, above u_slice2 and u_slice3), which ran 135.0 um on
M4::

  core_clk_trunk_0_1_output ndr clock_trunk vias 10 M4=135.0 M3=0.3 M5=7.4
  core_clk_trunk_1_1_output ndr clock_trunk vias 18 M6=133.9 M7=1.6 M4=0.4 M5=10.5

The detailed router followed its guides. The tree stage's own global route
had put the leg on M6, and the global route stage put it on M4 although
clock nets were held to M5 to M7 there. Its first global route gives the
same M4 guide when repeated on run AE's tree database, and so does an
incremental reroute of the net alone (three tries). With the clock nets
held to M6 and M7 instead, the router did not end within ten minutes, and
with the trunk's non-default rule taken off, the root net took 22 um of M4
and 6 um of M2. So the router leaves the layer range of a clock net in its
overflow rounds, which ran in the global route stage after the tree
stage's 3,210 hold buffers had filled the strip.

The global route stage now moves every long horizontal guide of a trunk net
that is off M6 to M6, and keeps the layers between at both ends, so that
the detailed router routes the leg on M6. The trunk, tap and delay buffers
are fixed after the tree stage, so that no later legalisation moves them.
On run AE's global routes the move takes 132.2 um and 4.0 um of
core_clk_trunk_0_1 from M4 to M6. In run AG the global router put every
leg on M6 by itself, so the move found nothing to do
(reports/global_route.trunk.txt is empty), and its detailed route has every
trunk leg on M6 (133.2 um on core_clk_trunk_0_1).

.. list-table:: core_clk on the extracted detailed route, slow corner, views of run BD's first ECO round
   :header-rows: 1

   * - figure
     - run AE
     - run AG
   * - core_clk_trunk_0_1 to core_clk_trunk_0_2
     - 85.8 to 142.5 ps
     - 85.3 to 131.9 ps
   * - slice pins, u_slice0 to u_slice3
     - 351.7 to 354.3 ps
     - 306.2 to 309.9 ps
   * - slice pins, u_slice4 to u_slice7
     - 308.6 to 312.4 ps
     - 302.8 to 307.1 ps
   * - top registers
     - 494.5 to 610.4 ps (mean 537.8)
     - 487.3 to 571.0 ps (mean 512.0)
   * - fab_clk registers
     - 553.7 to 578.5 ps
     - 537.4 to 555.2 ps
   * - insertion over all sinks
     - 610.4 ps
     - 571.0 ps
   * - skew over all sinks
     - 135.2 ps
     - 101.6 ps

The slice pins now lie within 7.1 ps of each other, and insertion meets
595 ps. Skew is 1.6 ps over the limit: three registers on one leaf of
u_slice1's tap (clkbuf_leaf_9_core_clk_tap_u_slice1_output_regs, among them
u_strip_config/g_depth[4].u_west_static/out_data[22]) come at 571.0 ps,
the next at 547.8 ps, against u_slice7's earliest internal sink at
302.8 + 166.6 = 469.4 ps. The figures over all sinks are read as the
slice pin plus the internal arrival of the slice's slow view, the same
way as in run AE.

Tree stage of run AG
--------------------

The tree stage split 188 clock gates into 308 more copies, moved 290 tree
buffers and padded 373 of 464 tap branches. On the placement estimate it
read 583.4 ps of insertion and 98.3 ps of skew, and on its own global
routes 605.8 ps and 102.8 ps, the slice pins there at 336.4 to 345.4 ps
with 420 delay buffers. Those global routes read the trunk about 33 ps
slower than the extracted route does, so the trim on them does not set the
extracted figures exactly.

Hold buffers of the tree stage
------------------------------

The tree stage's hold repair added 3,210 buffers in run AE and 3,158 in run
AG, so the skew fix does not remove them. On run AE's tree database, each
buffer chain was followed to the register or slice pin that it feeds:

.. list-table:: endpoints of run AE's tree-stage hold buffers (3,109 left in its tree database)
   :header-rows: 1

   * - endpoint
     - buffers
   * - slice rx_data pins
     - 2,029
   * - slice rx_tag, rx_empty, rx_valid, rx_sop, rx_eop pins
     - 192
   * - slice tx_credit pins
     - 8
   * - scan inputs (SI) of top registers
     - 771
   * - data inputs (D) of top registers
     - 106
   * - gate inputs only
     - 3

Most of them sit on the rx port paths, one HB4xp67 a bit. Read on run AG's
tree database at the fast corner, rx0_data[213] reaches u_slice0 at
397.4 ps, 45.2 ps of it in its hold buffer, and must arrive after
338.1 ps: the slice pin's clock at 223.5 ps, 8 ps of uncertainty and the
slice view's hold time of 106.6 ps, which carries the slice's own clock
latency to its rx registers. The input delay of 0 ps counts from the
registers' mean arrival (the reference register at 314.1 ps). Without the
buffer the path would keep about 14 ps, close to the repair's 10 ps margin,
so the repair buffers every bit. These buffers follow from the port budget
and the slice's rx capture, not from the top's skew. The scan-input buffers
lie on chain steps between neighbouring top registers.

ECO round
---------

The round of run AE rerouted every net on the old guides, and in three
passes took the converged route back to 296 violations. The top now has an
ECO round of its own that changes no pin and no wire. Its swap step reads
the route's extraction and chooses threshold-voltage swaps for setup with
repair_timing. repair_timing stops the tool in the global router's
callback (signal 11 in GlobalRouter::addDirtyNet) unless the incremental
router has been started, and once started, the swaps took the wires off
their cells' nets: 40 nets for 17 swaps on run AE's route, before any end
of the incremental router. A swap by odb alone keeps them (20 swaps, no net
lost). The swap step therefore only writes its choice, and the apply step
makes the swaps by odb in a fresh session, swaps trunk buffers for skew and
cells on failing hold paths for hold, and extracts the route again. Nets
without wires are counted after each step, and one such net stops the
stage.

A round that adds hold buffers and routes only their nets was tried first
(run AF). The incremental global router marked 450 nets, two of them on no
changed cell (u_reset_sync/_33_ and u_reset_sync/fab_reset_in_core), and
the detailed router, which routes only nets without wires in its first
three passes, read::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 10% with 36851 violations.

and was stopped by the memory limit at 15.6 GB. With the guides of the kept
nets cleared, its track assignment fell from 328,507 wires to 2,293, but
the first pass still counted 36,852 violations at 10%, and it was stopped.
This is the failure of runs Y and BA again, so hold is now repaired by
swaps as well, and buffers are not added after routing.

.. list-table:: ECO rounds, slow corner for setup
   :header-rows: 1

   * - figure
     - run AE (reroute of every net)
     - run AF (run AE's route)
     - run AG
   * - routed setup, hold
     - -16.5 ps, -27.8 ps
     - -16.5 ps, -27.8 ps
     - -34.8 ps (17 endpoints), +0.2 ps
   * - setup swaps
     - 68 resized, 27 repeaters
     - 17
     - 32
   * - hold repair
     - 711 buffers
     - 64 swaps
     - none needed
   * - after the round
     - 296 router violations
     - setup +10.1 ps, hold -18.6 ps
     - setup +14.5 ps, hold +0.2 ps
   * - nets without wires
     - every net rerouted
     - 0
     - 0
   * - router violations after the round
     - 296
     - 1 (not rerouted)
     - 1 (not rerouted)

Run AG's worst routed setup path ended at u_req_merge/u_gather/out_data[15],
and its worst hold path runs from u_strip_config/g_depth[1].u_west_static
into u_slice3. The remaining router violation is an M6 spacing violation of
u_req_merge/net7425 against a slice obstruction at x = 741.7 um,
y = 180.3 um.

Detailed route of run AG
------------------------

The route stage was bounded to eight passes and converged in seven, in
67 minutes with a peak of 12.5 GB::

  [INFO DRT-0199]   Number of violations = 10130.
  [INFO DRT-0199]   Number of violations = 900.
  [INFO DRT-0199]   Number of violations = 378.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  route: 1 violations left by the detailed router

The global route stage ended with no overflow, +0.7 ps setup and +0.2 ps
hold after 21 repeaters and 43 hold buffers.

Run AG through finish
---------------------

make top-final ran the ECO round, finish, GDS, the check of wires over the
slices and the reports on the views of run BD's first ECO round::

  over_slices: 0 vertical M7 segments over the slices
  over_slices: 0 faults

.. list-table:: run AG, final report, slow corner for setup
   :header-rows: 1

   * - mode
     - setup WNS
     - TNS
     - hold
   * - func
     - +14.5 ps
     - 0
     - +0.2 ps
   * - shift
     - +5,199.0 ps
     - 0
     - -19.8 ps

The final report counts 1,409,013 instances with fill, 45,260.4 um2 of
standard cells and 1.0% SLVT. Its own clock figures (427.8 to 571.0 ps,
143.2 ps) count the slice pins as sinks and take the early arrival for the
minimum, so they are not the figures over all sinks above.

Run AH on run BE's final slice
------------------------------

Run BE's final slice database and parasitics came in at 17:32, before run
AG's finish stage, so the slow, typical and fast views were written again
from them (flow/abstract.tcl, one corner a session) and the ECO round,
finish, GDS and reports were run again on run AG's route. The slice LEF is
the same. The new slow view gives an internal arrival of 166.9 to 254.2 ps
(166.6 to 254.5 ps before). The merged GDS now holds run BE's slice GDS.

On run BE's views the extracted route reads -34.8 ps setup (TNS
-125.9 ps) and +0.6 ps hold. The round made the same 32 setup swaps, then
trimmed the skew, which read 101.4 ps, by swapping the trunk buffers of
u_slice6 and u_slice7 (core_clk_trunk_110_1 and core_clk_trunk_111_1) to
LVT, and needed no hold swap::

  eco: core_clk sinks from 469.7 to 571.0 ps, skew 101.4 ps
  eco: core_clk sinks from 471.2 to 571.0 ps, skew 99.8 ps
  eco: 2 trunk buffers swapped to a slower threshold voltage for skew
  eco: 0 nets without wires after the clock and hold swaps
  eco: setup 14.6 ps, hold 0.6 ps at the end of the round

.. list-table:: run AH, final database, slow corner
   :header-rows: 1

   * - figure
     - value
   * - slice pins
     - 304.3 to 310.4 ps
   * - top registers
     - 490.0 to 571.0 ps (mean 512.8)
   * - fab_clk registers
     - 537.4 to 555.2 ps (mean 545.6)
   * - insertion over all sinks (595 ps allowed)
     - 571.0 ps
   * - skew over all sinks (100 ps allowed)
     - 99.8 ps
   * - func setup, hold (final report)
     - +14.6 ps, +0.6 ps
   * - shift setup, hold (final report)
     - +5,198.5 ps, -19.8 ps
   * - router violations
     - 1
   * - instances, standard cell area with fill, SLVT
     - 1,409,013, 45,260.4 um2, 1.0%

The clock figures were read on the final database with its slow SPEF and
the new slow view's internal arrival, the same way as above. The worst
shift hold path runs from u_grant_cdc's FIFO words into u_grant_steer's
first stage (-16.4 ps in the report's list). The picture
runs/voq_top.route.png is drawn from run AH's merged GDS by
flow/picture_gds.py (make top-picture). After run AH, make rewrote the
top's floorplan, global placement and placement databases in the build
folder on the new views (a make run stopped during the view change); no
later stage read them.

Summary
-------

.. list-table:: runs AF to AH, voq_top, four threads
   :header-rows: 1

   * - stage
     - run AF
     - run AG
     - run AH
   * - tree
     - not run (run AE's route)
     - 3,158 hold buffers; 605.8 ps and 102.8 ps on its global routes
     - not run
   * - global route
     - not run
     - overflow 0, setup +0.7 ps, hold +0.2 ps, every trunk leg on M6
     - not run
   * - detailed route
     - not run
     - 1 violation after seven passes, 67 minutes
     - not run
   * - extracted route
     - -16.5 ps, -27.8 ps
     - -34.8 ps, +0.2 ps; insertion 571.0 ps, skew 101.6 ps
     - -34.8 ps, +0.6 ps
   * - ECO round
     - +10.1 ps, -18.6 ps by swaps, no net lost
     - +14.5 ps, +0.2 ps by 32 swaps, no net lost
     - +14.6 ps, +0.6 ps by 32 swaps and 2 trunk buffers; skew 99.8 ps
   * - finish and GDS
     - not run
     - final +14.5 ps, +0.2 ps, shift hold -19.8 ps
     - final +14.6 ps, +0.6 ps, shift hold -19.8 ps; insertion 571.0 ps

Quick checks of sign-off
------------------------

``signoff run signoff/voq_top.toml --only structure,crossings`` on run
AH's final top ended SIGNOFF PARTIAL with both groups open. structure
passed 4 of 6 items: five constant outputs (req_data[16] to req_data[20])
and seven unread inputs (ahb_htrans[0], gnt_data[15] to gnt_data[20]) are
not listed under [[allow]]. crossings passed 6 of 8 items: 32 crossings
from u_hub_regs.u_rdata.value to u_hub_ahb.ahb_hrdata have no [[crossing]]
entry, and the entry for u_hub_ahb.access_word and u_hub_regs.access_rdata
matches no crossing. Neither result concerns the clock tree or the ECO
round.

Not run or unchecked
--------------------

- Sign-off, apart from the quick check of structure and crossings above.
- A route of the top on run BE's views: run AH reuses run AG's route, which
  was placed and routed on the views of run BD's first ECO round.
- The skew limit is met by 0.2 ps in the flow's own reading; it has not
  been read by sign-off, and the trim works on the slow corner alone.
- Shift hold after the round (-19.8 ps in run AG), which the round does not
  repair, since the flow's timer runs func.
- The remaining router violation, so DRC, LVS and the parasitics check
  cannot pass yet.
- Whether the scan-input hold buffers need the tree stage's 10 ps margin.
- The incremental detailed route beside kept wires: why its first pass
  counts tens of thousands of violations was not read.
