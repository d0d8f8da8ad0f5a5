# Schladming-VOQ

Schladming-VOQ is the trim-enabled virtual output queue ingress of a
fabric-access line card chip, on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C). Eight
identical hardened port slices (voq_slice) sit in a row under one top
(voq_top). Each slice takes one port's 256-bit cell stream at one word per
core cycle (281.6 Gb/s), keeps each cell in one of 128 VOQs, and sends it on
its own credit-based fabric link once the fabric grants credit. A head cell
that waits too long without credit is trimmed to a one-word header. The hub
between slices 3 and 4 holds the fabric-clock crossing, grant steering,
request merge, lapse timebase and the AHB-Lite registers.

**Status: nothing is signed off.** The slice's whole sign-off run (run
BJ) ends SIGNOFF OPEN on its rtl 'tool:' row. The top's (run AU, run AT's
layout with its M8 and M9 supply straps at half pitch) ends SIGNOFF OPEN:
28 checks pass, slack and record among them; levels is open because the
slice's run is, and ir on its two 'tool:' rows. That drop check reads
2.82% (VDD) and 2.98% (VSS) against the top's budget of 2%, with each
slice's whole current fed in at one node at its centre; the project's own
drop check, with each slice's current spread along its straps, reads
1.00% and 1.08% and stands in for it (runs/top_route_16.rst). The RTL is
frozen at commit 021327b
(doc/plan.rst, RTL freeze). It mends five port rules that the RTL of the
first freeze (83ba619) broke: a cell of a VOQ leaving ahead of its own
queued header, a VOQ with credit starved by shorter cells of others, the
link credit count wrapping at 256 words, a request lost after a fab_clk
reset, and rx_ready falling early near a full buffer. All twelve runs of the
top bench pass on it, among them test=port_rules, whose five phases fail on
the RTL before the mends. CI passes on a clean clone of c6bd9d2
(`ci: 11 passed, 0 failed`, 32 minutes at its default of eight threads).

The layout of the current RTL starts from synthesis at both levels.

- Slice run BJ (runs/slice_full_10.rst; RTL of 021327b, slice flow of
  e1825f7), built in one make, ends **SIGNOFF OPEN** in a whole sign-off
  run from the main line at 2aa735b: 27 checks pass and rtl stays open
  on its 'tool:' row.
  Setup is met by 13.9 ps and hold by 10.2 ps at every corner, port skew
  is 32.9 ps from the mean at SS (within 45.45 ps), clock slew 57.6 ps at
  TT, IR drop 0.62%, and drc, lvs, mutants (28 of 30) and coverage pass.
