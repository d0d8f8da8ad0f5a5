Clock window and slice pin drivers, runs AL and AM
=================================================

Runs AL and AM take run AI's ECO database (runs/top_route_9.rst) through
the hold round again with two additions, by ``make top-final THREADS=6``,
each in a build folder of its own. Both use run BE's final slice and
views. SRAM timing inside the slice rests on typical-only models, so every
timing figure is an estimate.

Why insertion and skew missed
-----------------------------

Flat timing of run AK over run BE read 605.9 ps of insertion and 135.9 ps
of skew at SS. The slices' own sinks lay 184.0 to 266.9 ps behind their
clock pins (the routed slice timed alone at SS,
build/voq_slice/reports/final.sinks.slow.txt), and the pins came at 304.4 to
312.4 ps, so every slice sink lay between 487.4 and 578.0 ps in flat timing.
Two groups of top registers lay outside the 100 ps that this leaves:

- 26 registers of u_grant_steer's side 1, depth 0 and 1, behind the
  copies u_main_gate/u_icg_copy1, at 470.0 to 472.1 ps;
- u_strip_status/g_lane[1].u_lane/link_data[60] at 605.9 ps. Its clock
  net ran 160 um from clkbuf_leaf_8_core_clk_tap_u_slice1_output_regs
  through the repair buffer wire9547 and then the hold round's clock
  buffer, while clkbuf_leaf_6 and leaf_7 of the same tap sat within 25 um.

Run AL: the clock window (flow of 036c23a)
------------------------------------------

The hold round keeps the top's registers between the latest slice sink
less the skew limit and the earliest slice sink plus the skew limit (or
the insertion limit), 10 ps inside each end (doc/plan.rst, Timing repair after
routing). On the ECO database that window was 489.3 to 578.4 ps::

  hold: 1 clock buffers on u_grant_steer/g_side[1].g_depth[0].u_stage/main_clk_copy1 for 13 registers from 479.8 ps, 10.5 ps later
  hold: 2 clock buffers on u_grant_steer/g_side[1].g_depth[1].u_stage/main_clk_copy1 for 13 registers from 477.8 ps, 23.7 ps later
  hold: 1 clock buffers on u_req_merge/g_lane[4].u_lane/g_stage[0].u_stage/main_clk_copy1 for 6 registers from 489.0 ps, 16.3 ps later
  hold: 1 clock buffers on u_req_merge/g_lane[4].u_lane/g_stage[0].u_stage/skid_clk_copy1 for 2 registers from 488.8 ps, 19.5 ps later
  hold: u_strip_status/g_lane[1].u_lane/link_data[60]$_SDFF_PP0_/CLK moves from net9546 to clknet_leaf_6_core_clk_tap_u_slice1_output_regs, 16.4 um away, 96.0 ps earlier
  hold: wire9547 drives no load and is removed

The first trial stopped in legalisation (DPL-0006, site alignment of
hold_clk_13108): the list of old cells to lock held handles, and the
handle of the removed wire9547 came back as the next new cell's, so that
cell was locked in place. The list now holds names.

The rest of the round was as in run AK: 4 clock buffers, 778 hold buffers
and 875 drivers at 1,014 endpoints, 2 slew buffers; 1,663 new cells
legalised with at most 4.4 um of displacement. The detailed route of the
changed nets converged to 0 violations in 38.8 minutes at six threads,
16.5 GB at its peak, with 0 antenna violations. The make of run AL was
stopped by hand during that route; the stage's own process ran to its end
and wrote hold.odb, and a second make went on from fill.

