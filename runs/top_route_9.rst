The top's hold round, and run AJ
================================

Run AJ is the top of run AI (runs/top_route_8.rst) taken on from its
detailed route with the flow of e1c3ab1: the ECO round again, with the
trim's take-back of f296f7d, then the new hold round, fill, GDS and the
final reports, by ``make -j3 top-final THREADS=8``. Its stages up to the
detailed route are run AI's (flow of b570ad4), whose inputs were unchanged,
and it uses run BE's final slice and views. SRAM timing inside the slice
rests on typical-only models, so every timing figure is an estimate.

Why the flow read hold 34 ps better than sign-off
-------------------------------------------------

The port budgets of both constraint files are set against the register
whose clock arrival lies nearest the mean of all top registers
(at_mean_arrival), chosen when the constraints are read. Sign-off reads a
corner's parasitics first and the constraints after. Every session of the
flow read the constraints first, with both corners loaded, and so timed the
ports against another register. A session with run AI's ECO database and
the fast corner alone showed the difference:

.. list-table:: u_slice4/rx_data[197], func at FF, run AI's ECO database
   :header-rows: 1

   * - order
     - reference register
     - its clock at FF
     - hold slack
   * - constraints, then parasitics
     - u_strip_status/g_lane[1].u_lane/link_data[60]
     - 382.3 ps
     - +56.3 ps
   * - parasitics, then constraints (sign-off's order)
     - u_grant_steer/g_side[1].g_depth[0].u_stage/out_data[20]
     - 295.8 ps
     - -30.2 ps (sign-off: -30.2 ps)

The round's judge sessions (one mode and corner each, parasitics first) on
the same database read func hold -30.2 ps at FF, func setup +19.2 ps at SS
and shift hold -30.0 ps at SS, against sign-off's -30.2, +19.2 and
-30.5 ps on the final database of run AI.

Run AJ
------

.. list-table:: run AJ by stage
   :header-rows: 1

   * - stage
     - result
   * - ECO round
     - routed -5.0 ps setup and +4.1 ps hold (both corners in one session);
       4 setup swaps, 3 slew swaps; the trim's 14 trunk swaps (skew 136.2
       to 133.0 ps) taken back, latest first; 6 cells swapped on the
       routed database, 0 nets without wires; 02:42 to 02:48
   * - hold round, judges on the ECO database
     - func: setup +12.3 ps and hold -14.3 ps at SS, hold -30.1 ps at FF
       (902 endpoints below 8 ps), hold -13.1 ps at TT (5); shift: hold
       -34.6 ps at SS (49) and -21.2 ps at FF (861); 20 register clock
       pins over 57 ps at TT; 3 pins over the slew limit at SS
   * - hold round, repair
     - 5 clock buffers (BUFx12f, on four leaf nets and one repair net), 993
       hold buffers at 992 endpoints (992 met 8 ps in the session's own
       estimate), 2 slew buffers; 1,000 new cells legalised, the others
       locked; detailed route of the changed nets on the routed database,
       0 violations after 28.8 minutes at eight threads, 16.7 GB at its
       peak; 0 antenna violations
   * - final report, func (parasitics first, both corners)
     - +12.5 ps setup, +7.6 ps hold; register insertion 419.4 to 614.5 ps
       at SS
   * - final report, shift
     - +7.6 ps hold
   * - judges on the final database
     - func: setup +12.5 ps and hold +9.0 ps at SS, hold +7.6 ps at FF,
       setup +106.5 ps and hold +14.1 ps at TT; shift: hold +9.0 ps at SS
       and +7.6 ps at FF; no register clock pin over 57 ps at TT

The round's 993 hold buffers (hold_buf_* in the final netlist) are 196
HB1xp67, 425 HB2xp67, 261 HB3xp67 and 111 HB4xp67; the earlier repairs had
put in 2,488 HB4xp67.

Sign-off of run AJ
------------------

``signoff run signoff/voq_top.toml -j 10 --record --out
build/signoff/top_aj`` took 75 minutes and ended::

  SIGNOFF FAIL voq_top (not signed off): 25 passed; failed: clocks,
  electrical; open: ir, levels

slack passed every one of its 30 items: setup +12.5 ps at SS and hold
+7.6 ps, met in both modes at every corner. rtl, routing, drc (656 of
3,276 windows drawn), lvs, equiv, structure, crossings, gatesim, power and
the rest passed too; record wrote its figures to runs/signoff.csv.

.. list-table:: run AJ at sign-off, what failed
   :header-rows: 1

   * - check
     - sign-off's line
     - cause
   * - electrical
     - slew/func/SS and slew/shift/SS: 8 pins over, the worst
       hold_buf_14023/Y at 407.5 ps (at most 320)
     - the round's hold buffers at slice rx pins drive the pin themselves;
       the round's own judge of the final database listed the same 8 pins
       (final_judge/judge.func.slow.tsv) and its summary line did not
       show them
   * - clocks
     - port_skew/func/FF/core_clk 48.7 ps (at most 45.45),
       u_strip_status/g_lane[6].u_lane/link_data[41]/CLK at 364.2 ps
       against a mean of 315.5 ps
     - the round's clock buffer for slew on
       clknet_leaf_3_core_clk_tap_u_slice5_output_regs took this port
       register along (run AI: 41.2 ps)
   * - ir
     - drop/VDD 4.09% at u_slice7's centre, drop/VSS 3.42% at u_slice1's
     - the 'tool:' row of runs/top_route_8.rst
   * - levels
     - the slice's run says OPEN
     - the slice's rtl 'tool:' row

