First sign-off run of the slice
===============================

`signoff run signoff/voq_slice.toml -j 3 --only logic,layout,decks,timing`
judged the final database, GDS, netlist and SPEF of run U (RTL of 52f9489,
backend scripts of ff7f231, one detailed-route pass) with the configuration
and pending list of a69254f. The function and project groups were left out,
so the run is no sign-off: the bench, coverage, mutants and gatesim need the
bench fix that follows this run, and levels, goals and record need a whole
run. It took about 50 minutes at three cores.

Verdict: SIGNOFF FAIL, with every check of the four groups judged.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result on run U
   * - size, equiv, structure, crossings, placement, macros, grid, antenna,
       power, corners, parasitics, sdc, constrained, exceptions
     - nothing fails but the stale pending row of each; the slice has
       59,786 logic cells, buffers and ties aside, against 63,000
   * - rtl
     - 1,853 of 9,412 registers and 234 of 2,056 macro inputs differ, as
       expected: the RTL of the checkout had moved on from 52f9489 to
       0f4a3eb and later
   * - routing
     - 30 of 34 rule groups fail after one detailed-route pass, for
       example 4,146 Lef58EolKeepOut markers on M2 and 253
       Lef58CutSpacingTable on V3
   * - drc
     - 9 of 12 rule groups fail, on spacing and bends of M2 to M5 and
       vias V3 to V5, in 65 of 324 windows
   * - lvs
     - 1,379 shorts, from the unfinished detailed route
   * - slack
     - setup -34.8 ps (scan_in[1] into a link-table row, 12 endpoints),
       output setup -12.5 ps (tx_data[96], 12 endpoints), hold -5.0 ps at
       FF (classify word data into a payload macro, 3 endpoints)
   * - clocks
     - clock slew 97.0 ps at TT against 60 ps on 29 of 11,519 flops
       (u_classify/in_data[157] and neighbours)
   * - electrical
     - slew over 320 ps on 35 pins at SS, the worst the input buffer
       input381 at 394 ps
   * - ir
     - 1.21% on VDD and 1.16% on VSS against 1%, at a leaf clock buffer in
       the north-west corner

Tool lines::

  FAIL  size         2 of 3 items passed, 30 s
          fail pending/*: nothing fails under the pending row voq_slice:size: remove the row
  OPEN  slack        32 of 36 items passed, 447 s
          fail setup/func/SS: -0.034842 ns (at least 0), scan_in[1] to u_bufmgr/u_link/g_row[90].row_data[7]$_DFF_P_/SI
  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 1.2064 % (at most 1), 8.44 mV at clkbuf_leaf_41_core_clk_regs (35.316, 170.37)
  figures: synth_cells=64612 die_area_um2=30989 core_area_um2=30233 cell_area_um2=10641
           wire_length_um=5.6761e+05 power_mw=117.3 period_ns=0.909
           setup_slack_ns=-0.034842 hold_slack_ns=-0.00495

What follows
------------

The pending list now carries the figures of this run. The rows of the
fourteen checks that passed are taken off, since the command fails a row
under which nothing fails. Those checks must pass again on the routed slice
of the final RTL. The IR drop is new: the slice's grid reads 1.2% where the
specification allows 1%, so the slice needs denser straps before sign-off.
Run U's routing was never converged, so its routing, drc and lvs results
say little about a finished route.
