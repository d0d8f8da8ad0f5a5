The slice on the new synthesis, with its own test-enable tree
=============================================================

Run BC takes the frozen RTL through the synthesis of c4d8ec1 (one flop for
every RTL register) and the whole flow, `make slice-final THREADS=8` from an
empty build folder, on the flow of b118e9e (clock tree stage) and 8691874
(ECO stage). SRAM timing inside the slice rests on typical-only models, so
every timing figure is an estimate. Its final report misses setup by
9.7 ps on one endpoint, and it has had no sign-off run yet.

Test enables and SRAM clocks
----------------------------

Run BA's sign-off run failed the slew limit on 102 test-enable pins of the
clock-gate copies (412 ps against 320 ps) and clock slew at TT on 29 pins
(82.7 ps against 60 ps). Both were read again on this run's tree before the
fixes.

The copies shared the placement repair's scan_en nets, some 70 pins across
the slice behind one BUFx24, and neither ECO round mended them. The tree
stage now gives the test enables of every gate and copy a buffer tree of
their own, built by location with leaves of at most 12 pins within 30 um.
On this run 3,540 pins sit on 635 buffers in 4 levels. On the detailed
routes the worst SE pin (a flop's, not a gate's) reads 256.0 ps at SS.

The worst clock pins sat on register leaves that the SRAMs had been hung
on. Each SRAM clock pin loads 25 fF, so two of them on a leaf of a dozen
flops gave::

  85.310432 {u_credit/u_req/u_arbiter/gen_group[3].gen_used.u_group/first[0]$_SDFF_PP0_/CLK}
  u_credit/.../first[0]$_SDFF_PP0_/CLK net clknet_leaf_12_core_clk_regs driver clkbuf_leaf_12_core_clk_regs/Y BUFx12f_ASAP7_75t_SL loads 13

Each SRAM now gets a leaf buffer of its own on the input net of the nearest
register leaf, placed at its pin edge (14 buffers for 26 pins). The worst
flop clock slew at TT fell to 29.3 ps on the tree's estimate and reads
35.2 ps on the extracted detailed routes.

ECO rounds
----------

With only the SPEF read, the resizer estimated every net that it buffered
or rerouted as a wire of no length (EST-0027). The first round repaired to
+10 ps on that estimate and read -21.8 ps once its nets were routed again.
With the touched nets estimated on their global routes the same round read
-15.0 ps, but the second round then stopped on a stale guide::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_bufmgr/u_link/_28329_/Y' and net 'u_bufmgr/u_link/g_row\[122\].row_write' at grid (72675, 57855): found route to 1 pins, expected 2

The rounds now estimate touched nets from their placement, with the SPEF
read over the estimates, and repair setup to a margin of 25 ps, which
covers the 25 ps that the round lost in rerouting. Both rounds were run
again from the detailed route with that script.

The worst path in both tries runs from u_credit/u_next/address[1] through
the next-cell table's read select (an INVx8 with 29 loads, then 130 ps of
wire to the next buffer) into the write data of u_head_bank's register
file.

Timing through the stages
-------------------------

.. list-table:: core_clk, slow corner, flow reports
   :header-rows: 1

   * - stage
     - setup WNS
     - hold
     - note
   * - placement
     - -1.2 ps
     - -9.7 ps
     - 74,005 cells, 48.9% of the core
   * - cts (repaired)
     - -3.6 ps
     - +5.7 ps
     - 84,143 cells, 5.6% SLVT, registers at 186.5 to 280.6 ps (skew 94.1 ps), fast 118.6 to 186.3 ps
   * - global route
     - -0.8 ps
     - +9.0 ps
     - no overflow, M3 at 48.99%, 799,646 um
   * - detailed route, extracted
     - -30.7 ps
     - +2.9 ps
     - 0 violations in 44 minutes, TNS -334.8 ps, 662,267 um
   * - first ECO round, routed again and extracted
     - -17.3 ps
     - +9.4 ps
     - 92 slew repairs (132 buffers), 1,101 hold buffers, 0 violations
   * - final, after the second round (finish report)
     - -9.7 ps
     - +10.3 ps
     - one endpoint (req_bytes[10]), TNS -9.7 ps, 0 violations, 4.8% SLVT; registers at 171.9 to 268.3 ps (skew 96.4 ps), fast 111.1 to 186.3 ps (75.1 ps)

The first round's repair ended at +7.3 ps against its 25 ps margin. Once
routed, the worst path is the same as before the round, cell for cell.
The same database read three ways shows why: the touched nets of the
next-cell table's read select are estimated far below their routes.

.. list-table:: run BC after the first ECO round, slow corner
   :header-rows: 1

   * - parasitics
     - worst setup
     - slew at place8822/A
     - arrival at wdata_in[52]
   * - SPEF of the detailed routes
     - -17.3 ps
     - 269.7 ps
     - 1,070.6 ps
   * - placement estimate
     - +8.5 ps
     - 170.5 ps
     - 1,031.1 ps
   * - global-route estimate
     - -5.3 ps
     - 217.8 ps
     - 1,073.6 ps

The placement estimate takes about 40 ps off this path, and the repair
stops there. The global-route estimate is close on it but stopped the
second round (above).

After the second round the u_head_bank path reads +0.95 ps, and the one
miss left is req_bytes[10] (-9.7 ps). The routed slice's GDS is
runs/voq_slice.route.png.

Not run or unchecked
--------------------

Run BC has its GDS and timing views (`make slice-final` finished at
05:45), but no sign-off run, so routing, DRC, LVS, gatesim, the rtl match
and the rest were not judged on it. The test-enable and clock slews above
come from the flow's own timer on the extracted routes (TT for clock pins,
SS for the slew limit), not from sign-off. The clock-gate enables (ENA) of
u_bufmgr/u_link's widest gates read up to 506.6 ps of slew on the detailed
routes before the first round, which repaired 92 slew misses; they were
not read again after it.
