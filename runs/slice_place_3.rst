Slice placement through make ci-flow
====================================

make ci-flow was run at eight threads on commit 7053d5b, whose RTL takes the
decision's head, length and VOQ bits from flip-flops and registers the link
credit reservation. It synthesised to 79,496 cells (15,400 um2 with the
SRAMs), 31% more than commit 2c7c573, and the floorplan grew the core to
185.76 x 185.76 um. The whole target took 16 min 55 s, of which placement
took 11.8 min::

  real	16m55.224s

against a CI budget of about 12 minutes. The floorplan check and the
withdrawn-shape check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - run H (2c7c573)
     - run J (7053d5b)
   * - synthesised cells
     - 60,613
     - 79,496
   * - placed cells
     - 69,230
     - 86,590
   * - core (um)
     - 170.64 x 172.80
     - 185.76 x 185.76
   * - utilisation before the clock tree
     - 49.6%
     - 48.7%
   * - WNS / TNS func, SS, ideal clocks (ps)
     - -535.9 / -296,005.4
     - -259.8 / -363,082.6
   * - shift setup WNS (ps)
     - 5,843.7
     - 5,841.6
   * - max slew violations after repair_design
     - 276
     - 454

The cell-table path into slice_sched is gone. The worst paths now start at the
depth bank's read data and end at the lapsed bits in slice_credit (-259.8 ps,
1,985 failing endpoints in slice_credit), and slice_sched's pointer misses by
166.8 ps from decide_voq. The slew violations were not examined further, and
the CI time is an open problem.
