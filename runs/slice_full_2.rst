Second and third passes of the slice after placement
====================================================

Run V took the slice of the current RTL (commit a69254f, RTL of 0f4a3eb
with the request limit and rx_ready fixes) from an empty build folder with
`make slice-final THREADS=10`. It reached global routing three times and
stopped there each time. Nothing after global routing exists for this run.

Placement
---------

Synthesis to placement took about ten minutes. The first attempt placed
as before and came through the tree at +0.2 ps, but its repair on the
global routes stalled at -174.9 ps on u_classify/in_tag[15]. The register
lay 165 um from its pin, rx_tag[15], on the south edge: the placer had
pulled it to the classify logic in the north. The architecture registers
every slice port beside its pin.

Commit e17039c moves a port's buffer, any buffer or inverter behind it and
its registers to the pin when global placement left the registers more than
30 um away, and holds them there through timing-driven placement. A first
version moved every port register (1,398 cells); the 250 tx_data registers
and the north control pins' cells then packed a few rows along the north
edge, and global routing was still clearing overflow after two rounds of
30 extra iterations. The committed version leaves the data buses to the
placer and moves 284 cells (rx_tag, rx_empty, rx_sop, rx_eop, rx_ready,
req_*, evt_*, sts_*, some cfg_* and tx control bits).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold
     - cells
     - note
   * - place
     - +3.3 ps
     - (before the tree)
     - 68,347
     - worst tx_data[2]
   * - cts
     - +0.05 ps
     - +10.0 ps
     - 80,071
     - 4,338 hold buffers, 2.8% SLVT
   * - global route, no repair
     - -1105.7 ps
     - -296.7 ps
     - 80,071
     - TNS -41,644.5 ps

Global route
------------

Routing cleared its overflow only after extra iterations (21 minutes)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              667162        305403           45.78%             0 /  0 /  0
  M3              919841        486471           52.89%             0 /  0 /  0
  M4              708623        162486           22.93%             0 /  0 /  0
  M5              729151        133013           18.24%             0 /  0 /  0
  M6              497055         82605           16.62%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 833188 um

Run U had 703,396 um at 28.9% usage. The repair on the global routes'
parasitics then ran 30 minutes inside its first repair_design pass, every
buffer it placed rerouting nets through the maze router, and was stopped.
Commit 507cd2f adds GR_REPAIR=0, which routes without that repair, so that
the timing of the routes could be read (`GR_REPAIR=0 make
build/voq_slice/global_route.odb`).

On those routes two things fail, and both come from detours in the crowded
lower layers rather than from the logic:

- Setup, -1105.7 ps: the read-bank select of the payload to the stream
  register, u_bufmgr/u_seq/stream_data[78]. One BUFx5, place7157, drives
  100.9 fF, and the AO21 behind it sees 238 ps of slew and takes 1,346 ps.
  The next ten endpoints are the same stream bits and the header queue's
  write data, at -305 to -753 ps.
- Hold, -296.7 ps, and 438 ps of setup skew: the next-cell table's row
  clocks. The leaf net of row 72 carries 55.8 fF for eight flops, with
  615 ps of slew and 204 ps of wire delay, and its clock gate sees 168 ps
  on its input net. Row 72's flops are clocked at 628 ps, against 262 ps
  for row 188. The router had dropped the trees' non-default rule
  on 29 clock nets to clear congestion, all of them row clocks of this table.

A trial on run U's clock-tree database with layer adjustments of 0.5 on M2
and 0.4 on M3 (0.2 above), to move routes up, was still clearing overflow
after 18 extra iterations and was stopped.

What failed or went unchecked
-----------------------------

- No detailed route, finish, GDS, views or sign-off run on this RTL.
- The next-cell table (256 rows of flip-flops with a clock gate each) and
  the stream registers sit in the crowded part of the slice. A lower
  placement density there, or padding on its cells, and routing the clock
  nets before the signal nets are the next things to judge at global route.
- The RTL moves on after this run (the free-word search fix), so the next
  pass starts from synthesis in any case.

Run W: the frozen RTL
---------------------

Run W took the frozen RTL (83ba619) with a slice placement density of 0.55
(commit d8f9e4c) through the same stages with `GR_REPAIR=0 make
build/voq_slice/global_route.odb THREADS=10`. Placement met at +0.004 ps
(68,527 cells), and the tree at +0.15 ps with 2,054 hold buffers and 3.0%
SLVT (80,362 cells). Global routing again needed rounds of extra iterations
to clear overflow. With the machine shared by other runs it had not
finished after 56 extra iterations (45 minutes) and was stopped, so the
lower density is not judged at global route yet. The crowding is therefore
not a matter of density alone; spreading the next-cell table by padding or
a region, and routing its clock nets first, are still to be tried.
