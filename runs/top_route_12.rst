Top run AO on run BH's slice: the new clock plan through the hold round
======================================================================

Run AO builds the top by make from synthesis to GDS and the final judges
(`make THREADS=8 top-final`, flow of ef35677, frozen RTL of 83ba619) on run
BH's routed slice and views (runs/slice_full_9.rst), from 21:16 to 23:04.
It is the first top whose hold round, with the clock window at both
corners, the leaf moves and the repeaters to far slice inputs, was routed.
SRAM timing rests on typical-only models, so every timing figure is an
estimate.

Stages
------

.. list-table:: run AO, flow reports and logs
   :header-rows: 1

   * - stage
     - figures
   * - clock tree (25.6 min)
     - 185 clock gates split into 310 more copies, 44 wide leaves into 77;
       goal 556.2 ps; on placement the taps' means 543.9 to 561.2 ps, the
       slice pins 325.3 to 327.7 ps, fab_clk's root 548.2 ps after four
       buffers came off its overshooting chain; 1,926 hold buffers
   * - global route
     - no overflow, 592,980 um; setup +4.1 ps, hold +2.6 ps
   * - detailed route
     - 0 violations in 29.7 minutes
   * - ECO round
     - routed setup -26.9 ps, +10.2 ps after 17 swaps; the skew trim swapped
       10 trunk buffers (sinks from 484.3 to 601.8 ps, then 502.0 to
       601.8 ps) and kept them; hold -1.7 ps
   * - hold round, judges of the ECO database
     - func slow setup +6.5 ps and hold +22.1 ps, func fast hold +1.1 ps,
       shift slow hold -10.4 ps, shift fast hold -90.1 ps (306 endpoints,
       u_hub_regs and u_grant_steer from fab_clk)
   * - hold round, fix
     - 5 clock window buffers, 164 registers moved to another leaf, 441
       hold buffers, 27 drivers of slice pins, 221 repeaters on the 211
       slice inputs more than 100 um from their drivers; 45 endpoints short
       of their need; 0 router violations
   * - final judges
     - func slow setup -33.0 ps (u_slice7/scan_in[3]) and hold -68.0 ps,
       func fast hold -77.4 ps, func typical hold -72.7 ps with 138
       register clock pins over the clock slew limit, shift slow hold
       -68.0 ps, shift fast hold -77.4 ps
   * - over the slices
     - 0 top wires over a slice but vertical M7

The hold round made hold worse: from +22.1 ps at SS to -68.0 ps. The worst
path, u_strip_config/g_depth[4].u_west_static/out_data[56] into
out_data[6] on the chain, has its capture clock at 628.6 ps against
504.7 ps at launch. The round had moved 164 registers that came after the
window's end (585.0 ps at SS) onto other leaves within 60 um, with no
limit on how many one leaf took, and judged each move on the parasitics of
the leaves before it. The leaves that took them came later, and their
registers' clock slew broke the limit at TT. A leaf now takes at most two
moved registers (24e3de5).

Clock arrivals on the ECO database
----------------------------------

From the func judges at each corner and run BH's own sinks::

  corner  slice pins      top registers (6,477) min / mean / max
  SS      335.0 - 342.2   531.8 / 571.4 / 601.8
  FF      241.1 - 254.6   360.6 / 397.8 / 425.3

The hub's registers came at 575.1 ps mean at SS (run AN: 509.7 ps), so the
stage's placement estimate held without the trim on the global routes.
Against the slices' mean (pins plus the slow view's mean internal arrival,
537.6 ps at SS and 399.0 ps at FF) the top's registers came 33.8 ps late
at SS and 1.2 ps early at FF. 383 came after the window's end at SS.

