Slice placement, worst paths by unit
====================================

voq_slice was placed twice on the full RTL without setup repair: once on the
RTL of the working tree at the time (run B) and once on commit 2c7c573 (run D),
which keeps the head cell's length in the head bank. Both runs use the same
flow: hierarchical synthesis with the delay script, the core sized from the
synthesised area at 53%, scan flops swapped and stitched, timing-driven global
placement, repair_design and detailed placement. Timing is at SS with ideal
clocks, 5% derates, 10% on the SRAMs and 30 ps of uncertainty, in the flow's
own session.

Run D's worst path, from the flow's report::

  u_credit/look_addr[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)      58.0
  u_bufmgr/u_cells/place13094/Y (BUFx2_ASAP7_75t_R)         374.7
  u_bufmgr/u_cells/_09800_/Y (AOI22x1_ASAP7_75t_L)          593.5
  u_credit/_07389_/Y (INVx1_ASAP7_75t_R)                   1031.1
  u_sched/phase[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)          1390.2
  slack (VIOLATED)                                          -542.8

The cell table read (256 entries, 8 bits each, in slice_bufmgr) takes the
registered look address through four levels of buffers to its 256 rows and a
256-way mux, about 540 ps, before the decision logic in slice_credit and the
next-selection timing in slice_sched. Run B also went through the cell table,
and on into the link credit count of slice_tx. Placement cannot shorten either
path. The table read and the decision that uses it must be in different
cycles, or the table must be read from a register that holds only the current
head's entry.

.. list-table:: worst setup slack by unit, SS, ideal clocks
   :header-rows: 1

   * - unit
     - run B (ps)
     - run D (ps)
     - run D failing endpoints
   * - u_sched
     - -807.0
     - -542.8
     - 15
   * - u_tx
     - -852.8
     - -530.1
     - 8
   * - u_credit
     - -797.1
     - -393.7
     - 1181
   * - u_bufmgr
     - met in the first 2,000 paths
     - -215.8
     - 131
   * - pin registers (tx_data)
     - met in the first 2,000 paths
     - -16.5
     - 31

.. list-table:: figures
   :header-rows: 1

   * - figure
     - run B
     - run D
   * - synthesised cells
     - 69,422
     - 60,613
   * - placed cells, with buffers and taps
     - 82,211
     - 69,243
   * - core (um)
     - 177.12 x 179.28
     - 170.64 x 172.80
   * - scan flops
     - 12,633
     - 11,562
   * - utilisation, cells and macros over core
     - 50.1%
     - 49.6%
   * - WNS / TNS func (ps)
     - -852.8 / -1,218,348.5
     - -542.8 / -255,347.0
   * - worst hold, FF, before repair (ps)
     - -11.6
     - -10.6
   * - global route overflow, M2 to M6
     - 0
     - 0

Runs E and H repeat run D on the same commit after core_clk's pin was moved
inside the die and the slice's views gained a trial clock tree. Both gave a
WNS of -535.9 ps and a TNS of -296,005.4 ps with the same worst paths, and H
gave exactly E's figures, so the flow repeats itself.

The shift mode met setup in both runs. Hold is repaired after the clock tree
and was not repaired here. The tx_data pin registers missed their 600 ps
output budget by 16.5 ps with ideal clocks, which the clock tree's insertion
delay changes, since the budget counts from the mean arrival.
