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
BJ) ends SIGNOFF OPEN on its rtl 'tool:' row. The top's (run AT) ends
SIGNOFF FAIL: 27 checks pass, slack and clocks among them, ir and levels
stand open on their pending rows, and record failed because
runs/signoff.csv still held an earlier top's figures. Those were renewed
from run AT by `--record` (runs/signoff.csv now holds run AT's), and no
whole run has been made since. The
top's drop check reads 4.4% against a budget of 2%, with each slice's
current drawn from one column of nodes (a 'tool:' row); no drop with the
slices' current spread over their area has been computed. The RTL is frozen at commit 021327b
(doc/plan.rst, RTL freeze). It mends five port rules that the RTL of the
first freeze (83ba619) broke: a cell of a VOQ leaving ahead of its own
queued header, a VOQ with credit starved by shorter cells of others, the
link credit count wrapping at 256 words, a request lost after a fab_clk
reset, and rx_ready falling early near a full buffer. All twelve runs of the
top bench pass on it, among them test=port_rules, whose five phases fail on
the RTL before the mends. CI passes on a clean clone of 4f123ef
(`ci: 11 passed, 0 failed`, 43 minutes at CI_THREADS=4).

The layout of the current RTL starts from synthesis at both levels.

- Slice run BJ (runs/slice_full_10.rst; RTL of 021327b, slice flow of
  e1825f7), built in one make, ends **SIGNOFF OPEN** in a whole sign-off
  run from the main line at 2aa735b: 27 checks pass and rtl stays open
  on its 'tool:' row.
  Setup is met by 13.9 ps and hold by 10.2 ps at every corner, port skew
  is 32.9 ps from the mean at SS (within 45.45 ps), clock slew 57.6 ps at
  TT, IR drop 0.62%, and drc, lvs, mutants (28 of 30) and coverage pass.
- Top run AT (runs/top_route_15.rst) is run AR's layout (runs/top_route_14.rst:
  run AP's placement, the clock tree and routes of the flow from 6979bfb
  to e5f2e21, on run BJ's views) with two more hold rounds on the routed
  database, the second from b8b0204 (run AS) and the third, which leaves
  the clock nets as routed, from 5ccd9f3. It is routed with 0 violations
  and carries the GDS, netlist, SPEF and the top's LEF and Liberty views
  at SS and FF. Its whole sign-off run (`signoff run -j 8` from 5ccd9f3,
  about two hours) ends **SIGNOFF FAIL**: 27 checks pass, among them
  slack with 30 of 30 items (setup +7.9 ps at SS and hold +7.6 ps at FF),
  clocks, drc, lvs and routing. ir and levels stand open on their pending
  rows, and record failed on the earlier top's figures in
  runs/signoff.csv (die area, exceptions, power and wire length), since
  renewed by `--record`. The static drop reads 4.36% (VDD, u_slice4) and
  4.40% (VSS, u_slice3) at the slices' centres.
- The top's own checks on run AT all pass: flat timing (func setup
  +2.8 ps at SS, hold +4.7 ps at FF; shift +49.5 ps and +4.7 ps),
  insertion and skew (589.9 ps and 81.6 ps at SS, 430.6 ps and 75.1 ps at
  FF, flat), scan shift (16 chains, 0 wrong bits), four-state, SLVT share
  (2.50% of the top's cells, 4.60% of the slice's), utilisation (50.09%,
  channels 10.80 um) and the withdrawn shape.
- Runs AR and AS, on the way to run AT, missed sign-off slack by up to
  5.9 ps (runs/top_route_14.rst, runs/top_route_15.rst). Top run AP
  (runs/top_route_13.rst, layout of acff732) ended SIGNOFF FAIL with setup
  -65.3 ps and hold -72.2 ps behind registers that its hold round moved
  between clock taps, which led to the changes of run AR.

The earlier layouts, slice runs BE and BH and top runs AL and AO, are of
the RTL of 83ba619 and no longer of the current RTL. Their figures stay in
runs/. Figures in this README come from commits 021327b and e1825f7 (run
BJ), acff732 (run AP's layout), e5f2e21, b8b0204 and 5ccd9f3 (run AT's
layout), 2aa735b and 5ccd9f3 (the whole sign-off runs of runs BJ and AT),
4f123ef (CI), and the runs named.