- Top run AU (runs/top_route_16.rst) is run AT's layout
  (runs/top_route_15.rst: run AR's clock tree and routes on run AP's
  placement and run BJ's views, with three hold rounds on the routed
  database) with a strap of each supply net added halfway between the old
  M8 and M9 straps by the mesh stage of 9ebf0dc, which moves no cell and
  no signal wire. `make THREADS=8 top-final` from run AR's eco.odb
  rebuilds it in one go, each database equal byte for byte to the runs'.
  It is routed with 0 violations and carries the GDS, netlist, SPEF and
  the top's LEF and Liberty views at SS and FF. Its whole sign-off run
  (`signoff run -j 8` from 9ebf0dc, 1 hour 38 minutes) ends **SIGNOFF
  OPEN**: 28 checks pass, among them slack with 30 of 30 items (setup
  +7.2 ps at SS and hold +7.0 ps at FF), clocks, drc, lvs, routing and
  record, whose stored figures, renewed from run AT, hold within their
  bounds. ir stands open on its two 'tool:' rows (2.82% on VDD and 2.98%
  on VSS at the slices' centre nodes) and levels on run BJ's open slice.
- The top's own checks on run AU all pass: the drop with each slice's
  current spread along its straps (1.00% on VDD and 1.08% on VSS at the
  slices' straps, 0.85% and 0.93% at top cells), flat timing (func setup
  +2.1 ps at SS, hold +4.1 ps at FF; shift +49.4 ps and +4.1 ps),
  insertion and skew (589.3 ps and 81.3 ps at SS, 430.2 ps and 75.2 ps at
  FF, flat), scan shift (16 chains, 0 wrong bits), four-state, SLVT share
  (2.50% of the top's cells, 4.60% of the slice's), utilisation (50.09%,
  channels 10.80 um) and the withdrawn shape.
- Run AT, before the new straps, read 2.67% (VDD) and 3.35% (VSS) at the
  slices' straps in the own drop check, and 4.36% and 4.40% in the sign-off
  drop check; its whole sign-off run from 5ccd9f3 ended SIGNOFF FAIL on
  record, whose stored figures were an earlier top's, with slack 30 of 30
  (runs/top_route_15.rst).
- Runs AR and AS, on the way to run AT, missed sign-off slack by up to
  5.9 ps (runs/top_route_14.rst, runs/top_route_15.rst). Top run AP
  (runs/top_route_13.rst, layout of acff732) ended SIGNOFF FAIL with setup
  -65.3 ps and hold -72.2 ps behind registers that its hold round moved
  between clock taps, which led to the changes of run AR.

The earlier layouts, slice runs BE and BH and top runs AL and AO, are of
the RTL of 83ba619 and no longer of the current RTL. Their figures stay in
runs/. Figures in this README come from commits 021327b and e1825f7 (run
BJ), acff732 (run AP's layout), e5f2e21, b8b0204, 5ccd9f3 and 9ebf0dc
(run AU's layout), 2aa735b and 9ebf0dc (the whole sign-off runs of runs
BJ and AU), c6bd9d2 (CI), and the runs named.

## Layout

![voq_slice after detailed routing](runs/voq_slice.route.png)

The routed slice of run BJ, from its GDS (flow/picture_gds.py): four
payload columns of two stacked 128x64 register files, the VOQ state banks
and descriptor along the north edge, and the header side queue on the east
side. The routed top of run AU, from its GDS, is runs/voq_top.route.png: a
row of eight slices with the hub in the middle, and only vertical top wires
over the slices. runs/voq_top.supply.png draws run AU's M8 (blue) and M9
(red) supply straps from x = 600 to 1,100 um, over u_slice3, the hub and
u_slice4 (`LAYERS=supply WINDOW="600 0 1100 209.09" WIDTH=1400
flow/picture_gds.py`). The placement pictures are
runs/voq_slice.place.png (run Q) and runs/voq_top.place.png (run R).

## Targets and results

Figures come from the runs in runs/ (runs/runs.csv names the run and
commit). SRAM timing rests on typical-only models, so every timing figure
is an estimate. Rows marked "old RTL" give the last figure measured on the
RTL of 83ba619, where the current RTL has none yet.

| target | specification | result | run, commit |
|---|---|---|---|
| core_clk, placed | 1.1 GHz (0.909 ns) at SS; placed WNS no worse than -45 ps | slice +1.9 ps after repair (-32.9 ps before); top: old RTL -47.8 ps on run U's views (+16.9 ps on the placed slice's) | run BJ (021327b); runs X and R |
| core_clk, after the tree | met at sign-off | slice setup +1.9 ps and hold +0.1 ps in the stage report | run BJ |
| core_clk, on global routes | met at sign-off | slice setup +0.3 ps after repair, no overflow | run BJ |
| core_clk, at sign-off | met | slice setup +13.9 ps and hold +10.2 ps, met at every corner (run BJ); top: setup +7.2 ps at SS and hold +7.0 ps at FF in func, setup +49.4 ps and hold +7.0 ps in shift, all 30 slack items met (run AU) | runs/slice_full_10.rst, runs/top_route_16.rst |
| fab_clk | 800 MHz | no fab_clk path misses in run AU's slack check, in either mode | runs/top_route_16.rst |
| sustained rate, slowest slice | at least 281.6 Gb/s | 281.63 Gb/s (FIGURE slice_gbps_min) | bench test=workload, CI on c6bd9d2 |
| selection to fabric pins | at most 6 core cycles | 6 (FIGURE select_latency_cycles) | bench test=latency, CI on c6bd9d2 |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | top: lines 99.84%, branches 99.24%, mutants 28 of 30 (93.3%) and 18 of 20 in control logic (90%) in CI and in run AU's sign-off run; the four survivors each have a proof in CI | CI on c6bd9d2; runs/top_route_16.rst, runs/top_mutants_1.rst |
| withdrawn fakeram_256x128 | in no netlist | absent from every netlist of runs BJ and AU (synthesis, scan, final, power) | make own-withdrawn on runs BJ and AU |
| core_clk insertion | at most 595 ps, block pin to every sink | 589.3 ps at SS flat (a sink of u_slice1), 430.2 ps at FF | make own-insertion_skew on runs BJ and AU |
| core_clk skew | at most 100 ps | 81.3 ps at SS (508.0 to 589.3 ps) and 75.2 ps at FF (355.0 to 430.2 ps) flat | make own-insertion_skew on runs BJ and AU |
| flat timing | met across the hierarchy | met on runs BJ and AU: func setup +2.1 ps at SS and hold +4.1 ps at FF, shift setup +49.4 ps at SS and hold +4.1 ps at FF; every scan step is timed (untimed 0) with shift held at the scan flops' SE pins | make own-flat_timing on runs BJ and AU |
| SLVT share | at most 25% | slice 4.60% and top 2.50% of cells in the final netlists | make own-slvt_share on runs BJ and AU |
| partition utilisation | 53% | 50.09% in run BJ's final slice (fill left out), read with run AU's final top | make own-utilisation on runs BJ and AU |
| plain top channels | at most 12 um | 10.80 um between slices, 10.75 um north strip, 10.58 um south strip | make own-utilisation on run AU |
| layers | slices M1-M6, top to M7, M8-M9 power | set in the flow and held by scripts/check_floorplan.tcl; no top wire over a slice but vertical M7 (0 faults on run AU's final DEF) | make check-floorplan; flow/over_slices_voq_top.py on run AU |
| static IR drop | 3% a rail (1% slice, 2% top) | slice 0.62% at sign-off (run BJ); top: 1.00% VDD and 1.08% VSS at the slices' straps and under 0.93% at top cells with each slice's current spread along its straps (own check, run AU); the sign-off check, which feeds each slice's current in at one node at its centre (a 'tool:' row), reads 2.82% VDD at u_slice4 and 2.98% VSS at u_slice3 on run AU | runs/slice_full_10.rst, runs/top_route_16.rst; make own-ir_spread on run AU |
| slice size | at most 63,000 logic cells (1.5 x 42,000) | 62,604 logic cells in run BJ's synthesis (signoff's size check) | run BJ |
| routing, DRC, LVS | clean | slice: 0 router violations in run BJ; routing, drc and lvs pass at sign-off (run BJ); top: 0 router violations in run AT, whose signal wires run AU keeps; routing, drc and lvs pass in run AU's sign-off run | runs/slice_full_10.rst, runs/top_route_16.rst |
| scan | 8 chains a slice, every chain shifts | slice: 8 chains of 1,512 and 1,513 flip-flops; top: 16 chains, 15 of core_clk through the hub and four slices each and one of 362 fab_clk flip-flops; every chain of both levels shifts without a wrong bit | make own-scan_shift on runs BJ and AT |

The slice's die is 185.76 x 185.76 um (run BJ), and the top's 1,617.41 x
209.09 um (runs AP to AU, from the final DEF) holds the eight slices. VOQS was set from the first synthesis:
70,263 cells at 256 VOQs and 59,207 at 128, so the block is built with 128
VOQs a slice.

## What is closed and what is open

Closed at this commit:
- Specification (doc/interface.rst), plan (doc/plan.rst), review table
  (doc/design_review.rst), integration notes (doc/integration.rst) and the
  model-checking record. The interface specification gives the figures that
  the RTL of 021327b meets (adapter space for full rate, the slices' reset
  edges, the frees of a dropped cell) and the rules that a user meets at the
  ports.
- RTL of every unit at full size, frozen at 021327b; reference model with
  its tests; the self-checking top-level bench; both Murphi models
  (`make model`). The scheduler drains queued headers ahead of every
  selection and sends a cell only while no header is queued; a VOQ released
  for want of link credit keeps that credit until it is sent; the link
  credit count has 16 bits (adapters of up to 65,535 words); a sweep visit
  that leaves a VOQ below Q keeps the next visit stepping; rx_ready follows
  a count of free words, so a framing drop and two frees in one edge count
  by the rule of "Port cells (rx)".
- The bench has twelve runs, the most that the sign-off command takes.
  test=resets runs the core_reset and fab_reset phases, and test=port_rules
  the header_order, starved_voq, link_credit, sweep_request and
  ready_reserve phases, each phase after a reset of both clock domains and
  with a verdict line of its own. On the RTL before the mends (d4ff628)
  every phase of test=port_rules fails and the other eleven runs pass. Unit
  benches cover the same mends (tests/unit/credit, sched, tx and bufmgr);
  the free-word bench, a listed miss before, passes.
- CI on a clean clone of c6bd9d2: `signoff run --only
  lock,design,bench,mutants,coverage` at the top and `--only
  lock,design,bench` at the slice pass, with the flow to global placement,
  `signoff run --early` at both levels and the floorplan checks.
- Slice run BJ, the first layout of the current RTL, from synthesis to GDS,
  views and sinks in one make (runs/slice_full_10.rst). Its whole sign-off
  run ends SIGNOFF OPEN: every check passes but rtl, which is open on its
  'tool:' row.
- Top run AU, routed with 0 violations (runs/top_route_16.rst). Its LEF
  and its Liberty views at SS and FF are built by `make top-final` from the
  routed top with the slices' views, one corner a session. In its whole
  sign-off run every check passes but ir and levels, which stand open on
  their pending rows; record passes. The flow closes the top with three
  hold rounds on the routed database, the last of which leaves the clock nets
  as routed (doc/plan.rst, "Timing repair after routing"), and then lays
  the M8 and M9 straps at half pitch (doc/plan.rst, "Power grid").
  `make THREADS=8 top-final` from run AR's eco.odb wrote run AU's
  databases byte for byte in one go.
- The top's own checks all pass on run AU, the drop with each slice's
  current spread along its straps, flat timing and insertion and skew
  among them.
- The project's own checks under `make own-checks`, each seen to fail on
  its bad input in tests/cases/ (`make own-checks-cases`): scan shift
  simulation, four-state simulation, SLVT share, utilisation and channels,
  flat timing, insertion and skew, the withdrawn shape in every netlist,
  and the top's static drop with each slice's current spread along its
  straps (scripts/ir_spread.py, which reads the power lists of the two
  sign-off runs, so `make signoff` runs it last; its case, three times
  the slices' power, read 3.24% on run AU when its command was run
  alone). Flat timing now holds shift at the scan flops' SE pins, as the
  flow's reports do, so that shift paths through clock-gated registers are
  timed, and fails on any scan flop's SI or scan_out left without a path;
  its new case (tests/cases/flat_timing_gated.v) fails with the old way of
  holding scan_en at the port. Four-state passes on the RTL.

Open (each sign-off miss stands in signoff/pending, under the item that it
names):
- The 16-buffer delay on fab_clk's root, placed so that the crossings
  between the clocks met hold in shift, is no longer needed by any check
  (the shift constraints give those crossings func's bound with no hold
  check) and has not been taken out of the flow.
- The top's static drop in the sign-off check (a 'tool:' row): the check
  feeds each slice's whole current in at one node at its centre, tied to
  the middle of each of its M6 straps, and reads 2.82% (VDD, at u_slice4)
  and 2.98% (VSS, at u_slice3) there on run AU, against the top's budget
  of 2%. The own check, with the current spread along the straps, stands
  in (1.00% and 1.08%); the same solver set-up with each slice fed in at
  its centre node reads the sign-off check's 2.82% and 2.98% (runs/top_route_16.rst).
- The mesh stage follows the hold rounds, so the rounds time the top
  without the new M8 straps above its M7 wires; the final judges, flat
  timing and sign-off of run AU include them, at 0.7 ps of setup and
  0.6 ps of hold less than run AT. A run from the power stage with the
  straps in place has not been made.
- Levels: the top's levels check needs a slice sign-off run that says
  SIGNOFF PASS on the same GDS, and run BJ's stays open on its rtl 'tool:'
  row, so levels reads OPEN at the top (voq_top:levels:voq_slice).
- The rtl check pairs merged and copied flops on a synthesised netlist but
  not after scan insertion (a 'tool:' row, voq_slice:rtl:registers): it
  left one register group unpaired on run BE (u_credit.u_tail_bank.history_bits,
  proved equal by a cone proof of its own), and the same on run BJ each
  time it was tried again with signoff 1.6d, last from 3fc57ec (237 s).
- The bench's twelve runs take 72 s at the slice (run BJ) and 55 to 89 s
  at the top (runs AU and AT) in the sign-off command's bench check, above
  the 40 s that it advises for gate-level simulation and mutants. tests/run_bench.sh builds the bench as one large C++ file and
  took 36 minutes to build; the sign-off command's own build takes about
  3 minutes.
- Four mutants survive the top's draw in CI on c6bd9d2. None of them can
  change the top's pins, and each is held by a proof in CI
  (runs/top_mutants_1.rst): slice_sched's phase reset matches the design
  from the first edge after reset (phase), strip_config's east_block_at
  reset flushes only empty request stages while the stage or slice that
  feeds them is still in reset, at every depth (block), slice_credit's
  forwarded write_positive is never taken in a decision cycle, since no two
  selections are consecutive (credit), and hub_ahb's
  capture_wdata loads the design's word when access_request rises (wdata,
  with the specification's reset length, clearing and clock rates as
  assumptions). Two lines and four branches
  are not covered: the hub_ahb and hub_regs case defaults, the descriptor
  read forwarding of slice_bufmgr_desc and one branch of slice_credit_req
  (rtl/slice_credit_req.sv line 217). The slice's own draw in run BJ's
  second sign-off run catches 28 of 30 and 19 of 20 in control logic. None
  of its three survivors changes the top's pins (runs/slice_mutants_4.rst):
  slice_sched_group's lowest index and a payload macro's read enable change
  no slice output, and evt_tx_cell without its reset pulses only in the
  slice's first cycle of reset, when the status strip's register beside the
  slice is in reset too. Each has a proof in CI
  (tests/proof/prove_mutants.py).
