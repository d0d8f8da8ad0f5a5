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

**Status: nothing is signed off.** The RTL is frozen at commit 021327b
(doc/plan.rst, RTL freeze). It mends five port rules that the RTL of the
first freeze (83ba619) broke: a cell of a VOQ leaving ahead of its own
queued header, a VOQ with credit starved by shorter cells of others, the
link credit count wrapping at 256 words, a request lost after a fab_clk
reset, and rx_ready falling early near a full buffer. All twelve runs of the
top bench pass on it, among them test=port_rules, whose five phases fail on
the RTL before the mends. CI passes on a clean clone of 687462b
(`ci: 11 passed, 0 failed`, 49 minutes at CI_THREADS=4).

The new layout starts from synthesis. Slice run BJ (runs/slice_full_10.rst,
RTL of 021327b, slice flow of e1825f7) was built in one make and ends with
setup met by 13.3 ps and hold by 10.2 ps in its stage reports, and its
registers 174.7 to 248.1 ps behind the clock pin at SS. Its whole sign-off
run (2,771 s) ends SIGNOFF FAIL with 25 checks passed: slack (setup +13.9
ps, hold +10.2 ps), clocks on every item (port skew 32.9 ps from the mean at
SS, within 45.45 ps), electrical, drc, lvs, ir, mutants and coverage pass.
clocks failed only on run BH's pending row and record on figures that moved
with the new layout; the row is removed and the figures recorded again
(runs/slice_full_10.rst). rtl stays open on its 'tool:' row. The top of the
new layout, run AP, is built by make from synthesis on run BJ's views with
the top flow of 24e3de5 and e1825f7 (trunk roots, the skew trim held under
the insertion limit, at most two moved registers a leaf, no synchroniser's
first stage before a slice's scan_in). It was started by `make THREADS=8
top-final` at 19:18 and went through global routing (no overflow, setup
+0.8 ps, runs/top_route_13.rst) before it was stopped in its detailed
route; it has no routed figure yet.

The earlier layouts, slice runs BE and BH and top runs AL and AO, are of
the RTL of 83ba619 and no longer of the current RTL. Run AL over run BE was
the last top with a whole sign-off run (SIGNOFF OPEN, open only on ir and
levels). Their figures stay in runs/, and the table names them only where
no figure of the current RTL exists yet. Figures in this README come from
commits 021327b and e1825f7 (run BJ), 687462b (CI), 036c23a (run AL) and
ef35677 (run AO), and the runs named.

## Layout

![voq_slice after detailed routing](runs/voq_slice.route.png)

The routed slice of run BJ, from its GDS (flow/picture_gds.py): four
payload columns of two stacked 128x64 register files, the VOQ state banks
and descriptor along the north edge, and the header side queue on the east
side. The routed top of run AO (the RTL of 83ba619) is
runs/voq_top.route.png: a row of eight slices with the hub in the middle,
and only vertical top wires over the slices. The placement pictures are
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
| core_clk, at sign-off | met | slice setup +13.9 ps and hold +10.2 ps, met at every corner (run BJ); top: old RTL, run AL over run BE setup +13.2 ps and hold +3.4 ps in func and shift at every corner | runs/slice_full_10.rst, runs/top_route_10.rst |
| fab_clk | 800 MHz | old RTL: met at sign-off in both modes (run AL) | runs/top_route_10.rst |
| sustained rate, slowest slice | at least 281.6 Gb/s | 281.63 Gb/s (FIGURE slice_gbps_min) | bench test=workload, CI on 687462b |
| selection to fabric pins | at most 6 core cycles | 6 (FIGURE select_latency_cycles) | bench test=latency, CI on 687462b |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | top: lines 99.84%, branches 99.24%, mutants 28 of 30 (93.3%) and 18 of 20 in control logic (90%) | CI on 687462b |
| withdrawn fakeram_256x128 | in no netlist | absent from run BJ's synthesised netlist (make's check after synthesis); old RTL: absent from every netlist of runs BE and AL | make own-withdrawn on runs BE and AL |
| core_clk insertion | at most 595 ps, block pin to every sink | old RTL: 624.6 ps at SS flat (run AO over run BH, a listed miss), 577.7 ps (run AL over run BE); run BJ's registers sit 174.7 to 248.1 ps behind the slice pin at SS | make own-flat_timing on runs AO and AL; runs/slice_full_10.rst |
| core_clk skew | at most 100 ps | old RTL: 111.6 ps at SS and 99.4 ps at FF (run AO over run BH, a listed miss); run BJ's registers spread 73.4 ps at SS and 59.1 ps at FF | make own-flat_timing on run AO; runs/slice_full_10.rst |
| flat timing | met across the hierarchy | old RTL, with shift read the old way (scan_en held at the port): run AO over run BH misses func slow setup by 73.3 ps on the scan step into u_slice7 and hold by 76.4 ps; the check now holds shift at the scan flops' SE pins and fails on an untimed scan step, and has not yet run on a layout | make own-flat_timing on run AO |
| SLVT share | at most 25% | slice 3.2% of cells in run BJ's final report; old RTL: top 2.60% (run AO) | run BJ; make own-slvt_share on run AO |
| partition utilisation | 53% | 50.09% in run BJ's final slice (fill left out), read with the top's placed database of run AP | scripts/utilisation.py on run BJ |
| plain top channels | at most 12 um | 10.80 um between slices, 10.75 um north strip, 10.58 um south strip (run AP's placed top) | scripts/utilisation.py on run AP's placement |
| layers | slices M1-M6, top to M7, M8-M9 power | set in the flow and held by scripts/check_floorplan.tcl; no top wire over a slice but vertical M7 | make check-floorplan; flow/over_slices_voq_top.py |
| static IR drop | 3% a rail (1% slice, 2% top) | slice 0.556% VDD and 0.62% VSS at sign-off (run BJ); top: old RTL 4.09% VDD and 3.42% VSS at the slices' centres, where the check draws each slice's 180 mA from one column of nodes (a 'tool:' row), and at most 0.61% and 0.79% at a top cell in the same run's voltage files | runs/slice_full_10.rst, runs/top_route_8.rst |
| slice size | at most 63,000 logic cells (1.5 x 42,000) | 62,604 logic cells in run BJ's synthesis (signoff's size check) | run BJ |
| routing, DRC, LVS | clean | slice: 0 router violations in run BJ; routing, drc and lvs pass at sign-off (run BJ); top: old RTL, routing, drc and lvs pass at sign-off (runs AK and AL) | runs/slice_full_10.rst, runs/top_route_10.rst |
| scan | 8 chains a slice, every chain shifts | slice: 8 chains of 1,512 and 1,513 flip-flops (run BJ); old RTL: every chain of both levels shifts without a wrong bit (make own-scan_shift on run AL) | run BJ; run AL |

The slice's die is 177.12 x 179.28 um, and the top's 1,550.45 x
202.61 um holds the eight slices. VOQS was set from the first synthesis:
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
- CI on a clean clone of 687462b: `signoff run --only
  lock,design,bench,mutants,coverage` at the top and `--only
  lock,design,bench` at the slice pass, with the flow to global placement,
  `signoff run --early` at both levels and the floorplan checks.
- Slice run BJ, the first layout of the current RTL, from synthesis to GDS,
  views and sinks in one make (runs/slice_full_10.rst). At sign-off, slack, clocks (port skew and slew at every corner), electrical, drc, lvs, ir, equiv, gatesim, mutants and coverage pass; the failing items were a stale pending row and the record's figures.
- The top's LEF and its Liberty views at SS and FF are built by
  `make top-final` from the routed top with the slices' views, one corner a
  session. They were run only on a floorplan database so far.
- The project's own checks under `make own-checks`, each seen to fail on
  its bad input in tests/cases/ (`make own-checks-cases`): scan shift
  simulation, four-state simulation, SLVT share, utilisation and channels,
  flat timing, insertion and skew, and the withdrawn shape in every
  netlist. Flat timing now holds shift at the scan flops' SE pins, as the
  flow's reports do, so that shift paths through clock-gated registers are
  timed, and fails on any scan flop's SI or scan_out left without a path;
  its new case (tests/cases/flat_timing_gated.v) fails with the old way of
  holding scan_en at the port. Four-state passes on the RTL.

Open (each stands in signoff/pending, under the item that it names):
- The top of the current RTL (run AP) is not routed yet, and its sign-off
  run, hand-off views and own checks wait for it. The top's rows in
  signoff/pending describe run AO on the RTL of 83ba619: func setup
  -33.0 ps on the scan step into u_slice7 and hold -68.0 to -77.4 ps after
  its hold round's leaf moves, clock slew 226 ps at TT on the leaves that
  took them, and two synchronisers' first stages before u_slice7's scan_in.
  The flow has since limited the moves, split the trunk's root, held the
  skew trim under the insertion limit and kept first stages off a slice's
  scan_in; none of it is routed yet.
- Slice sign-off: the pending row was removed and the record's figures
  renewed (`--only placement,power,slack --record` and `--only constrained
  --record`) after run BJ's whole run, which was not repeated, so no whole
  run of run BJ has yet ended SIGNOFF OPEN.
- The top's own checks (flat timing, insertion and skew, scan shift,
  utilisation, SLVT share) have not been run on the current RTL, and flat
  timing in shift has not been run the new way on any layout.
- Levels: the top's levels check needs a slice sign-off run that says
  SIGNOFF PASS on the same GDS. Run BJ's run stays open on its rtl 'tool:' row, so the top's levels check stays open (voq_top:levels:*, whose item name has not been read from a run).
- The rtl check pairs merged and copied flops on a synthesised netlist but
  not after scan insertion (a 'tool:' row, voq_slice:rtl:registers): it
  left one register group unpaired on run BE (u_credit.u_tail_bank.history_bits,
  proved equal by a cone proof of its own).
- The top's static drop (a 'tool:' row): the check draws each slice's
  180 mA from one column of nodes at its centre and read 4.09% there on the
  old RTL; the same run's files give at most 0.61% at a top cell. No drop
  with the slices' current spread over their area has been computed.
- The stages before the top's ECO round read their constraints before
  any parasitics, so their hold repair at the ports works to another
  reference register than sign-off's, and the hold round takes up about
  1,000 endpoints.
- Flat func setup at the slow corner missed on the scan steps into
  u_slice7's chains on the old RTL (-24.7 ps in run AL, -73.3 ps in run AO),
  which flat timing times at the func period though they carry data only in
  shift.
- The bench's twelve runs take 71 to 75 s in the sign-off command's bench
  check, above the 40 s that it advises for gate-level simulation and
  mutants. tests/run_bench.sh builds the bench as one large C++ file and
  took 36 minutes to build; the sign-off command's own build takes about
  3 minutes.
- Four mutants survive the top's draw in CI on 687462b, none of them
  visible at the pins: the reset value of slice_sched's phase (settles
  within 9 cycles, inside the 128-cycle clearing), strip_config's
  east_block_at reset (only flushes empty request lanes during clearing),
  slice_credit's forwarded write_positive (needs one VOQ selected in two
  consecutive cycles, which cannot happen) and hub_ahb's capture_wdata
  (HWDATA is stable while hreadyout is low). Two lines and four branches
  are not covered: the hub_ahb and hub_regs case defaults, the descriptor
  read forwarding of slice_bufmgr_desc and one branch of slice_credit_req
  (rtl/slice_credit_req.sv line 217). The slice's own draw in run BJ's
  sign-off run catches 28 of 30 and 18 of 20 in control logic. Its
  survivors (slice_sched_group's lowest index, a payload macro's read
  enable, and the reset of evt_tx_cell in voq_slice) have not been read.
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
OpenROAD, Verilator, KLayout, rumur (for `make model`), Python 3 with pytest,
and the ASAP7 kit under $FLOW_HOME/platforms/asap7. scripts/setup_kit.sh
links the kit's views into build/kit and leaves the withdrawn
fakeram_256x128 out.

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