The trunk along the ECO database at SS (arrival at each repeater's input)::

  stage                          west    east
  root to first repeater         67.9    60.9
  third repeater                 175.4   165.2
  fourth level                   223.4   210.7
  fifth level                    263.5   248.8
  leaf drivers                   301.7 - 309.6   288.2 - 293.6

The west leg falls behind on the root's own net (7 ps), which also feeds
the hub's leg, and by about 2 ps a stage after it. The ECO round's skew
trim then swapped the six east and west leaf drivers to slower threshold
voltages, which took the slice pins to 335.0 to 342.2 ps and the slices'
latest sink to 611.3 ps, over the 595 ps insertion limit. Each half of the
row now has a root buffer of its own, and the trim is held under the
insertion limit by the slice's own latest sink (24e3de5): on run AO's
route the held trim kept none of its swaps.

Flat timing
-----------

make own-flat_timing on run AO (both levels' final netlists and SPEF)::

  func slow: setup -73.3 ps, hold -67.6 ps, insertion 624.6 ps at
             u_strip_config/g_depth[4].u_west_static/out_data[6], earliest
             sink 513.0 ps (u_slice7's u_bufmgr/u_link)
  func fast: setup +125.5 ps, hold -76.4 ps, insertion 455.8 ps at
             u_slice2/u_bufmgr/link_write_data[2], earliest 356.4 ps
  shift: hold -67.6 ps (slow) and -76.4 ps (fast)

  CHECK flat_timing -76.4 0 FAIL
  CHECK insertion_skew 624.6/111.6 595/100 FAIL

Skew over all 102,957 sinks is 111.6 ps at SS (513.0 to 624.6 ps) and
99.4 ps at FF (356.4 to 455.8 ps). The latest sink at SS is one of the
registers the hold round moved; the earliest is in u_slice7, the slice
whose pin came first.

make own-utilisation, own-slvt_share and own-withdrawn on run AO over run
BH pass: slice utilisation 51.71% and the widest plain top channel
10.80 um; SLVT 6.15% of the slice's cells and 2.60% of the top's; no
withdrawn shape in any netlist. The scan shift and four-state simulations
were not run on run AO.

Sign-off checks
---------------

`signoff run -j 4 signoff/voq_top.toml --only
placement,macros,grid,routing,lvs,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,structure,equiv,crossings`
(2,634 s; a partial run, no sign-off; drc, ir, rtl, the function checks
and record were left out)::

  FAIL  crossings    6 of 8 items passed, 326 s
          fail reset/core_rst_n: core_rst_n to u_reset_sync.u_core_sync.first_stage: stage 1 of 2 (u_reset_sync.u_core_sync.first_stage) must feed one flip-flop of its own clock and nothing else, and feeds u_reset_sync.u_core_sync.sync_out, u_slice7.scan_in[0]
          fail synchroniser/u_hub_ahb.access_request: u_hub_ahb.access_request to u_hub_regs.u_request_sync.first_stage: stage 1 of 2 (u_hub_regs.u_request_sync.first_stage) must feed one flip-flop of its own clock and nothing else, and feeds u_hub_regs.u_request_sync.sync_out, u_slice7.scan_in[1]
  FAIL  slack        23 of 30 items passed, 1040 s
          fail setup/func/SS: -0.033038 ns (at least 0), u_req_merge/g_lane[5].u_lane/g_stage[2].u_stage/out_data[9]$_DFF_P_/QN to u_slice7/scan_in[3]; 3 of 17249 endpoints miss, by 0.08165 ns in all
          fail hold/func/FF: -0.077429 ns (at least 0), u_strip_config/g_depth[4].u_west_static/out_data[56]$_DFF_P_/QN to u_strip_config/g_depth[4].u_west_static/out_data[6]$_DFF_P_/SI; 57 of 17226 endpoints miss, by 1.63
  FAIL  clocks       14 of 16 items passed, 2398 s
          fail slew/func/TT: 226.09 ps (at most 60), u_strip_config/g_depth[4].u_west_static/out_data[6]$_DFF_P_/CLK; 136 of 6839 pins over
  SIGNOFF FAIL voq_top (not signed off): 13 passed; failed: crossings, slack, clocks; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, frozen, antenna, power, ir, drc, rebuilt, levels, goals, faults, record

equiv, structure, placement, grid, lvs, parasitics, electrical, corners,
macros, constrained, exceptions, sdc and routing pass. In run AL the same
checks all passed. The crossings miss comes from the scan stage's chain
order, not from the hold round: the flop before u_slice7's segments of
chains 8 and 9 was a synchroniser's first stage (e1825f7 keeps such a
flop away from the slices' scan_in; on run AO's top scan netlist neither
chain does so any more, and the slice's scan netlist is unchanged byte for
byte).