- `make signoff` has not been run from a clean checkout in one go; its
  steps have been run one by one as recorded in runs/.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/macro_models/ the SRAM models |
| tb/ | the top-level testbench (tb/cells/ a clock-gate model for local runs only) |
| model/ | reference model and the two Murphi models |
| constraints/ | SDC of both levels, func and shift |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | kit setup, checks and the CI runner |
| signoff/ | sign-off configuration, locked limits and the pending list |
| designs/ | the design files read by the sign-off tool |
| doc/ | specification and plan |
| runs/ | run table, run records and pictures |
| tests/ | unit benches, model tests, test cases |

## Tools and commands

The project needs the installed `signoff` command, which is its sign-off;
only SIGNOFF PASS is signed off. It also needs Yosys with read_slang,
SymbiYosys with yices (for the mutant proofs), OpenROAD, Verilator,
KLayout, rumur (for `make model`), Python 3 with pytest, and the ASAP7 kit
under $FLOW_HOME/platforms/asap7. scripts/setup_kit.sh links the kit's
views into build/kit and leaves the withdrawn fakeram_256x128 out.

- `make ci` is the test command: what CI runs (`.ci/run` installs pytest
  first). It prints `ci: N passed, M failed` last.
- `make slice top` runs the flow of both levels through placement.
- `make slice-final` and `make top-final` run each level on to GDS, the
  netlists, SPEF, the abstract LEF and the Liberty timing views, at the
  slow, typical and fast corners for the slice and at the slow and fast
  corners for the top, which are built with the slices' own views.
- `make signoff` rebuilds every level from a clean checkout to GDS, runs
  `signoff run` on each, then `make own-checks`. It takes hours.
- `make own-checks` runs the project's own checks on the final databases;
  `make own-checks-cases` runs each on its bad input.
- `make model` runs the Murphi models, outside CI.
- `tests/run_bench.sh` runs the bench locally.
