Slice run BJ: the RTL of 021327b from synthesis
================================================

Run BJ is the first slice of the RTL frozen at 021327b, which mends the port
rules that the bench's port_rules run checks and reads the link table through
and-or trees. It was built in one make from an empty build folder,
`make THREADS=12 slice-final build/voq_slice/reports/final.sinks.slow.txt`,
with the slice flow of e1825f7 (the far-leaf copy fed beside its parent),
from 16:25 to 19:18, 2 h 53 min at 12 threads. SRAM timing rests on
typical-only models, so every timing figure is an estimate.

Size
----

The mended RTL first synthesised to 63,003 logic cells, 3 over the bar of
63,000 (signoff --only size: "fail cells: 63003 cells (at most 63000),
buffers and ties aside"). Most of the growth over the 62,471 of the old RTL
lay in modules that the mends did not touch (slice_bufmgr_table +302,
slice_credit_next +151), since ABC's mapping of every module moves with the
netlist's internal names. The link table's three 256-row read ports were
mux trees, one a bit. Written as and-or trees over one-hot row selects
shared by the eight bits of a port, they map to 552 fewer cells, and the
slice synthesises to 62,604 logic cells (67,473 in all). A Yosys
equivalence proof of the table, old against new, proves every read output
equal.

Stages
------

.. list-table:: run BJ, flow logs and reports
   :header-rows: 1

   * - stage
     - figures
   * - placement
     - setup -32.9 ps before repair, +1.9 ps after
   * - clock tree
     - 346 clock gates split into 1,707 more copies, 11 leaf drivers
       copied among their far leaves, 1 leaf moved; setup +1.9 ps and hold
       +0.1 ps (stage report) after 3,692 hold buffers; core_clk 195.1 to
       281.1 ps at SS (skew 85.9 ps), 127.0 to 185.6 ps at FF
   * - global route
     - no overflow, 760,966 um; setup +0.3 ps after repair
   * - detailed route
     - 0 violations in 32.2 minutes, peak 30.5 GB
   * - first ECO round
     - extracted: setup -50.9 ps, hold -0.4 ps, 91 slew misses (worst
       slack -23.9% of the limit); 72 threshold-voltage swaps (setup
       +10.1 ps), a routing round (0 violations), then 12 swaps: setup
       +13.0 ps, hold +9.0 ps, worst slew slack 3.0%
   * - second ECO round
     - slew slack inside the stage's 5% margin, so a routing round (0
       violations) and no swaps: setup +16.4 ps, hold +10.2 ps, worst slew
       slack 8.3%
   * - final
     - func setup +13.3 ps and hold +10.2 ps, shift hold +10.2 ps (stage
       reports); 600,134 cells with fill, 3.2% SLVT

Registers behind the clock pin (flow/sinks_voq_slice.tcl, 12,113 sinks):
174.7 to 248.1 ps at SS and 125.0 to 184.1 ps at FF. Run BH's slice had
185.0 to 269.1 ps at SS, with one branch of 419 registers 44 ps after the
rest.

Sign-off
--------

The whole sign-off run (`signoff run -j 6 signoff/voq_slice.toml`, signoff
1.6d) took 2,771 s beside the top's make::

  FAIL  clocks       10 of 11 items passed, 1710 s
          fail pending/port_skew/func/*/core_clk: nothing fails under the pending row voq_slice:clocks:port_skew/func/*/core_clk: remove the row
  OPEN  rtl          5 of 6 items passed, 2427 s
          fail registers: 1 of 12057 registers' next states differ from the RTL: u_credit.u_tail_bank.history_bits [open: tool: ...]
  FAIL  record       11 of 16 items passed, 0 s
          fail core_area_um2: 33709, recorded as 32920 (within 658)
          fail die_area_um2: 34507, recorded as 33709 (within 674)
          fail power_mw: 119.26, recorded as 126.01 (within 2.52)
          fail timed_endpoints: 57930, recorded as 59972 (within 1.2e+03)
  SIGNOFF FAIL voq_slice (not signed off): 25 passed; failed: clocks, record; open: rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults

- clocks: port skew passes at every corner, 32.9 ps from the mean at SS
  (at most 45.45 ps; run BH 49.7 ps), 26.8 ps at TT and 24.1 ps at FF.
  Clock slew at TT is 57.6 ps at grant_data[9] (at most 60 ps). The only
  failing item was run BH's pending row, now removed.
- slack 36 of 36: setup +13.9 ps, hold +10.2 ps. electrical, drc, lvs,
  routing, equiv, gatesim, power, crossings and size pass.
- ir: 0.556% on VDD and 0.62% on VSS (at most 1%).
- mutants: 28 of 30 (93.3%) and 18 of 20 in control logic; coverage:
  lines 100%, branches 99.29% (not reached: slice_bufmgr_desc line 62,
  slice_credit_req line 217, slice_tx line 68).
- rtl stays open on its 'tool:' row with the same register group as run BE.
- record: the die grew with the synthesised area (34,507 um2 against
  33,709), power fell to 119.26 mW and the timed endpoints to 57,930.
  `signoff run --only placement,power,slack --record` wrote the area,
  power and slack figures again (placement and slack passed), and
  `--only constrained --record` the timed endpoints (57,930).

Second whole sign-off run
-------------------------

The whole run left the record failing on wire_length_um (628,633 um
against run BH's 660,070), which `signoff run --only routing --record`
wrote again (a5c4904). A second whole run, `signoff run -j 6
signoff/voq_slice.toml` from the main line at 2aa735b (3,651 s), ends::

  SIGNOFF OPEN voq_slice (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with the same figures as the first run (setup +13.9 ps, hold +10.2 ps,
ir 0.62%, mutants 28 of 30 and 18 of 20 in control logic; bench 72 s).

The project's own checks
------------------------

`make own-checks` on runs BJ and AP (runs/top_route_13.rst): the slice's
eight chains shift without a wrong bit, SLVT is 4.60% of the slice's
79,496 cells, and utilisation is 50.09% with run AP's final top.
