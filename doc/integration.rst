Integration notes
=================

voq_top is delivered as a hard block with its GDS, LEF, Liberty views at the
slow and fast corners, netlist, SPEF and the SDC of each mode. The chip carries
two of them, sixteen port slices in all. This page gives what the chip
integrator must provide and may assume. The ports, registers and behaviour are
in the interface specification.

`make top-final` writes the views to build/voq_top/final/ (GDS, netlist,
power netlist, SPEF at the slow, typical and fast corners) and
build/voq_top/abstract/ (voq_top.lef, voq_top.slow.lib, voq_top.fast.lib).
Each Liberty view is written from the routed top with the slices' own views
of the same corner, in a session that loads that corner alone, from the func
constraints without set_driving_cell (voq_top.views.sdc beside them), so
that no arc carries the clock port's driver. In run AU, tx0_valid's
clock-to-output at the smallest load reads 697.0 ps at SS and 455.2 ps at FF.
Run AU's whole sign-off run ends open on the static drop's 'tool:' rows
and the levels check, not signed off (README).

Placement and supplies
----------------------

The block is a long row of eight slices with the hub between u_slice3 and
u_slice4. Port cells enter on the south edge in slice order, each slice's
rx bits under the payload column that stores them. Fabric links, grants,
requests, AHB-Lite, the clocks, the resets and scan sit on the north edge, the
fabric links above their slices and the rest at the north centre. The block
routes signals on M1 to M7. M8 and M9 carry power only, and the supply pins
are the M9 straps, 1.6 um wide with a strap of each net every 10.8 um, to
be fed from the chip grid above along their whole length. The static drop budget of the specification is 3% a rail, shared out
as 1% inside a slice and 2% in the top grid, so the chip grid must deliver
the supply at the M9 straps within its own budget.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - note
   * - core_clk
     - 0.909 ns
     - insertion delay at most 595 ps from the block pin to every sink,
       to match the MAC and fabric adapter
   * - fab_clk
     - 1.250 ns
     - asynchronous to core_clk; clocks only the hub's fabric side

Both resets are active low, asynchronous, and must be held for at least 16
cycles of their own clock with the clock running. Either can be applied
alone. After core_rst_n rises, poll STATUS until a read ends with OKAY and
READY set before any other register access, which takes about 140 core
cycles.

Timing at the ports
-------------------

Budgets are counted from the mean clock arrival at the block's registers.
Inputs are assumed driven by a BUFx4_ASAP7_75t_R, fabric link outputs load
10 fF and the other outputs 4 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input and output delay outside the block
   * - rx{s}_*
     - core_clk
     - 410 ps
   * - tx{s}_*
     - core_clk
     - 500 ps
   * - gnt_*, req_*
     - fab_clk
     - 560 ps
   * - ahb_*
     - fab_clk
     - 620 ps
   * - every port in scan shift
     - both at 100 MHz
     - 2 ns

Fabric adapter
--------------

Each fabric link has no ready. The adapter returns one tx{s}_credit pulse for
each word of its buffer that it frees, and after a core reset it announces its
whole buffer once rx{s}_ready has risen. The buffer must hold at least 8
words, and full rate needs 15 words with a credit pulse sampled two core_clk
edges after the edge that takes the word, and one word more for each further
cycle of turnaround.

Configuration
-------------

Write QUANTUM, DEPTH_LIMIT, LAPSE_PRESCALE, LAPSE_LIMIT and DEST_ENABLE
after STATUS.READY and before traffic starts. The quantum must be at least
352 bytes for eight slices to share the request path at line rate, and the
block raises a smaller value to 352.

Scan
----

Sixteen chains run from scan_in[c] to scan_out[c], and every chain stays
within one clock. Each core_clk chain begins with its share of the hub's
core_clk flip-flops and then passes slice chains from the far slice back
toward the hub, as below. Chain 15 holds the hub's fab_clk flip-flops alone
and passes no slice.

.. list-table::
   :header-rows: 1

   * - chain c
     - slice chains after the hub's flip-flops
   * - 0 to 7
     - chain c of u_slice0, u_slice1, u_slice2 and u_slice3
   * - 8 to 11
     - chain c - 8 of u_slice7 to u_slice4, with chain 7 of u_slice(15 - c)
       right after chain c - 8 of that slice
   * - 12 to 14
     - chain c - 8 of u_slice7 to u_slice4
   * - 15
     - none

Both clocks must run in phase at the shift rate with scan_en high. scan_out
is low while scan_en is low. Shift changes the state of both clock domains
and corrupts the VOQ state banks, so functional operation after shift starts
with a reset of both domains (core_rst_n and fab_rst_n).

The slice has 8 chains of its own flip-flops: 1,513 in chains 2, 5 and 7
and 1,512 in the others. The top's chains have these lengths in flip-flops,
from scan_in[c] to scan_out[c] (the scan reports of slice run BJ and top run
AP):

.. list-table::
   :header-rows: 1

   * - chain c
     - hub flip-flops
     - length
   * - 0
     - 431
     - 6,479
   * - 1, 3, 4, 6
     - 432
     - 6,480
   * - 2, 7
     - 432
     - 6,484
   * - 5
     - 431
     - 6,483
   * - 8, 9, 11
     - 432
     - 7,993
   * - 10
     - 431
     - 7,996
   * - 12, 14
     - 432
     - 6,480
   * - 13
     - 432
     - 6,484
   * - 15
     - 362
     - 362

The own check scan_shift (make own-scan_shift) traces every chain of the
slice netlist and of the top netlist with its slices, then shifts random bits
through all of them at once and compares each scan_out with what went into
scan_in one chain length earlier. It simulates the netlists cycle by cycle
with the cell functions of the kit's Liberty, in values 0, 1 and unknown and
without delays. The outputs of the SRAM macros are left unknown, because in
shift they reach only D pins and clock gate enables, which scan_en overrides.
A clock edge to or from an unknown value leaves a flip-flop unknown unless
its old and new values agree, which is stricter than an event simulator. An
unknown bit at scan_out counts as wrong.
