CI time with the flow through global placement
==============================================

Run J put the slice's whole placement into make ci-flow, and the target took
16 min 55 s at eight threads, 11.8 min of it in timing-driven global
placement, repair_design and detailed placement. The placement is now split
in two stages. global_place buffers the ports and runs one plain global
placement. place starts from that database and runs the timing-driven global
placement, tie cell repair, repair_design and detailed placement. make ci-flow
stops after global_place and checks that database: flow/report.tcl in both
modes (unconstrained endpoints, unmatched constraints, supplies, macros) and
scripts/check_floorplan.tcl. make early runs the early sign-off on the same
database for the slice and on the synthesised netlist for the top. The slice
and top targets keep the full placement.

make ci was run as run K on commit 8513555, in a clean copy of the
repository whose build folder was a fresh, empty folder under /var/cache, at
eight threads. It printed::

  ci: 9 passed, 0 failed

and took 598 s. The time went as follows, from the build folder's file times.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - reference model and lock
     - under 10 s
   * - function of voq_top (design and bench)
     - 2 min 3 s
   * - function of voq_slice
     - 2 min 1 s
   * - slice synthesis
     - 1 min 11 s
   * - floorplan, taps, power grid, scan
     - 1 min 26 s
   * - global placement
     - 33 s
   * - reports in func and shift, floorplan check
     - 45 s
   * - top synthesis for the withdrawn-shape check
     - 20 s
   * - early sign-off of both levels
     - 1 min 38 s

.. list-table::
   :header-rows: 1

   * - figure
     - run J (make ci-flow)
     - run K (make ci)
   * - CI time
     - 16 min 55 s for ci-flow alone
     - 9 min 58 s for every step
   * - slice cells at the checked stage
     - 86,590 placed
     - 73,469 globally placed
   * - slice core (um)
     - 185.76 x 185.76
     - 174.96 x 177.12

The globally placed slice is not repaired, so its timing in the reports is
no guide (func WNS -2,770.6 ps, shift WNS -60,687.2 ps from the unbuffered
scan_en net). CI does not judge timing. The early run of the top had no
Liberty view of the slice, because CI does not place the slice fully, so the
paths into and out of the slices were not judged there.