.. list-table:: run AL against run AK
   :header-rows: 1

   * - figure
     - run AK
     - run AL
   * - judges, func setup at SS
     - +12.5 ps
     - +13.2 ps
   * - judges, hold (worst of both modes)
     - +7.6 ps at FF
     - +3.4 ps at FF (3 endpoints below the 8 ps target)
   * - flat insertion at SS
     - 605.9 ps
     - 577.7 ps (u_slice4's payload SRAM)
   * - flat skew at SS
     - 135.9 ps
     - 98.0 ps (earliest u_req_merge/g_lane[4] at 479.7 ps)
   * - flat skew at FF
     - 135.8 ps
     - 135.5 ps (u_hub_regs at 297.6 ps, u_slice4's SRAM at 433.1 ps)
   * - flat func setup at SS
     - -24.9 ps
     - -24.7 ps (the scan step into u_slice7)
   * - flat hold
     - +1.2 ps
     - +1.2 ps at SS, +7.5 ps at FF

The three endpoints below 8 ps at FF include
u_grant_steer/g_side[1].g_depth[0].u_stage/out_data[16], whose clock the
window moved 6.7 ps later at FF and whose hold chain stopped 3.5 ps short
of its need.

Sign-off of run AL
------------------

``signoff run -j 10 signoff/voq_top.toml --out build/signoff/top_al
--record``, from a checkout of 63768a3, took 89 minutes (drc 5,097 s)::

  SIGNOFF OPEN voq_top (not signed off): 27 passed; open: ir, levels;
  not applicable: frozen, antenna, rebuilt, faults, record

Slack passes its 30 items with setup +13.2 ps at SS and hold +3.4 ps at FF
in both modes, the judges' figures to the tenth of a ps. Electrical (13 of
13), clocks (16 of 16), drc (656 windows), lvs, routing, rtl, equiv and
the rest pass. ir stays open on its 'tool:' row (4.0871% and 3.4209%, the
same nodes) and levels on the slice's run. Cell area is 5,680.4 um2 and
power 1,021.4 mW (runs/signoff.csv).

The own checks of run AL over run BE (``make own-checks``): scan_shift,
four_state, slvt_share (6.13% slice, 4.66% top of 40,684 cells) and
withdrawn pass; flat_timing (-24.7 ps), insertion_skew (577.7 ps and
135.5 ps) and utilisation (54.88%) fail. The widest plain top channel is
10.80 um.

Skew at FF
----------

At FF the top's registers lie 297.6 to 380 ps and the slices' sinks 353.6
to 433.1 ps. The top is balanced at SS with BUFx4 (LVT) delay buffers,
whose delay falls 1.77 times from SS to FF in the kit's tables (at 10 ps of
input slew and 11.5 fF), while the slices' latency falls 1.31 to 1.39
times, being largely wire. BUFx4 and BUFx12f fall 1.61 to 1.93 times in
the LVT, RVT and SLVT flavours alike. The top's registers lie 492.4 to
524.1 ps at SS (5th to 95th percentile) against a median slice sink of
531.4 ps, and 303.5 to 355.2 ps at FF against 385.4 ps; the hub's
registers, which need the most padding, form the early group at FF. No
window at SS alone can hold the FF skew: it needs the top balanced at both
corners, or its branches delayed in wire as the slices are (doc/plan.rst,
Clocks).

Run AM: drivers at the slice pins (flow of fd0bbbc, taken out by 7aef0a0)
--------------------------------------------------------------------------

Run AK's judges listed 1,435 slice input pins over 60 ps of slew at SS,
the worst u_slice0/scan_in[7] at 816.4 ps. The slice views are scalar in
the input slew, so at u_slice7/scan_in[1] (221.7 ps, at the end of 187 um
of wire from place8869) flat timing read the scan step 69 ps worse than
the views: -24.9 ps against +44.2 ps. Run AM is run AL's round with a
driver at each such pin, at the pin or halfway along a wire over 100 um.
Its cost is weighed on placement estimates at both sides; a first trial
that weighed the estimate against the extracted wire refused
u_slice7/scan_in[1] (20.2 ps of cost against 19.5 ps of room), and a
second counted a slice output's inputs as the driver's (over 300 ps of
cost at four scan_in pins).

1,434 drivers went in; u_slice0/scan_in[0] (63.0 ps) was left. With the
rest of the round, 3,083 new cells were legalised (at most 4.4 um of
displacement), and the detailed route converged to 0 violations in 43.4
minutes at six threads (12,300 violations after the first pass against
1,074 in run AL), 15.4 GB at its peak, with 0 antenna violations.

.. list-table:: run AM against run AL
   :header-rows: 1

   * - figure
     - run AL
     - run AM
   * - judges, func setup at SS
     - +13.2 ps
     - +16.5 ps
   * - judges, hold at FF
     - +3.4 ps (3 endpoints below 8 ps)
     - +1.2 ps (27 endpoints below 8 ps)
   * - judges, pins over the slew limit at SS
     - 0
     - 1 (place8457/A, 328.2 ps)
   * - judges, register clock pins over 57 ps at TT
     - 0
     - 6, two over sign-off's 60 ps (62.6 and 60.3 ps at
       u_grant_steer/g_side[0].g_depth[4])
   * - flat func setup at SS
     - -24.7 ps
     - -18.2 ps

The scan step into u_slice7 gained only 6.5 ps::

  82.7 1146.7 v hold_pin_14541/Y (BUFx6f_ASAP7_75t_SL)
 100.4 1247.2 v u_slice7/input378/Y (BUFx2_ASAP7_75t_R)
  78.9 1326.1 v u_slice7/place11140/Y (BUFx3_ASAP7_75t_R)
       -18.2   slack (VIOLATED)

Behind a sharper edge the slice's input buffer takes 100.4 ps to drive its
own wire towards the chain head (170.6 ps in run AK), but the new driver
adds 82.7 ps, and the step stays 18.2 ps short in flat timing. The views'
slack for this step in run AM was not read, so where the rest of the
difference between flat timing and the views lies is open. Run AM would
have failed sign-off
on clock slew and electrical, so the drivers were taken out again
(7aef0a0) and run AL went to sign-off. The rest of run AM's own checks was
stopped after func at SS to leave the machine's memory to that run.
