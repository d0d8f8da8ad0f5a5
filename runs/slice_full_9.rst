Slice run BH: the far-leaf fixes routed, and a new port skew miss
=================================================================

Run BH builds the slice with the clock tree stage's far-leaf fixes (leaves
moved to the nearest driver of their level, copies of a driver among the
leaves still far) and the ECO stage's electrical margin (flow of a2d5d58,
frozen RTL of 83ba619 with the synthesis of c4d8ec1). It was started from
an empty build folder with `make THREADS=8 slice-final
build/voq_slice/reports/final.sinks.slow.txt`, stopped in its first ECO
round at the end of one session (runs/slice_full_8.rst) and resumed there
by the same command in the next, with the build left as it was. The
resumed make ran from 19:40 to 21:16; its whole sign-off run
(`signoff run -j 6 signoff/voq_slice.toml`) took 1,839 s. SRAM timing rests
on typical-only models, so every timing figure is an estimate.

Stages
------

.. list-table:: run BH, flow reports
   :header-rows: 1

   * - stage
     - figures
   * - clock tree
     - 8 leaves moved to a nearer driver, 8 drivers copied among their far
       leaves; setup -1.1 ps, hold +5.6 ps; core_clk 197.7 to 291.0 ps at
       SS, skew 93.3 ps (run BG: 135.9 ps), 71.6 ps at FF
   * - global route
     - no overflow, 788,412 um; setup -15.3 ps, hold +10.0 ps after repair
   * - detailed route
     - 0 violations in 32.4 minutes
   * - first ECO round
     - 241 slew misses (worst slack -62.2% of the limit) and 75
       threshold-voltage swaps, then a routing round (0 violations): 0 slew
       and 0 capacitance misses, then 32 swaps, setup +15.6 ps
   * - second ECO round
     - worst slew slack 3.6% of the limit, inside the stage's 5% margin,
       so a routing round (0 violations); then 15 swaps, setup +11.0 ps,
       worst slew slack 0.3% of the limit
   * - final
     - func setup +11.0 ps and hold +8.1 ps, shift hold +7.5 ps (stage
       reports); 51.71% utilisation (scripts/utilisation.tcl: 17,024 um2
       of cells and macros in the core of 32,920 um2, fill left out)

Sign-off
--------

