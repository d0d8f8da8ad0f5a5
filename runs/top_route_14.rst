Top run AR: the hub's leg padded by its routed shift
====================================================

Run AR builds the top of the RTL of 021327b again from its clock tree, on
the placement of run AP and the views of slice run BJ
(runs/slice_full_10.rst). It differs from run AP in three ways:

- The hub's tap is padded to the goal less 57.5 ps, the shift between the
  placement estimate and the extracted routes that run AP showed on the
  hub's leg (6979bfb, doc/plan.rst, "Clock").
- The hold round keeps a clock-window move only while the register's
  inputs keep the setup floor, and counts the moves' clock shifts in the
  hold needs (1fb9080).
- The hold round repairs output ports, on the port's own net and to a
  slack of 25 ps (915c059, e5f2e21), and the shift constraints give the
  reset pins func's budget under the first stages' bound (b59fed2).

It was started at 04:02 by `make THREADS=8 build/voq_top/route.odb` from
6979bfb and continued by `make THREADS=8 top-final` from the main line.
The first fix step of the hold round stopped on a fault of its own script
(below) and was resumed from e5f2e21. SRAM timing rests on typical-only
models, so every timing figure is an estimate.

.. list-table:: run AR, flow logs
   :header-rows: 1

   * - stage
     - figures
   * - clock tree
     - the hub's tap left at 468.9 ps mean on the estimate (two pad
       buffers fewer than run AP), the slice taps 540.1 to 554.9 ps, fab_clk's
       root padded to 517.3 ps mean; setup -14.5 ps on u_strip_status lane
       7's link_data[85] scan input, hold +10.0 ps after 1,165 hold buffers
       (2,244 in run AP)
   * - global route
     - no overflow, 599,347 um; setup +3.4 ps, hold +2.3 ps after repair
   * - detailed route
     - 0 violations after 59 minutes at 8 threads (10,106 after the first
       pass)
   * - ECO round
     - routed setup -8.1 ps and hold -20.1 ps; 6 cells to a faster
       threshold voltage for setup, 13 to a slower one for hold, 3 drivers
       faster for slew; core_clk sinks 489.0 to 587.0 ps after 8 trunk
       swaps for skew (98.1 ps, 140.7 ps in run AP); setup -1.5 ps at the
       end of the round
   * - hold round, judges of the ECO database
     - func: setup -4.6 ps at SS (the link_data[85] scan input), hold
       -10.2 ps at FF on 66 endpoints; shift: hold -10.2 ps at FF on 78
       endpoints, setup +49.5 ps at SS
   * - hold round, fix
     - 4 registers moved to earlier leaves, 78 hold buffers, one hold cell
       before scan_out[15] (36.3 ps at FF), 197 repeaters to 191 slice
       inputs more than 100 um from their drivers, 1 slew buffer; 78 of 78
       endpoints repaired in estimate; the link_data[85] scan input left
       7.6 ps short of the setup margin
   * - hold round, detailed route
     - 0 violations
   * - final judges
     - func: setup -5.5 ps at SS (u_strip_status lane 6's link_data[44]
       scan input; u_slice0/scan_in[5] -2.9 ps), hold -2.0 ps at FF at
       u_strip_config/g_depth[3].u_east_static/out_data[29], 29 endpoints
       below the 8 ps target and one below 0; shift: setup +49.5 ps at SS,
       hold -2.0 ps at FF
   * - views
     - voq_top.lef, voq_top.slow.lib and voq_top.fast.lib, each written in
       a session of its own corner; tx0_valid's clock-to-output 697.2 ps at
       SS and 455.4 ps at FF at the smallest load

The hold round's fault
----------------------

``Error: hold_voq_top.tcl, 995 domain error: argument not in valid range``
in the first fix step: the scan outputs pass the scan_en gate only in
shift, and the fix step times func, so scan_out[15] had no arrival and its
chain's delay came out as not-a-number. The port's chain is now timed with
scan_en free and the case analysis restored after it, and an endpoint
without an arrival stops the step with its name (e5f2e21). The resumed
step put one hold cell (36.3 ps at FF) before scan_out[15].

