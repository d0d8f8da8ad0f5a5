Top run AP: the top of the RTL of 021327b on run BJ's slice
===========================================================

Run AP builds the top of the RTL of 021327b from synthesis on the views of
slice run BJ (runs/slice_full_10.rst), with the top flow of 24e3de5 and
e1825f7: a root buffer for each half of the trunk, the ECO round's skew
trim held under the insertion limit by the slice's own latest sink, at most
two registers moved onto a leaf by the hold round, no synchroniser's first
stage before a slice's scan_in, and the top's LEF and Liberty views at the
end of `make top-final`. It was started at 19:18 by `make THREADS=8
top-final`, stopped in its detailed route at the end of that session, and
resumed by the same command from the saved global route. The hold round
stopped twice on faults of its own script and was mended and resumed each
time (below). The layout is built by commit acff732 (the RTL of 021327b,
the flow of e1825f7 and the three hold-round mends), which is merged into
the main line. SRAM timing rests on typical-only models, so every timing
figure is an estimate.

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
   * - detailed route
     - 0 violations after 46 minutes at 8 threads (10,721 after the first
       pass)
   * - ECO round
     - routed setup -50.0 ps and hold -21.3 ps; 27 cells to a faster
       threshold voltage for setup and 25 to a slower one for hold; the 14
       trunk swaps for skew taken back, since the sinks stayed 472.1 to
       612.8 ps apart (140.7 ps); setup -10.0 ps at the end of the round
   * - hold round, judges of the ECO database
     - func: setup -37.5 ps at SS (the link_data[85] scan input, slew
       360 ps at its pin, and the slices' tx_credit pins to -10.6 ps),
       hold -1.9 ps at FF; shift: hold -116.6 ps at FF on 422 endpoints,
       -37.2 ps at SS on 42
   * - hold round, fix
     - 18 registers moved to earlier leaves, 493 hold buffers, 106 drivers
       of slice pins, 196 repeaters to 190 slice inputs more than 100 um
       from their drivers, 2 slew buffers and 8 cells to a faster threshold
       voltage for setup (the seven HB4xp67 on the slices' tx_credit inputs
       and the new slew buffer before link_data[85]); 116 endpoints short
       of their need in estimate, most of them D pins of u_hub_regs behind
       the held AHB-Lite registers in shift; 0 violations after 48 minutes
       of detailed routing
   * - final judges (the shift constraints of 021327b)
     - func: setup -65.3 ps at SS (u_hub_regs/latency_max[14]), hold
       -72.2 ps at FF, -54.0 ps at SS and -65.6 ps at TT on 46, 9 and 8
       endpoints; shift: hold -72.2 ps at FF on 152 endpoints
   * - views
     - voq_top.lef, voq_top.slow.lib and voq_top.fast.lib, each written in
       a session of its own corner; tx0_valid's clock-to-output 673.3 ps at
       SS and 442.6 ps at FF at the smallest load

The hold round's faults
-----------------------

- ``[ERROR EST-0104] inconsistent parasitics state`` at the first
  insert_buffer after the clock window: moving registers between leaves
  and removing a leaf buffer that lost its last load edit the database
  outside the resizer and leave those nets' parasitics invalid. The round
  now estimates again and reads the extraction back after the moves
  (7b5d029).
- ``hold: no cell u_hub_regs/g_slice[3].g_event[4].u_gate/hold_buf_12927
  after insert_buffer``: the name of a new cell under a bracketed instance
  was not found again by name. A hold buffer chain now keeps the cells
  themselves (bd7dd43).
- The first resumed fix step also showed that the ECO round leaves hold
  cells alone, so the HB4xp67 that the global-route repair had put on each
  slice's tx_credit input kept its setup miss. The round now swaps the
  cells of each setup miss's latest path to a faster threshold voltage
  while hold through the cell keeps its target (2aa735b).

What the final judges show
--------------------------

The hold round's clock window moved 18 registers from the hub's tap to
leaves of u_slice3's and u_slice4's taps, 32 to 64 ps earlier, to bring the
latest registers under the window's end. The move was judged by clock
arrival alone. On the final routes:

- u_hub_regs/latency_max[14], moved 59.7 ps earlier, misses setup by
  65.3 ps at SS on its reset path from u_reset_sync, which stays on the
  hub's tap at 587.2 ps.
- The moved synchronisers' first stages of u_grant_cdc launch 60 ps
  earlier into the scan inputs of u_strip_config's registers on the hub's
  tap (589.1 ps), and hold misses by 54.0 ps at SS and 72.2 ps at FF.
- The round counted a clock's move in the hold needs only for clock
  buffers, not for its own moves, so none of these endpoints was repaired.

Both are mended in the flow (1fb9080): a move is kept only while the
register's inputs keep the setup floor, and the moves' clock shifts count
in the hold needs. Not yet run on this layout at the time of writing.

The hub's tap came out late: its registers sit at 585 to 590 ps at SS,
past the window's end of 579.1 ps, while the slices' pins came at 314.4 to
334.1 ps and their sinks at 489.1 to 582.2 ps. The tap's two pad buffers
(BUFx4, about 40 ps each at SS) were placed for a goal of 542.8 ps on the
tree's estimates.

Shift hold between the clocks
-----------------------------

In shift both clocks come from the tester in phase, and the shift
constraints of 021327b timed every path between them. fab_clk's root is
delayed to the core_clk registers' mean arrival by a chain of 16 buffers,
which matches the wire-dominated core_clk trunk at SS only: at FF the
fab_clk registers came 140 to 150 ps ahead of the hub's core_clk
registers, and hold from the held AHB-Lite registers into u_hub_regs missed
by up to 116.6 ps (u_hub_regs/u_dest/value[31], launched by
u_hub_ahb/access_wdata[31] at 288.4 ps and captured at 439.3 ps). These
paths end on D pins, which no flop takes in shift. The shift constraints
now give the crossings the bound that they have in func, with no hold
check (f18264a); sign-off reads them.

Sign-off
--------

``signoff run -j 8 signoff/voq_top.toml --out build/signoff/top_ap``, from
the main line at f18264a (shift constraints with the crossings' bound),
on run AP's final database (10,421 s)::

  SIGNOFF FAIL voq_top (not signed off): 24 passed; failed: crossings, slack, record; open: ir, clocks, levels; not applicable: frozen, antenna, rebuilt, faults


- PASS: size, structure, design, equiv, rtl, placement, bench (89 s),
  coverage, gatesim, mutants, grid, macros, power, parasitics, electrical,
  corners, exceptions, constrained, sdc, lvs, routing, drc (681 of
  3,402 windows).
- record: 9 of 17; areas, power, wire length, slack, exceptions and
  excepted endpoints moved with the new layout and constraints, not
  recorded again.
- crossings: 8 of 10; the two failing items are run AO's pending rows for
  the first stages before u_slice7's scan_in, under which nothing fails any
  more (the rows are removed).
- clocks: 14 of 16; port skew passes at every corner; clock slew at TT is
  64.1 ps at u_hub_regs/latency_max[3]/CLK (at most 60 ps), 2 of 6,839
  clock pins, in both modes, on the u_slice3 tap leaf that took the moved
  u_hub_regs registers.
- ir: open on its 'tool:' rows, 4.3571% on VDD at u_slice4 and 4.4006% on
  VSS at u_slice3, both at the slice's centre column.
- slack: 19 of 30. setup/func/SS -65.3 ps (7 endpoints), hold -54.0,
  -65.6 and -72.2 ps at SS, TT and FF in both modes (8, 8 and 13
  endpoints), output_hold/shift/FF -2.3 ps at scan_out[15], and setup in
  shift -2,052 ps at SS from core_rst_n to u_reset_sync's first stage:
  the new shift bound to the first stages also covered the reset pins,
  which keep 2 ns outside the block in shift.

levels, run alone from f8c4b22 (``--only levels``), reads OPEN:
"voq_slice: build/signoff/slice_bj3/report.json says OPEN", run BJ's second
whole run, open on its rtl 'tool:' row.

f8c4b22 started that bound at the registers. ``signoff run -j 4 --only
slack,exceptions,constrained,sdc`` from it read slack 22 of 30, every shift
setup item met and the other misses as above, and was stopped before its
other checks reported. An early run (``--early`` on the top's synthesised
netlist) from f8c4b22 failed constrained: "2 ports are timed against a
clock for setup, with hold cut (give an asynchronous one a set_max_delay):
core_rst_n, fab_rst_n"; a bound of 5 ns from them failed sdc against the
locked max_delay of 0.909 ns. b59fed2 gives the reset pins func's budget in
shift (455 ps on core_clk and 625 ps on fab_clk from the clock edge) under
the 909 ps bound to every first stage, and its early run passes exceptions,
constrained and sdc. ``signoff run -j 4 --only
size,placement,routing,slack,constrained,exceptions,sdc --record`` from
b59fed2 (out top_ap_rec2) is reported below under "Record".

The project's own checks
------------------------

`make own-checks` from f18264a, and `make own-flat_timing` again from
f8c4b22:

- scan_shift: all 16 chains of the top (15 of core_clk through the hub and
  four slices each, 6,479 to 7,996 flip-flops; one of 362 fab_clk
  flip-flops) and the slice's 8 shift without a wrong bit.
- four_state, withdrawn: pass. slvt_share: 4.60% of the slice's cells,
  2.65% of the top's 39,886.
- utilisation: 50.09% in the slice, widest plain top channel 10.80 um.
- flat_timing: func setup -92.3 ps at SS, hold -59.1 ps at SS and -75.0 ps
  at FF; shift setup -2,011.0 ps at SS from f18264a (the reset pins under
  the first stages' bound) and +55.0 ps from f8c4b22; every scan step is
  timed (untimed 0 in both shift corners).
- insertion_skew: core_clk insertion 611.7 ps at SS (u_hub_regs/
  counter[515] on the hub's tap), skew 122.8 ps at SS and 96.1 ps at FF.

Run AQ: a trial of 1fb9080
--------------------------

1fb9080's hold round was started by `make THREADS=6 top-final` on a copy
of run AP's database from its ECO round (commit acff732 with 1fb9080 on
top). In its fix step the move test kept u_hub_regs/latency_max[14] on its
leaf ("59.7 ps earlier would leave its inputs 11.5 ps of setup") and took
u_reset_sync/core_late[5] instead; the moves and clock shifts gave 12 more
hold endpoints (423 in all) and 504 hold buffers. It was stopped in that
step, before routing, to keep memory for run AP's sign-off run, and has no
timing figure.

Record
------

``signoff run -j 4 --only size,placement,routing,slack,constrained,exceptions,sdc
--record`` from b59fed2 (out top_ap_rec2): size and placement pass, and
slack reads OPEN, 22 of 30, every failing item under its pending row:
setup/func/SS -65.3 ps, hold -54.0, -65.6 and -72.2 ps at SS, TT and FF in
both modes, output_hold/shift/FF -2.3 ps; every shift setup item is met.
The run was stopped before routing, constrained, exceptions and sdc
reported, to leave the cores to the whole run's drc, so no figure was
recorded.