Clock slew at TT, open since run AH, passes: the five clock buffers took
every register clock pin to 57 ps or less at TT. Power came to 1,021.2 mW
and the standard cells to 5,618.6 um2 (fill left out).

Flat timing of run AJ over run BE (``make own-checks``)
-------------------------------------------------------

Every hold figure is met: func +1.1 ps (slow) and +7.8 ps (fast), shift
+1.1 ps and +9.3 ps. Func setup at the slow corner misses by 24.9 ps on 5
paths. The worst is a scan step, u_req_cdc/u_fifo/g_entry[2].word[25]
into the SI pin of u_slice7's first chain flop, timed at the func period
though it carries data only in shift. Three more end at the slices'
in_data[213] flops from rx2, rx4 and rx5: there a hold buffer of the round
drives the slice pin and the slice's wire behind it, which its views do not
show (HB3xp67 227.4 ps at SS, the slice's input buffer behind it
117.9 ps). Insertion is 605.9 ps (at most 595) at
u_strip_status/g_lane[1].u_lane/link_data[60] and skew 135.9 ps (at most
100). scan_shift, four_state, slvt_share (6.13% and 4.73%) and withdrawn
pass; utilisation fails at 54.88% as before.

Run AK
------

Run AK repeats run AJ's hold round with the flow of 74e2357 on the same
ECO database, at six threads (``make -j2 top-final THREADS=6``), in a
build folder of its own. Two changes answer run AJ's sign-off run:

- a slice pin that gets hold buffers gets a BUFx4 driver of its own in
  front of the chain, so that no hold buffer drives the slice's wire
  behind the pin;
- a register on a port path stays on its clock net when the round buffers
  the net for clock slew, and the others of its group move, which takes
  their load off the net (u_strip_status/g_lane[6].u_lane/link_data[41]
  stays on clknet_leaf_3_core_clk_tap_u_slice5_output_regs).

.. list-table:: run AK by stage
   :header-rows: 1

   * - stage
     - result
   * - hold round, judges on the ECO database
     - as in run AJ
   * - hold round, repair
     - 5 clock buffers, 875 BUFx4 drivers of slice pins, 756 hold buffers
       (602 HB1xp67, 114 HB2xp67, 35 HB3xp67, 5 HB4xp67) at 992
       endpoints, 2 slew buffers; 1,638 new cells legalised with at most
       4.4 um of displacement; the detailed route of the changed nets
       converged to 0 violations in 39.8 minutes at six threads, 16.0 GB
       at its peak; 0 antenna violations
   * - judges on the final database
     - func: setup +12.5 ps and hold +9.1 ps at SS, hold +7.6 ps at FF,
       setup +106.5 ps and hold +14.1 ps at TT; shift: hold +9.1 ps at SS
       and +7.6 ps at FF; no pin over the slew limit at SS; no register
       clock pin over 57 ps at TT
   * - flat timing over run BE (``make own-checks``)
     - hold met in both modes (func +1.2 ps slow and +7.8 ps fast, shift
       +1.2 ps and +9.3 ps); func slow setup -24.9 ps on the one scan step
       into u_slice7's chain (total -24.9 ps), the rx inputs now met;
       insertion 605.9 ps and skew 135.9 ps as in run AJ; scan_shift,
       four_state, slvt_share and withdrawn pass, utilisation fails at
       54.88%

A first sign-off run of run AK at 12 cores, beside the flat timing check,
was stopped by the machine's memory limit (the kernel ended signoff's main
process at 20 GB) after placement; it was run again alone.

Sign-off of run AK
------------------

A first whole run, ``signoff run signoff/voq_top.toml -j 10 --record
--out build/signoff/top_ak``, was stopped at the session's end after 98
minutes with drc still running. The same command was run again alone from
a checkout of a16cb45, with the clocks and electrical rows taken off
signoff/pending, and ended after 81 minutes (drc 4,820 s)::

  SIGNOFF OPEN voq_top (not signed off): 27 passed; open: ir, levels;
  not applicable: frozen, antenna, rebuilt, faults, record

Electrical (13 of 13), slack (30 of 30: setup +12.5 ps at SS, hold
+7.6 ps), clocks (16 of 16, port skew and clock slew at TT included), drc
(3 of 3, 656 windows), lvs, routing, rtl, equiv and every other check
pass. What stays open is ir, on its 'tool:' row (4.0871% on VDD at
u_slice7, 3.4209% on VSS at u_slice1, the same nodes as before), and
levels, since the slice's run (build/signoff/slice_bf) says SIGNOFF OPEN
on its own rtl 'tool:' row. The clocks and electrical rows are gone from
signoff/pending. record wrote 15 figures to runs/signoff.csv: 5,678.3 um2
of standard cells and 1,021.4 mW.
