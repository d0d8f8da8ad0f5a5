Slice placement after the payload mask fix
==========================================

Run L (commit 2886713) placed voq_slice at -761.4 ps. Its worst path ran from
the single register that drove all 512 payload write-mask pins through a
chain of 16 buffers. Commit 82da8db gives each of the eight payload macros a
mask register of its own. The slice was placed again with `make slice` at six
threads, in a clean export of 82da8db with an empty build folder (run N).

Timing is at SS with ideal clocks, 5% derates, 10% on the SRAMs and 30 ps of
uncertainty. Setup is not repaired at this stage. The worst paths by unit,
from the flow's own report::

  unit       worst_ps  failing  worst path
  u_credit     -249.1      680  u_credit_bank macro rdata_out[23] -> u_credit/store_excess[11]
  u_sched      -171.7       14  u_credit/credit_forward_en -> u_sched/pointer[0]
  u_bufmgr      -74.5        4  u_credit/dec_len[2] -> u_bufmgr/u_walk/refused
  voq_slice     -48.0       44  u_tx/tx_data[33] -> tx_data[33]

The worst path is the restart step of an acceptance into a VOQ that is still
stale after a fab_clk reset. It reads the balance from the credit bank and
runs through the restart adders and the quantum step in one cycle (the bank's
clock-to-output is 240 ps of it). The next fix is to give the restart step
its own cycle, since it only happens while a sweep runs.

.. list-table::
   :header-rows: 1

   * - figure
     - run L (2886713)
     - run N (82da8db)
   * - placed cells
     - 74,993
     - 75,065
   * - utilisation, cells and macros over the core
     - 49.2%
     - 49.2%
   * - WNS / TNS func (ps)
     - -761.4 / -209,592.8
     - -249.1 / -99,605.0
   * - shift setup WNS (ps)
     - 5,829.6
     - 5,835.8
   * - worst hold before repair (ps)
     - -10.5
     - -10.3
   * - global-route overflow
     - 0
     - 0

The placement picture runs/voq_slice.place.png is from run N. Not run: clock
tree, hold repair, routing.
