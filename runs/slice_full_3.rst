The frozen slice to a clean route
=================================

Run Y took the frozen RTL (83ba619) from floorplan to GDS and timing views
with the scripts of commits 4a8096e to e23aa1b, `make slice-final
THREADS=10` in one build folder. Synthesis was kept from run W. It is the
first slice of the frozen RTL with a detailed route, and that route ends
with no violation.

Global route
------------

Run W's global route spent its time dropping the tree's non-default rule
from the next-cell table's row clocks, one net at a time, between rounds of
overflow iterations (GRT-0273 on 97 nets in 20 minutes). A trial on run
W's tree database with the rule taken off every gated net left 345
overflowing gcells after three iterations and cleared them after eight.
Of the 205 gcells that overflowed in the trial, 184 lay in front of the
header queue's pins, where the header_data bits from all four payload
columns come down to the queue's west edge.

Three changes went into run Y (4a8096e):

- The non-default rule stays on the register tree alone; it was taken off
  1,071 nets of the gated trees after clock_tree_synthesis.
- The header queue's channel is 20 um instead of 12 um.
- The slice's M5 straps are at a 2.7 um pitch instead of 5.4 um, since run
  U's worst IR drop (1.21%) lay at a leaf clock buffer 4 um from the
  nearest strap.

Global routing then cleared its overflow after six extra iterations, and
the repair on the global routes, which had stalled in run V, finished::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              671626        292467           43.55%             0 /  0 /  0
  M3              878549        446871           50.86%             0 /  0 /  0
  M4              693775        156315           22.53%             0 /  0 /  0
  M5              687823        164760           23.95%             0 /  0 /  0
  M6              497055        109182           21.97%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 818438 um

Detailed route and ECO
----------------------

The detailed router converged in 29.5 minutes at 10 threads (peak 27.9 GB)::

  [INFO DRT-0199]   Number of violations = 0.
  route: 0 violations left by the detailed router

The ECO stage (flow/eco.tcl) extracts the routes, reads them for both
corners, repairs, legalises only new and resized cells, and routes again.
Its first version rerouted only the nets that the repair touched, after an
incremental global route. The detailed router's first pass then reported
3,258,149 violations and open row clocks (`pin not visited` on
clknet_*_u_credit/u_next/gen_row[*].row_clk) and the stage failed. The
committed stage routes every net again (e23aa1b), which converged to 0
violations in about 30 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold
     - note
   * - place
     - +0.296 ps
     - (before the tree)
     - 68,198 cells, 270 port cells held beside their pins
   * - cts
     - +0.208 ps
     - +10.0 ps
     - 85,561 cells, 2,000 hold buffers, 2.9% SLVT; flow report
       -20.8 ps on its M5 clock estimate
   * - global route, before repair
     - -191.3 ps
     -
     - run V read -1105.7 ps here
   * - global route, after repair
     - -13.7 ps
     - +3.7 ps
     - TNS -67.9 ps
   * - route, extracted
     - -54.4 ps
     - -6.9 ps
     - TNS -832.7 ps, 0 router violations
   * - ECO repair on those parasitics
     - +0.247 ps
     - +10.0 ps
     - 33 cells resized, 24 buffers, 560 hold buffers
   * - final, rerouted (flow report)
     - -141.2 ps
     - -21.4 ps
     - shift hold -39.4 ps; skew 157.4 ps slow, 122.3 ps fast

The final slack fell because the ECO session had no dont-use list:
repair_design placed an HB1xp67 as a wire repeater (wire22841), which
drives 29.2 fF at 690 ps of slew on the payload read path into
u_bufmgr/u_seq/stream_data[8]. The hold misses are scan steps between
registers whose clocks moved apart when every net was routed again
(u_classify/in_data[236] at 156.6 ps into u_classify/word_data[193] at
214.6 ps, fast corner). Commits da25515 and 8b80ecf give the ECO stage the
dont-use list and a 20 ps margin on both sides for the routes that follow
it.

Sign-off run
------------

