Top placement, hub width and scan steps
=======================================

voq_top was placed on commit 2c7c573 with the eight slices as blocks, each
from the placed slice's abstract LEF and its Liberty views. The views are
written one corner a session, after a trial clock tree in the slice that is
not kept in the database, so that the top sees about 325 ps of insertion delay
in each slice instead of the unbuffered net. A first attempt with the bare
placed slice put this into every arc::

  timing_type : min_clock_tree_path;
  values("5129.25977");

and every path into a slice missed by about 5.4 ns.

Run F sized the hub from the top's logic area less what the north and south
strips could hold. The strips are long, so the hub got its 30 um minimum, and
the hub's logic crowded its north end. Global routing on M2 to M7 then
reported::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1548177        334934           21.63%             4 /  1 / 11259
  M4             1470774        291277           19.80%             5 /  1 / 4930
  Total          8125719       1090707           13.42%            16 / 13 / 19483

with nearly all of the overflow between x = 650 and 950 um, around the hub.
Run F's worst path was a scan step, from a fab_clk flop of the hub to
u_slice7/scan_in[2], timed in functional mode against core_clk at a 23 ps
edge spacing (-858.0 ps).

For run G the hub is sized to hold all of the synthesised top logic at 53%
(43.2 um), each chain takes the hub's fab_clk flops first and its core_clk
flops last before the slices, east chains run through the slices from
u_slice7 back to u_slice4, and a step between the clocks through a scan input
(flop SI or slice scan_in) is bounded in the flow's own sessions like the other
crossings, since it carries data only in shift. That bound first stood in the
top's SDC, where the early sign-off run found that it matched no path::

  fail paths: 4 of 16 exceptions match no path in any mode: set_max_delay at constraints/voq_top.sdc:94, ...

so it was moved into the flow's settings. Run I repeats run G with the bound
there and gave exactly run G's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - run F
     - run G
   * - hub width (um)
     - 30.24
     - 43.20
   * - die (um)
     - 1499.9 x 198.3
     - 1513.7 x 198.3
   * - placed cells in the top
     - 46,901
     - 47,243
   * - WNS / TNS func, SS, ideal clocks (ps)
     - -858.0 / -25,950.0
     - -448.0 / -26,712.7
   * - shift setup WNS (ps)
     - 5,357.2
     - 5,343.2
   * - worst hold at FF before repair (ps)
     - -51.5
     - -52.7
   * - global route overflow
     - 19,483
     - 9,301

Run G's worst paths, by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - worst (ps)
     - failing endpoints
     - worst path
   * - u_req_merge
     - -448.0
     - 84
     - a lane stage's out_valid through the merge's round-robin and back to the
       skid register of u_merge
   * - top ports and slice pins
     - -82.1
     - 13
     - u_reset_sync/east_reset[7] to u_slice7/core_rst_n, across the east half
       of the strip
   * - u_strip_config
     - -43.6
     - 1
     - u_reset_sync/east_reset[5] to slice_flush[6]
   * - u_strip_status
     - -31.6
     - 5
     - scan_in[15] to a link_data SI pin, half a cycle after the port

The overflow is still at the north end of the hub, where the hub's logic is
drawn toward the north-edge ports, and it was not cleared. Nothing here was
routed, hold is not repaired, and the top's figures rest on the slice's
estimated views.
