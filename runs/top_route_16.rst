Top run AU: M8 and M9 supply straps at half their pitch
=====================================================

Run AU is run AT's layout (runs/top_route_15.rst) with a strap of each
supply net added halfway between the old M8 and M9 straps, on the routed
database after the third hold round (flow/pdn_mesh_voq_top.tcl, the make
stage mesh, from 9ebf0dc). SRAM timing rests on typical-only models, so
every timing figure is an estimate.

Cause
-----

The sign-off drop check feeds each slice's current in at one column of
nodes, at the middle of its M6 straps, and read 4.36% (VDD) and 4.40%
(VSS) on runs AP and AT (a 'tool:' row). The project's own check
scripts/ir_spread.py, written for this run, spreads each slice's current
over its straps instead: each M6 strap is cut into 5.4 um segments, each
drawing the power of the slice's cells whose boxes lie nearest to it, from
the power list of run BJ's sign-off run scaled up to its power figure
(105.3 mW listed, 119.3 mW in the figure), with the top's own cells at
their power in the top's list. On run AT it read:

.. list-table:: scripts/ir_spread.py, worst static drop (0.7 V, typical corner)
   :header-rows: 1

   * - net
     - at a top cell
     - at a slice's strap
   * - VDD
     - 6.32 mV (0.90%), a filler at (194.83, 193.59) in the north strip
     - 18.67 mV (2.67%), u_slice4 at (936.68, 191.75)
   * - VSS
     - 6.79 mV (0.97%), a clock buffer at (194.78, 193.32)
     - 23.42 mV (3.35%), u_slice3 at (686.12, 191.36)

Both worst points are on the slices' northmost straps, in the middle of
the slice. Over a slice, M7 and M9 both run north to south, so only M8
joins them, and with M8 and M9 at 21.6 um a net a slice's current climbed
up to 10.8 um of 0.544 um M7 to an M8 strap, and then up to 10.8 um
along M8 to an M9 strap. The northmost M6 straps lie 15 um beyond the
last M8 strap over the slice. The V7 and V8 arrays are not the cause
(147 and 196 cuts at a crossing). In u_slice4's voltage file the drop is
highest over the slice's macros, which draw 92.9 of its 119.3 mW: 8 to
17 mV on the rows of straps over the payload register files (slice y 37.8
to 105.0 um) and the northern macros (151.1 to 184.7 um), peaking over
each macro column, and 1 to 3 mV on rows beside an M8 strap or away from
the macros.

With a strap of each net halfway between the old M8 straps and the old M9
straps, the same check on run AT's final database with the straps added
read 6.97 mV (1.00%) on VDD and 7.55 mV (1.08%) on VSS at the slices'
straps, and 0.84% and 0.93% at top cells.

The change
----------

flow/pdn_mesh_voq_top.tcl reads hold3.odb and adds, for each net, an M8
strap 10.8 um north of each M8 strap that runs the width of the row and an
M9 strap 10.8 um east of each M9 strap that runs its height, where it fits
inside the die, each 1.6 um wide and at least 1.6 um from every other
strap; the new M9 straps are supply pins as the old ones are. It puts the
V7 array of the strap's width at each crossing of a new M8 strap with an
M7 supply strap of its net, and the V8 array at each crossing of an M8 and
an M9 strap of the net where one of the two is new. It added 18 M8
straps, 149 M9 straps and pins, 2,727 V7 and 4,178 V8 arrays, and
check_power_grid passed on both nets. No cell and no signal wire changed.
finish, the GDS, the views, the final judges and the reports then ran on
it.

How the run was made
--------------------

Run AU's stages, from mesh on run AT's hold3.odb to the final judges and
reports, were first run with the commands of the recipes in mk/top.mk at
9ebf0dc, outside make, since run AR's hold.odb had been removed
(runs/top_route_15.rst). Beside them, `make THREADS=8 top-final` ran on a
copy of run AT's build with every stage from hold.odb on taken out: from
3fc57ec through the three hold rounds (stopped as it began finish), then
from 9ebf0dc to the end. Each database that it wrote equals the one of the
runs before byte for byte (SHA-256):

.. list-table:: the one-go make against runs AR to AU
   :header-rows: 1

   * - database
     - written earlier by
     - SHA-256, both
   * - hold.odb
     - run AR's first round (from its stamp in run AT's build)
     - 5017d8e6...
   * - hold2.odb
     - run AS
     - 7875b712...
   * - hold3.odb
     - run AT
     - af2ed2cb...
   * - mesh.odb
     - run AU, recipe commands
     - 2879c8c1...
   * - final.odb
     - run AU, recipe commands
     - 63a3a2f1...

Its final judges read the same figures as run AU's. So from eco.odb,
which make wrote in run AR (runs/top_route_14.rst), `make THREADS=8
top-final` builds run AU in one go.

Final judges and flat timing
----------------------------

