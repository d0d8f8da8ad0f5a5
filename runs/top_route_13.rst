Top run AP: the top of the RTL of 021327b on run BJ's slice (under way)
=======================================================================

Run AP builds the top of the RTL of 021327b from synthesis on the views of
slice run BJ (runs/slice_full_10.rst), with the top flow of 24e3de5 and
e1825f7: a root buffer for each half of the trunk, the ECO round's skew
trim held under the insertion limit by the slice's own latest sink, at most
two registers moved onto a leaf by the hold round, no synchroniser's first
stage before a slice's scan_in, and the top's LEF and Liberty views at the
end of `make top-final`. It was started at 19:18 by `make THREADS=8
top-final` beside run BJ's sign-off run, and was stopped in its detailed
route when the session ended. SRAM timing rests on typical-only models, so
every timing figure is an estimate.

.. list-table:: run AP, flow logs
   :header-rows: 1

   * - stage
     - figures
   * - scan
     - 16 chains; the hub's core_clk flip-flops 431 or 432 a chain, 362
       fab_clk flip-flops on chain 15 (lengths in the integration notes,
       "Scan")
   * - placement
     - setup -13.7 ps after repair, at u_strip_status lane 7's
       link_data[85] scan input
   * - clock tree
     - 187 clock gates split into 324 more copies, 38 wide leaves split
       into 62 copies, 401 of 484 tap branches padded toward a goal of
       542.8 ps; setup -37.9 ps on the same scan input, hold +10.0 ps after
       2,244 hold buffers (40 minutes)
   * - global route
     - no overflow, 598,086 um; setup +0.8 ps after repair, hold -3.9 ps
       after 33 hold buffers at u_hub_regs counter scan inputs

The detailed route, the ECO and hold rounds, the views, the final judges,
sign-off and the project's own checks were not reached.