`signoff run signoff/voq_slice.toml -j 10 --record --out
build/signoff/slice_y` judged run Y's final database, GDS, netlist, SPEF and
views with every group, in about 55 minutes on a shared machine. It wrote
runs/signoff.csv. Verdict: SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - check
     - result on run Y
   * - lock, size, structure, grid, crossings, equiv, design, placement,
       parasitics, corners, bench, coverage, macros, power, exceptions,
       constrained, sdc
     - pass (17 checks); power 117.5 mW on test=workload at TT
   * - routing, drc, lvs, ir, gatesim, record
     - nothing fails but the stale pending row of each: 0 router
       violations, 258 deck rules clean, 0 shorts and 0 opens, IR drop
       0.548% on VDD and 0.528% on VSS against 1% (run U: 1.21%)
   * - slack
     - setup -141.2 ps (53 endpoints), output setup -63.6 ps (tx_data[170]),
       hold -30.6 ps at FF (rx_data[196] into u_classify/in_data[196])
   * - clocks
     - clock slew 112.0 ps at TT against 60 ps on 100 of 12,018 clock pins
   * - electrical
     - 171 pins over 320 ps of slew at SS, the worst 722.8 ps; the two ECO
       wire repeaters over capacitance (30.2 fF against 23.0)
   * - rtl
     - 628 registers and 35 macro inputs unmatched, one register
       (u_credit.u_tail_bank.history_bits) differs; not yet read
   * - mutants
     - 24 of 30 caught (80% against 85%) in the slice's own draw; eight
       survivors are listed in signoff/pending

Tool lines::

  OPEN  slack        28 of 36 items passed, 2182 s
          fail setup/func/SS: -0.14123 ns (at least 0), u_bufmgr/u_payload/read_bank$_DFFE_PP_/QN to u_bufmgr/u_seq/stream_data[8]$_DFFE_PP_/D; 53 of 26771 endpoints miss, by 1.624 ns in all
  OPEN  clocks       8 of 10 items passed, 2554 s
          fail slew/func/TT: 111.96 ps (at most 60), u_bufmgr/u_link/g_row[66].row_data[7]$_DFF_P_/CLK; 100 of 12018 pins over
  FAIL  mutants      1 of 2 items passed, 2748 s
          fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 1 set aside)
  figures: synth_cells=67252 die_area_um2=31754 core_area_um2=30989 cell_area_um2=11271 wire_length_um=6.9325e+05 power_mw=117.52

The die is 177.12 x 179.28 um with 11,271 um2 of standard cells and
5,161.5 um2 of SRAM macros.

What failed or went unchecked
-----------------------------

- Timing, clock slew and slew fail, most of it from the ECO session
  without its dont-use list and from the reroute of every net after the
  repair.
- The ECO with the list and a 20 ps margin (8b80ecf) ran on run Y's routed
  database in a separate build folder (its first attempt was stopped by
  the machine's out-of-memory killer while the sign-off run compiled its
  benches). It repaired to +2.4 ps setup with 8,658 hold buffers (+3.8%
  area) and routed again to 0 violations, but the flow's final report
  reads setup -123.0 ps (u_bufmgr/u_walk/lookup_inverted[4] into
  release_addr[5]) and hold -59.1 ps at FF, and it had no sign-off run.
  The hold miss is a scan step into u_classify/in_data[226], whose clock
  arrives at 253.6 ps against 175.9 ps at its neighbour. The input
  registers' and the link table rows' leaf clocks move by tens of ps with
  every reroute, which is also where the clock slew misses sit. A full
  reroute after the repair therefore does not hold the repaired slack: the
  tree's leaves need a slew and span bound, and the ECO needs a reroute of
  the touched nets alone that the detailed router accepts.
- The clock slew misses sit on row clocks of the link table; the tree has
  no slew target of its own yet.
- The rtl check's unmatched registers are not yet explained.
- The slice's mutant survivors have no new tests yet.
- The top has not been routed on these views (run Z reached global
  routing, runs/top_route_3.rst).
