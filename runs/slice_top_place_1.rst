Slice and top placement on commit 2886713
=========================================

make slice top was run at eight threads on commit 2886713, in a clean copy of
the repository with an empty build folder. The slice is run L and the top,
placed on run L's abstract and timing views, is run M. Both use the flow
that now places in two stages: a plain global placement, then the
timing-driven global placement, tie cell repair, repair_design and detailed
placement. Timing is at SS with ideal clocks, 5% derates, 10% on the SRAMs
and the specification's uncertainty, in the flow's own session.

Slew
----

Run J left 454 max slew violations after repair_design, the worst at 1.23 ns
in slice_credit's state banks. Synthesis gives each module one TIEHI and one
TIELO cell (hilomap -singleton), and repair_design does not buffer a net that
a tie cell drives. A trial on run J's netlist, with a plain global placement,
repair_design and detailed placement, left 441 violations (worst 1.53 ns),
and the worst pin's net was a tie net::

  net u_credit/_20245_
  pins 321
  driver u_credit/_38799_/H TIEHIx1_ASAP7_75t_L

repair_tie_fanout on that database added 832 TIEHI and 25 TIELO cells and
left no slew, capacitance or fanout violation.

The place stage now runs repair_tie_fanout for both tie cells after the
timing-driven global placement, which gives every tied pin a tie cell of its
own beside it, and then estimates parasitics again before repair_design
(without that, repair_design stopped with EST-0104). In run L the repair
added 192 TIEHI and 25 TIELO cells, and the report found no slew,
capacitance or fanout violation.

Slice
-----

.. list-table::
   :header-rows: 1

   * - figure
     - run J (7053d5b)
     - run L (2886713)
   * - synthesised cells
     - 79,496
     - 67,351
   * - scan flops
     - 13,143
     - 11,738
   * - placed cells
     - 86,590
     - 74,993
   * - core (um)
     - 185.76 x 185.76
     - 174.96 x 177.12
   * - utilisation before the clock tree
     - 48.7%
     - 49.2%
   * - WNS / TNS func (ps)
     - -259.8 / -363,082.6
     - -761.4 / -209,592.8
   * - shift setup WNS (ps)
     - 5,841.6
     - 5,829.6
   * - worst hold at FF before repair (ps)
     - -10.5
     - -10.5
   * - max slew violations
     - 454
     - 0
   * - global route overflow, M2 to M6
     - 0
     - 0
   * - place stage time
     - 11.8 min
     - 6.3 min

.. list-table:: run L, worst setup slack by unit
   :header-rows: 1

   * - unit
     - worst (ps)
     - failing endpoints
     - worst path
   * - u_bufmgr
     - -761.4
     - 272
     - u_payload/mask_open to wmask_in[63] of a payload macro
   * - u_credit
     - -243.3
     - 594
     - write_excess[0] to sweep_write_excess[12]
   * - u_sched
     - -167.1
     - 14
     - u_credit/decide_voq[1] to pointer[6]
   * - pin registers
     - -56.9
     - 46
     - u_tx/tx_data[41] to the tx_data[41] pin

The worst path is new. The payload write mask, which had been tied, now
comes from one register (mask_open) that drives the 512 mask pins of the
eight payload macros. The timing-driven placement buffered that net as one
chain of 16 BUFx6f cells::

  u_bufmgr/u_payload/mask_open$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     71.2
  u_bufmgr/u_payload/place12480/Y (BUFx6f_ASAP7_75t_R)            158.3
  ...
  u_bufmgr/u_payload/g_bank[1].g_lane[3].u_macro/place12467/Y    1585.1
  u_bufmgr/u_payload/g_bank[1].g_lane[3].u_macro/u_macro/wmask_in[63]  1590.4
  slack (VIOLATED)                                               -761.4

repair_design only meets slew and capacitance, and setup is not repaired in
the place stage, so this path stays until timing is repaired after the clock
tree, or until each payload macro gets a mask register of its own. The rest
of the slice improved on run J: slice_credit's worst path went from -259.8 ps
to -243.3 ps, and the TNS fell by 42%.

Top
---

Run G left 9,301 of global-route overflow, nearly all of it on M2 and M4
between x = 680 and 940 um. Its congestion report put the peaks at 680 to
720 um and 900 to 940 um, which were the north control pins of u_slice3 and
u_slice4 (about 200 pins each, packed within 35 um over the header queue's
channel), and at 780 to 820 um, between the hub and u_slice4. 3,857 of the
overflow lay on gcells of no capacity over the slices, where M2 to M6 are
blocked, so the router had run out of room in the 10.8 um north strip. The
slice floorplan now spreads its north control pins along the whole north
edge between the tx_data groups. Run M routed globally with no overflow::

  M2             1666841        271339           16.28%             0 /  0 /  0
  M4             1589757        231051           14.53%             0 /  0 /  0
  Total          8813026        801684            9.10%             0 /  0 /  0

The RTL changed between the two runs as well (2886713 gives each side of the
strip its own configuration registers and each strip depth its own reset
registers, and the request merge gained output stages), so run M does not
separate the pin spread from the RTL's share of the cure. The hub and strip
sizes were left as they were. The hub grew from 43.2 to 45.36 um only
because the top's logic grew.

.. list-table::
   :header-rows: 1

   * - figure
     - run G (2c7c573)
     - run M (2886713)
   * - top cells from synthesis
     - 28,971
     - 29,231
   * - hub width (um)
     - 43.20
     - 45.36
   * - die (um)
     - 1513.7 x 198.3
     - 1550.45 x 202.61
   * - placed cells in the top
     - 47,243
     - 47,297
   * - WNS / TNS func (ps)
     - -448.0 / -26,712.7
     - -45.4 / -2,559.5
   * - shift setup WNS (ps)
     - 5,343.2
     - 5,354.0
   * - worst hold at FF before repair (ps)
     - -52.7
     - -36.6
   * - max slew violations
     - 139
     - 11
   * - global route overflow
     - 9,301
     - 0

In run M every failing endpoint of the top is a port (179 endpoints), the
worst u_slice5/tx_data[41] to tx5_data[41] at -45.4 ps. That arc comes from
run L's timing view, which carries the trial clock tree's latency, and the
port budget counts from the mean arrival, so it will move once the trees are
built. The 11 slew violations (worst 348 ps against 320 ps) are on the last
stages of grant_steer and strip_config and on strip_status, which
repair_design did not clear. They were not examined further.

Checks
------

scripts/check_floorplan.tcl passed every item on both placed databases. The
top's chains hold 6,841 own flops, 427 or 428 a chain. Hold is not repaired
and nothing is routed. The top's figures rest on run L's abstract and on its
timing views, which are estimates from a trial clock tree (326.6 ps to
440.3 ps of insertion in the slow view). The top's sign-off crossing check
was not run.
