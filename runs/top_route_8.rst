The top's first sign-off runs, and run AI from synthesis
=========================================================

Run AH's final top (runs/top_route_7.rst) had its first whole sign-off run.
Its findings went into the flow, and run AI rebuilt the top with
``make top-final`` from synthesis to GDS on the slice views of run BE
(flow of b570ad4),
at six threads to the detailed route and eight after it. Both runs use run
BE's final slice. SRAM timing inside the slice rests on typical-only
models, so every timing figure is an estimate.

Sign-off of run AH
------------------

``signoff run signoff/voq_top.toml -j 10`` on run AH took 83 minutes, most
of it in drc, and ended SIGNOFF FAIL with 10 checks passed (lock, size,
design, bench, coverage, mutants, placement, macros, grid, corners). Nine
more (gatesim, structure, crossings, power, parasitics, sdc, constrained,
exceptions, goals) failed only because a pending row stood over a check
that passed; structure and crossings passed with the [[allow]] entries and
the crossing name below, which were added while the run went on. The open
ones, each with its cause as read:

.. list-table:: run AH at sign-off
   :header-rows: 1

   * - check
     - sign-off's line
     - cause
   * - equiv
     - 40 of 3,104 macro inputs differ, u_slice7/scan_in[0] and on
     - the hub's stitching rewires the scan_in pins of five slices; they
       are now held at 0 with scan_en in [[inserted]], and equiv passes
       (``--only equiv``, 56 s)
   * - rtl
     - u_hub_ahb.access_request differs; u_hub_ahb._351_ to _353_ have no
       partner
     - with every flop kept, Yosys's fsm pass left hub_ahb's three RTL
       state flops beside their one-hot recoding; the top now skips the
       pass (flow/synth.tcl)
   * - slack
     - hold/shift/SS -19.3 ps, u_hub_regs/u_rdata/value[16] to
       u_hub_ahb/ahb_hrdata[16]; 41 of 17,259 endpoints
     - shift hold between the two clocks, repaired after the tree only
   * - electrical
     - 11 pins over 320 ps at SS, the worst 434.3 ps on the grant bytes
       from u_grant_steer into u_slice7
     - 306 to 319 ps on the global routes; no slew repair after routing
   * - clocks
     - slew/func/TT 181 ps (at most 60), 7 of 6,845 pins, at
       u_strip_config/g_depth[4].u_west_static/out_data[22]/CLK
     - the leaf clkbuf_leaf_9_core_clk_tap_u_slice1_output_regs spans
       x = 182 to 370 um on M2 and M3
   * - routing
     - 2,931 corner spacing misses on M2 to M6, EOL misses, and the M6
       spacing of u_req_merge/net7425 at x = 741.8 um; note: no wire has
       a patch
     - the ECO round wrote its database after extraction, which drops the
       router's patches
   * - drc
     - 36,630 V1.M2.EN.2, 1,393 M3.S.6, 112 M2.S.6 and 16 more; 5 M2 wires
       of the database missing from the GDS
     - the lost patches; the KLayout DEF reader cut the wires
   * - lvs
     - gds/wires: the same 5 M2 wires
     - four end steps after a via and one start step; flow/gds.py now
       leaves both out of the reader's DEF, and lvs on run AH's database
       with that GDS passed (``--only lvs``)
   * - ir
     - drop/VDD 4.09% (28.6 mV at u_slice7's centre), drop/VSS 3.42%
     - the check draws each slice's 180 mA from one column of nodes at
       the slice's centre (below); a 'tool:' row
   * - levels
     - voq_slice's run says OPEN
     - the slice's rtl 'tool:' row

Power came to 1,020.9 mW, 1,008.1 mW of it the eight slices at 126 mW each.

Static drop at the top
~~~~~~~~~~~~~~~~~~~~~~

The check's own current file for VDD shows where the drop comes from. In
u_slice7, 697 vias join the slice's M6 supply straps to the top's M7
straps and carry 180.0 mA in all; those at x = 1461.952 um carry 3.4 mA
each and the median one 0.03 mA, and the largest M6 currents run into
x = 1461.024 um, the slice's centre, on every strap. So the check feeds
the slice's power into one column of nodes at its centre, and the slice's
whole current runs along 88 um of its own M6 straps, whose drop the slice's
own sign-off run judges (0.548% in run BE). The same run's voltage files
give at most 0.61% (4.3 mV, VDD) and 0.79% (5.5 mV, VSS) at a top cell.
The slices' reported voltage is that of a node on M1 at their centre, a
layer that the abstract does not have. The row stands in signoff/pending
as a 'tool:' row; no drop of the top grid with the slices' current spread
over their area has been computed.

Changes for run AI
------------------

- Synthesis keeps hub_ahb's state encoding (above).
- A second session after the global route stage repairs shift hold on the
  global routes, with 25 ps more margin between the clocks than inside one
  (flow/global_route_shift_voq_top.tcl). On run AG's global routes it took
  the worst from -14.7 ps to +10.1 ps with 56 buffers.
- The global route stage repairs slew with 25% margin and capacitance with
  20%.
- The ECO round swaps the driver of each pin over its slew limit to a
  faster threshold voltage; on run AH's final database that took the slew
  misses from 11 to 1. The hold pass takes no swap that adds a slew miss.
- The ECO round ends with a list of swaps, which a third session makes on
  the routed database and writes without extraction.
- A trunk trim is taken back when the skew stays over the limit.
- flow/gds.py leaves out a start step as it did an end step, an end step
  after a via too, and writes the GDS without timestamps.

Run AI
------

.. list-table:: run AI by stage
   :header-rows: 1

   * - stage
     - result
   * - synthesis to placement
     - 21:57 to 22:07
   * - tree (stage report)
     - -103.5 ps setup, -38.0 ps hold, 747 hold buffers and 20 more in
       shift; 40 minutes
   * - global route
     - -134.4 ps and 1,518 failing endpoints before repair; 133 buffers
       for slew; after repair -76.4 ps setup (scan_in[1] into the SI pin of
       u_strip_status/g_lane[0].u_lane/link_data[42], 219 ps of wire) and
       +0.4 ps hold; shift session -17.9 ps to +10.0 ps with 50 buffers
   * - detailed route
     - 0 violations, 45.6 minutes, 13.3 GB at its peak, 394,174 vias
   * - ECO round
     - routed -5.0 ps setup and +4.1 ps hold; 4 setup swaps, 3 slew swaps;
       end of round +4.1 ps and +3.7 ps; 13 cells swapped on the routed
       database, 0 nets without wires
   * - final report, func
     - +4.1 ps setup, +3.7 ps hold; register insertion 425.7 to 607.4 ps
       at SS; 3 pins over the slew limit, the worst 535.6 ps at the SI
       pin above; 1,409,301 instances and 45,260.4 um2 with fill; SLVT
       3.3%
   * - final report, shift
     - hold -36.9 ps (u_req_cdc/req_data[8], fab_clk, to scan_out[15]) and
       -18.1 ps (u_grant_cdc words into u_grant_steer)

The round's own reading over all core_clk sinks, slices by their slow
view, runs from 474.4 to 607.4 ps: insertion 607.4 ps against 595 ps and
skew 133.0 ps against 100 ps. The latest sink is
u_strip_status/g_lane[1].u_lane/link_data[60], a top register. The tree
stage, unchanged since run AG, gave a different tree on the new placement;
its cause has not been read.

The trim swapped 14 trunk buffers for 3.2 ps of skew and was taken back,
but the take-back reverts the swaps in the order made, so a buffer swapped
twice ends one step slower: seven trunk buffers stay at LVT instead of SLVT
in run AI. The final report reads its hold after that (+3.7 ps).

Shift hold was repaired on the global routes to +10.0 ps with the 25 ps
crossing margin, and reads -18.1 ps on the same grant path once routed, so
the two trees moved apart at the hub by more than 50 ps between the global
and the detailed route. The path to scan_out[15] is a chain's last fab_clk
register against the core_clk output budget.

Sign-off of run AI
------------------

``signoff run signoff/voq_top.toml -j 10 --record --out
build/signoff/top_ai`` took 77 minutes and ended::

  SIGNOFF FAIL voq_top (not signed off): 20 passed; failed: rtl, routing,
  drc, lvs, record; open: ir, slack, clocks, electrical, levels

rtl, routing, drc and lvs passed every item of their own and failed on one
item alone, "nothing fails under the pending row", because their pending
rows were taken out only while the run went on; record wrote its 15
figures to runs/signoff.csv and failed the same way. So 25 checks hold on
run AI. Routing found 0 router violations; drc found nothing in the 656
windows it drew of 3,276 (``--seed`` draws others); lvs traced every pin
and port to its net. The open checks:

.. list-table:: run AI at sign-off
   :header-rows: 1

   * - check
     - sign-off's line
   * - slack
     - setup met at every corner (+19.2 ps at SS); hold/func/FF -30.2 ps,
       rx4_data[197] to u_slice4/rx_data[197], 865 of 17,233 endpoints;
       hold/func/SS -10.6 ps, scan_in[4] to an SI pin of u_hub_regs, 2
       endpoints; hold/shift/SS -30.5 ps, core_rst_n to
       u_reset_sync/u_core_sync/first_stage, 44 endpoints
   * - electrical
     - 3 pins over 320 ps at SS, the worst 535.6 ps at
       u_strip_status/g_lane[0].u_lane/link_data[42]/SI, then
       place8459/A at 326.4 ps
   * - clocks
     - slew/func/TT 172 ps (at most 60) at
       u_strip_config/g_depth[5].u_east_static/out_data[17]/CLK, 18 of
       6,839 pins
   * - ir
     - drop/VDD 4.09%, drop/VSS 3.42% at the slices' centres, as in run AH
   * - levels
     - voq_slice: build/signoff/slice_bf/report.json says OPEN

Figures: 5,540.5 um2 of standard cells (39,022 placed, fill left out) on a
die of 1,550.45 x 202.61 um, 506,628 um of wire, 394,174 vias, power
1,021.1 mW, clock skew 127.4 ps and port skew 41.2 ps in sign-off's
reading.

The func hold misses at the slices' rx pins are read through the slice's
fast view, whose hold time carries the slice's own clock latency to its rx
registers. Flat timing of the same two netlists (make own-flat_timing)
reads +0.3 ps of hold at the fast corner, so the views are the more
pessimistic by about 30 ps there; the flow's final report, on the slow
view's budgets, read +3.7 ps. The seven trunk buffers left at LVT make the
slice pins later than the trim intended.

The project's own checks on runs BE and AI (``make own-checks THREADS=4``):

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - scan_shift
     - pass, 8 slice chains and 16 top chains, no wrong bit
   * - four_state
     - pass
   * - slvt_share
     - 6.13% (slice), 4.82% (top); at most 25%
   * - utilisation
     - 54.88% (at most 53%), channels 10.80 um (at most 12 um): fail
   * - flat_timing
     - func slow setup -19.4 ps, hold -2.0 ps; func fast hold +0.3 ps;
       shift hold -30.7 ps slow, -3.2 ps fast: fail
   * - insertion_skew
     - 598.8 ps and 138.3 ps over 102,957 sinks (595 and 100): fail
   * - withdrawn
     - pass

The slice's sign-off run on its GDS from flow/gds.py without timestamps
(build/signoff/slice_bf, ``-j 4``) repeats run BE's: SIGNOFF OPEN with 26
checks passed and only rtl open, and the same figures in
runs/signoff.csv.

Not run or unchecked
--------------------

- The cause of run AI's wider tree (607.4 ps of insertion where run AG
  had 571.0 ps) has not been read.
- Shift hold after the detailed route: the round works on func alone, and
  the margin on the global routes was too small for run AI.
- The top's static drop with the slices' current spread over their area.
- The take-back of the trunk trim (above) was wrong when a buffer was
  swapped twice; flow/eco_voq_top.tcl now reverts the latest swap first,
  and run AI has not been made again with it.