## Layout

![voq_slice after detailed routing](runs/voq_slice.route.png)

The routed slice of run BJ, from its GDS (flow/picture_gds.py): four
payload columns of two stacked 128x64 register files, the VOQ state banks
and descriptor along the north edge, and the header side queue on the east
side. The routed top of run AT, from its GDS, is runs/voq_top.route.png: a
row of eight slices with the hub in the middle, and only vertical top wires
over the slices. The placement pictures are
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
| core_clk, at sign-off | met | slice setup +13.9 ps and hold +10.2 ps, met at every corner (run BJ); top: setup +7.9 ps at SS and hold +7.6 ps at FF in func, setup +49.5 ps and hold +7.6 ps in shift, all 30 slack items met (run AT) | runs/slice_full_10.rst, runs/top_route_15.rst |
| fab_clk | 800 MHz | no fab_clk path misses in run AT's slack check, in either mode | runs/top_route_15.rst |
| sustained rate, slowest slice | at least 281.6 Gb/s | 281.63 Gb/s (FIGURE slice_gbps_min) | bench test=workload, CI on 4f123ef |
| selection to fabric pins | at most 6 core cycles | 6 (FIGURE select_latency_cycles) | bench test=latency, CI on 4f123ef |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | top: lines 99.84%, branches 99.24%, mutants 28 of 30 (93.3%) and 18 of 20 in control logic (90%) in CI and in run AT's sign-off run; the four survivors each have a proof in CI | CI on 4f123ef; runs/top_route_15.rst, runs/top_mutants_1.rst |
| withdrawn fakeram_256x128 | in no netlist | absent from every netlist of runs BJ and AT (synthesis, scan, final, power) | make own-withdrawn on runs BJ and AT |
| core_clk insertion | at most 595 ps, block pin to every sink | 589.9 ps at SS flat (a sink of u_slice1), 430.6 ps at FF | make own-insertion_skew on runs BJ and AT |
| core_clk skew | at most 100 ps | 81.6 ps at SS (508.3 to 589.9 ps) and 75.1 ps at FF (355.5 to 430.6 ps) flat | make own-insertion_skew on runs BJ and AT |
| flat timing | met across the hierarchy | met on runs BJ and AT: func setup +2.8 ps at SS and hold +4.7 ps at FF, shift setup +49.5 ps at SS and hold +4.7 ps at FF; every scan step is timed (untimed 0) with shift held at the scan flops' SE pins | make own-flat_timing on runs BJ and AT |
| SLVT share | at most 25% | slice 4.60% and top 2.50% of cells in the final netlists | make own-slvt_share on runs BJ and AT |
| partition utilisation | 53% | 50.09% in run BJ's final slice (fill left out), read with run AT's final top | make own-utilisation on runs BJ and AT |
| plain top channels | at most 12 um | 10.80 um between slices, 10.75 um north strip, 10.58 um south strip | make own-utilisation on run AT |
| layers | slices M1-M6, top to M7, M8-M9 power | set in the flow and held by scripts/check_floorplan.tcl; no top wire over a slice but vertical M7 (0 faults on run AT's final DEF) | make check-floorplan; flow/over_slices_voq_top.py on run AT |
| static IR drop | 3% a rail (1% slice, 2% top) | slice 0.62% at sign-off (run BJ); top: 4.36% VDD at u_slice4 and 4.40% VSS at u_slice3 at the slices' centres in runs AP and AT, where the check draws each slice's current from one column of nodes (a 'tool:' row) | runs/slice_full_10.rst, runs/top_route_15.rst |
| slice size | at most 63,000 logic cells (1.5 x 42,000) | 62,604 logic cells in run BJ's synthesis (signoff's size check) | run BJ |
| routing, DRC, LVS | clean | slice: 0 router violations in run BJ; routing, drc and lvs pass at sign-off (run BJ); top: 0 router violations in run AT; routing, drc and lvs pass in its sign-off run | runs/slice_full_10.rst, runs/top_route_15.rst |
| scan | 8 chains a slice, every chain shifts | slice: 8 chains of 1,512 and 1,513 flip-flops; top: 16 chains, 15 of core_clk through the hub and four slices each and one of 362 fab_clk flip-flops; every chain of both levels shifts without a wrong bit | make own-scan_shift on runs BJ and AT |

