Slice placement with setup repair
=================================

The first placement of voq_slice on the full RTL ran timing-driven global
placement, repair_design and then repair_timing before detailed placement, at
seven threads. The netlist held 69,422 cells (14,278 um2 with the 14 SRAMs by
their Liberty area), and the floorplan script sized the core to
177.12 x 179.28 um for 53% utilisation.

Global placement already showed the gap::

  [INFO GPL-0106] Timing-driven: worst slack -9.933325e-10
  [INFO GPL-0106] Timing-driven: worst slack -8.915302e-10

and repair_timing started from::

     0* | ... |    +0.0% | -924.696 |  -553887.6 | -6509736.5 |  16877 | u_tx/link_credit\[3\]$_SDFF_PN0_/D

It had not finished its first pass after more than seven minutes and was
stopped. The worst path is not a placement problem. It starts at a register in
slice_credit, runs through the forwarded head and the 256-way cell table read
in slice_bufmgr, back through the send decision in slice_credit, and ends at
the link credit count in slice_tx, about 1.7 ns of logic against a 909 ps
period. Resizing and buffering cannot recover that, and the run would not fit
the CI budget of about 12 minutes.

repair_timing was taken out of the placement stage. Placement now ends with
repair_design and detailed placement, and setup is repaired once the clock
tree is built, where port budgets follow the tree as well.

.. list-table::
   :header-rows: 1

   * - figure
     - with repair_timing
     - without
   * - placement stage
     - stopped after 7.7 min
     - about 4 min
   * - WNS at SS, ideal clocks (ps)
     - -924.7 before repair
     - -852.8
   * - failing endpoints
     - 16,877
     - see slice_place_2

The second run (slice_place_2) is the same flow without repair_timing, on the
RTL of a few minutes later. Nothing was measured after routing, and hold is
not repaired at this stage.