.. list-table:: runs AT and AU, final judges (flow/hold_voq_top.tcl) and flat timing
   :header-rows: 1

   * - figure
     - run AT
     - run AU
   * - judges, func
     - setup +7.9 ps at SS, hold +7.6 ps at FF, +13.0 ps at TT
     - setup +7.2 ps at SS, hold +7.0 ps at FF, +12.9 ps at TT
   * - judges, shift
     - setup +49.5 ps at SS, hold +7.6 ps at FF
     - setup +49.4 ps at SS, hold +7.0 ps at FF
   * - flat timing, func
     - setup +2.8 ps at SS, hold +4.7 ps at FF
     - setup +2.1 ps at SS, hold +4.1 ps at FF
   * - flat timing, shift
     - setup +49.5 ps at SS, hold +4.7 ps at FF
     - setup +49.4 ps at SS, hold +4.1 ps at FF
   * - insertion and skew, flat
     - 589.9 ps and 81.6 ps at SS, 430.6 ps and 75.1 ps at FF
     - 589.3 ps and 81.3 ps at SS (508.0 to 589.3 ps), 430.2 ps and
       75.2 ps at FF (355.0 to 430.2 ps)

The new M8 straps lie over the top's vertical M7 signal wires, whose
capacitance to them took up to 0.7 ps of setup and 0.6 ps of hold. Every
other own check passes on run AU (`make THREADS=4 own-scan_shift
own-four_state own-slvt_share own-utilisation own-flat_timing
own-withdrawn` at 9ebf0dc): 16 top chains shift with 0 wrong bits,
four-state, SLVT share 2.50% and 4.60%, utilisation 50.09% with channels
of 10.80 um, and the withdrawn shape in no netlist.

The own check's set-up
----------------------

scripts/ir_spread.py runs OpenROAD's solver on the top's final database,
with the per-square resistances of M1 to M7 from the kit's per-micron
values (build/kit/layer_rc.tcl) times each layer's width, M8 and M9 at
M7's value, and the kit's per-cut via values; the nets are fed over the
top's M9 supply pins. The same script with each slice's power put on the
slice itself, and not on loads along its straps, read 19.75 mV (2.82%) on
VDD at u_slice4 (933.984, 105.348) and 20.86 mV (2.98%) on VSS at u_slice3
(683.424, 104.964) on run AU, the figures and nodes of the sign-off drop
check: the two differ only in where the slices' current enters.
The check was seen to fail on run AT (3.346% on VSS, before the new
straps) and on its case, three times the slices' power on run AU (2.99%
on VDD and 3.24% on VSS at the slices' straps).

Sign-off
--------

Run AU, `signoff run -j 8 signoff/voq_top.toml --out build/signoff/top_au`
from 9ebf0dc on run AU's final database, 1 hour 38 minutes (a first start
at 18:15 was stopped by the machine's memory limit after gatesim, while
the own checks and the one-go make ran beside it)::

  PASS  slack        30 of 30 items passed, 2382 s
  OPEN  ir           0 of 2 items passed, 2545 s
  PASS  clocks       16 of 16 items passed, 4307 s
  PASS  routing      6 of 6 items passed, 4639 s
  PASS  drc          3 of 3 items passed, 5849 s
  OPEN  levels       0 of 1 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF OPEN voq_top (not signed off): 28 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: run AU, sign-off slack (worst of each mode and corner)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +7.2 ps
     - +66.7 ps
     - +87.5 ps
     - +21.7 ps
     - +12.9 ps
     - +7.0 ps
   * - shift
     - +49.4 ps
     - +242.5 ps
     - +252.8 ps
     - +21.7 ps
     - +12.9 ps
     - +7.0 ps

- Every other check passes: size, structure, design, equiv, rtl, bench,
  coverage, gatesim, power (967.99 mW), lvs, grid, mutants, macros,
  parasitics, electrical, corners, placement, crossings, clocks,
  exceptions, constrained, sdc, routing, drc and goals.
- record passes against the figures renewed from run AT (runs/signoff.csv
  is unchanged).
- ir stands open on its two 'tool:' rows: 2.8233% (19.8 mV) on VDD at
  u_slice4 (933.984, 105.348) and 2.9824% (20.9 mV) on VSS at u_slice3
  (683.424, 104.964), each net fed over its 149 or 150 M9 pin shapes
  (4.3571% and 4.4006% on run AT at the same nodes).
- levels stands open on its row: run BJ's slice sign-off says OPEN.
- The bench's runs took 55 s in all.

Pictures
--------

runs/voq_top.route.png is drawn from run AU's GDS (its signal layers are
run AT's), and runs/voq_top.supply.png draws run AU's M8 and M9 supply
straps from x = 600 to 1,100 um, over u_slice3, the hub and u_slice4
(flow/picture_gds.py with LAYERS=supply).