The slice's die is 185.76 x 185.76 um (run BJ), and the top's 1,617.41 x
209.09 um (runs AP to AT, from the final DEF) holds the eight slices. VOQS was set from the first synthesis:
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
- CI on a clean clone of 4f123ef: `signoff run --only
  lock,design,bench,mutants,coverage` at the top and `--only
  lock,design,bench` at the slice pass, with the flow to global placement,
  `signoff run --early` at both levels and the floorplan checks.
- Slice run BJ, the first layout of the current RTL, from synthesis to GDS,
  views and sinks in one make (runs/slice_full_10.rst). Its whole sign-off
  run ends SIGNOFF OPEN: every check passes but rtl, which is open on its
  'tool:' row.
- Top run AT, routed with 0 violations (runs/top_route_15.rst). Its LEF
  and its Liberty views at SS and FF are built by `make top-final` from the
  routed top with the slices' views, one corner a session (tx0_valid's
  clock-to-output 697.5 ps at SS and 455.7 ps at FF). In its whole sign-off
  run every check passes but ir and levels, which stand open on their
  pending rows, and record, whose stored figures were an earlier top's and
  have since been renewed from run AT. The flow closes the top with three hold rounds on the
  routed database, the last of which leaves the clock nets as routed
  (doc/plan.rst, "Timing repair after routing").
- The top's own checks all pass on run AT, flat timing and insertion and
  skew among them.
- The project's own checks under `make own-checks`, each seen to fail on
  its bad input in tests/cases/ (`make own-checks-cases`): scan shift
  simulation, four-state simulation, SLVT share, utilisation and channels,
  flat timing, insertion and skew, and the withdrawn shape in every
  netlist. Flat timing now holds shift at the scan flops' SE pins, as the
  flow's reports do, so that shift paths through clock-gated registers are
  timed, and fails on any scan flop's SI or scan_out left without a path;
  its new case (tests/cases/flat_timing_gated.v) fails with the old way of
  holding scan_en at the port. Four-state passes on the RTL.

Open (each sign-off miss stands in signoff/pending, under the item that it
names):
- Record: run AT's whole sign-off run failed record on the earlier top's
  figures in runs/signoff.csv (die and core area, exceptions, excepted
  endpoints, power and wire length). They were renewed from run AT by
  `signoff run --only size,placement,routing,power,slack,constrained,exceptions
  --record` from 5ccd9f3 (slack again 30 of 30), and no whole run has been
  made since to show record passing.
- Run AT's stages from the third hold round on were run with the commands
  of their make recipes outside make, since run AR's hold.odb had been
  removed and make would have run the first round again
  (runs/top_route_15.rst). A clean `make top-final`, which runs all three
  rounds in turn, has not been run in one go.
- The 16-buffer delay on fab_clk's root, placed so that the crossings
  between the clocks met hold in shift, is no longer needed by any check
  (the shift constraints give those crossings func's bound with no hold
  check) and has not been taken out of the flow.
- The top's static drop (a 'tool:' row): the check draws each slice's
  current from one column of nodes at its centre and reads 4.36% (VDD, at
  u_slice4) and 4.40% (VSS, at u_slice3) there in runs AP and AT, against
  the top's budget of 2%. No drop with the slices' current spread over
  their area has been computed.
- Levels: the top's levels check needs a slice sign-off run that says
  SIGNOFF PASS on the same GDS, and run BJ's stays open on its rtl 'tool:'
  row, so levels reads OPEN at the top (voq_top:levels:voq_slice).
- The rtl check pairs merged and copied flops on a synthesised netlist but
  not after scan insertion (a 'tool:' row, voq_slice:rtl:registers): it
  left one register group unpaired on run BE (u_credit.u_tail_bank.history_bits,
  proved equal by a cone proof of its own), and the same on run BJ each
  time it was tried again with signoff 1.6d, last from b8b0204.
- The bench's twelve runs take 72 s at the slice and 89 s at the top in
  the sign-off command's bench check, above the 40 s that it advises for
  gate-level simulation and mutants. tests/run_bench.sh builds the bench as one large C++ file and
  took 36 minutes to build; the sign-off command's own build takes about
  3 minutes.
- Four mutants survive the top's draw in CI on 4f123ef. None of them can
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