::

  FAIL  electrical   13 of 14 items passed, 486 s
          fail pending/*: nothing fails under the pending row voq_slice:electrical: remove the row
  FAIL  clocks       7 of 10 items passed, 1097 s
          fail port_skew/func/SS/core_clk: 0.049703 ns (at most 0.04545), u_tx/tx_data_inverted[194]$_DFF_P_/CLK at 0.2767, mean 0.227; 57 of 729 port registers over
          fail port_skew/func/TT/core_clk: 0.046544 ns (at most 0.04545), u_tx/tx_data_inverted[194]$_DFF_P_/CLK at 0.2214, mean 0.1748; 14 of 729 port registers over
          fail port_skew/func/FF/core_clk: 0.046998 ns (at most 0.04545), u_classify/in_empty[0]$_DFF_P_/CLK at 0.1961, mean 0.1491; 26 of 729 port registers over
  OPEN  rtl          5 of 6 items passed, 1718 s
  SIGNOFF FAIL voq_slice (not signed off): 25 passed; failed: clocks, electrical; open: rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults

- slack 36 of 36: setup +11.0 ps, hold +8.5 ps (run BG +8.1 and +6.1 ps).
  drc, lvs, routing, ir, power, bench, coverage, mutants, gatesim, equiv,
  record and the rest pass.
- electrical now passes on every pin: its one failing item is the pending
  row of run BG's capacitance miss, which no longer matches and is removed.
- clocks fails on the skew of the port registers: 57 of 729 lie more than
  5% of the period (45.45 ps) from their mean at SS. Run BG passed it.
- rtl stays open on its 'tool:' row, with the same register group.

The slice's clock sinks
-----------------------

Every sink's arrival on the final database and parasitics, in a session a
corner (flow/sinks_voq_slice.tcl's timing)::

  corner  earliest  p5     p50    p95    p99    latest  (run BG)
  SS      185.0     198.0  214.1  230.8  261.7  269.1   (192.3 to 282.4)
  FF      124.3     136.7  148.2  164.2  196.0  199.1   (130.4 to 219.4)

The gated registers of u_credit/u_req/gen_held on the west edge are no
longer late. 90% of the sinks now lie within 33 ps, but 419 registers
(u_tx, u_classify, u_bufmgr and u_hdrq by the east edge) come at 245 to
266 ps, 44 ps after the mean of the rest (213.1 ps), and the u_hdrq SRAM
at 269.1 ps. All of them sit below clkbuf_4_5_0_core_clk_regs at (117,
75) um. The copy of its child clkbuf_5_10__f_core_clk_regs that the stage
made for two far leaves stands at (128.6, 3.5) um, on the parent's own
output net, which grew to 159 um of wire with three loads: the copy's long
wire slowed the whole branch, not only the far leaves. The port registers
of u_tx and u_classify on that branch set the port skew miss.

The fix (27647ac) feeds such a copy from a copy of the driver's parent
that stands beside the parent, on the parent's input net, so that the long
wire loads only the far leaves' branch. On run BH's placement the clock
tree stage's placement estimate (4 threads, every sink's arrival at SS)
read::

                            branch below clkbuf_4_5_0 (419)   rest     p99     latest
  run BH's clock tree       276.6 mean, 291.0 latest          262.4    286.7   291.0
  with the fix (27647ac)    269.4 mean, 284.3 latest          262.5    281.2   284.3

The placement estimate shows the branch 14 ps after the rest where the
routes showed 44 ps, so the fix is judged on the global routes of run BI
(below) and finally on its routes.

Run BI, to the global route
---------------------------

Run BI takes run BH's synthesis, floorplan and placement (their files and
stamps copied into a new build folder, whose make then found them up to
date) through the clock tree stage with the fix and the global route
(`make THREADS=4 build/voq_slice/global_route.odb`, flow of 27647ac), from
21:49 to 22:17. It then stopped, since the top's detailed route of the
same hour needed the memory. The clock tree stage made the same 8 copies
and 8 moves as run BH's. The global route had no overflow (785,816 um),
setup -0.7 ps and hold +10.0 ps after repair (run BH: -15.3 and +10.0 ps).

Every sink's arrival on each run's global routes (estimate_parasitics
-global_routing on build/voq_slice/global_route.odb, SS)::

            p5     p50    p95    p99    latest   branch below clkbuf_4_5_0 (419)   rest
  run BH    258.5  273.9  293.3  317.7  325.6    312.8 mean                        273.9
  run BI    258.8  275.9  295.0  301.4  316.1    288.0 mean                        276.3

On its global routes run BH showed the branch 38.9 ps after the rest, near
the 43.8 ps of its extracted routes; run BI shows it 11.7 ps after. The
u_tx and u_classify port registers span 269.0 ps mean to 300.0 ps latest in
run BI (273.2 to 322.5 ps in run BH). The latest sink of run BI is one
payload SRAM's read clock, u_bufmgr/u_payload/g_bank[0].g_lane[2], at
316.1 ps. Run BI's detailed route and ECO rounds are still to run.

Run BI's detailed route
-----------------------

Run BI's make was resumed to the end (`make THREADS=8 slice-final
build/voq_slice/reports/final.sinks.slow.txt`) once the top's runs had
freed the memory. Its detailed route ended with 0 violations in 34.7
minutes. Every sink's arrival at SS on each run's routed database and the
ECO stage's extraction of it (build/voq_slice/eco/route.spef), with the
flow's constraints, whose driving cell adds about 30 ps to every arrival::

            p5     p50    p95    p99    latest   branch below clkbuf_4_5_0 (419)   rest
  run BH    229.8  244.8  262.3  293.5  300.3    289.8 mean                        244.1
  run BI    229.3  245.8  263.1  274.7  288.7    261.4 mean                        245.1

The branch comes 16.3 ps after the rest in run BI, against 45.7 ps in run
BH. The u_tx and u_classify registers reach 34.4 ps after their mean
(52.9 ps in run BH). The port skew check itself waits for run BI's final
database and its sign-off run.

Its first ECO round read 196 slew misses (worst slack -58.5% of the
limit) and setup -22.3 ps on the routes, made 81 threshold-voltage swaps
(setup +10.4 ps) and a routing round for slew (0 violations), after which
2 slew misses remained (worst slack -1.6%), for the second round. The make
was stopped at the start of the second ECO round, with build/voq_slice/
eco.odb written, so that the session could end with nothing running.