The hub's tap
-------------

On run AP's routes the hub's leg, five BUFx12f repeaters and about 610 um
of folded wire, took 255.4 ps from its first repeater's output to its
last's against 190.5 ps on the placement estimate with clock wire on M6,
while the tree below the tap came within 9 ps of its estimate (report_checks
on u_hub_regs/counter[515] at SS on run AP's tree and final databases).
Run AR's tree leaves the hub's tap without its two pad buffers, at
468.9 ps on the estimate, and the ECO round reads the core_clk sinks from
489.0 to 587.0 ps on the extracted routes, against 472.1 to 612.8 ps in run
AP.

Sign-off
--------

``signoff run -j 6 signoff/voq_top.toml --only slack,clocks --out
build/signoff/top_ar_slack``, from the main line at e5f2e21's flow with
the pending rows of run AP, on run AR's final database::

  FAIL  slack        27 of 35 items passed, 1077 s

- setup/func/SS: -5.5 ps, 2 of 17,263 endpoints, from scan_in[13] to
  u_strip_status/g_lane[6].u_lane/link_data[44]/SI and into
  u_slice0/scan_in[5], both timed at the func period.
- hold/func/FF and hold/shift/FF: -2.0 ps, 1 of 17,240 endpoints, from
  u_strip_config/g_depth[2].u_east_static/out_data[29] to the same bit of
  g_depth[3].
- Every other setup and hold item is met at SS, TT and FF in both modes,
  and scan_out[15] meets output hold. The pending rows of run AP for hold
  at SS and TT and for scan_out[15] no longer match anything and are
  removed; the three misses above stand in their own rows.

The same run's clocks check (3,285 s)::

  FAIL  clocks       16 of 18 items passed

Clock slew and port skew pass at every corner in both modes. The two
failing items are run AP's pending rows for clock slew at TT, under which
nothing fails any more (removed). The run ends ``SIGNOFF FAIL voq_top (not
signed off): 0 passed; failed: slack, clocks``, every other check left
out.

The project's own checks
------------------------

`make THREADS=4 own-checks` from the main line on run AR and run BJ:

- scan_shift: the slice's 8 chains (1,512 and 1,513 flip-flops) and the
  top's 16 (362 to 7,996 flip-flops) shift without a wrong bit.
- four_state and withdrawn pass. slvt_share: 4.60% of the slice's cells,
  2.50% of the top's 40,196.
- utilisation: 50.09% in the slice, widest plain top channel 10.80 um.
- flat_timing: func setup -45.1 ps at SS from u_reset_sync/core_late[4]
  into u_slice0/u_bufmgr/u_link/g_row[107].row_data[7], the scan step
  into u_slice0/scan_in[5] that reads -2.9 ps through the slice's view;
  -9.9 ps at the link_data[44] scan input and -8.7 ps from
  u_reset_sync/block_hold[2] into u_slice7's free_map[251]. Hold -1.9 ps
  at FF at u_strip_config/g_depth[3].u_east_static/out_data[29]. Shift
  setup +49.5 ps at SS and +252.8 ps at FF, hold +20.5 ps at SS and
  -1.9 ps at FF; every scan step is timed (untimed 0).
- insertion_skew: passes. core_clk insertion 589.6 ps at SS (a sink of
  u_slice1) and 430.6 ps at FF; skew 81.5 ps at SS (508.1 to 589.6 ps) and
  71.1 ps at FF (359.5 to 430.6 ps).
- withdrawn: passes.

What is left
------------

The three sign-off misses are within 6 ps and lie on single paths. They
need an ECO round on the routed database after the hold round
(threshold-voltage swaps on the two setup paths, a hold cell at the one D
pin), which the flow does not yet have, and then a whole sign-off run.
Flat timing reads the scan step into u_slice0's chain 5 42 ps worse than
the slice's view does; that path has not been read further.
