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

**Status: nothing is signed off.** The RTL is frozen at commit 83ba619
(doc/plan.rst, RTL freeze), and every run of the top bench passes on it.
The link credit count of slice_tx and the free-word count of
slice_bufmgr_free have changed since, and no layout has been made of them
yet. The slice of run BE
(runs/slice_full_7.rst, synthesis of c4d8ec1) ends its sign-off run
SIGNOFF OPEN with 26 checks passed, setup met by 11.9 ps and hold by
10.9 ps; only the rtl check stays open, on a 'tool:' row. The top of run AL
(runs/top_route_10.rst, flow of 036c23a) is run AI's detailed route
(runs/top_route_8.rst, built by make from synthesis on run BE's views)
taken through the ECO round and the hold round, which times each mode and
corner as sign-off does, keeps the top's registers in a clock window set
by the slices' own sinks, and routes its new cells on the routed database
to 0 violations. Its whole sign-off run ends SIGNOFF OPEN with 27 checks
passed: slack in both modes at every corner (setup +13.2 ps, hold
+3.4 ps), electrical, clocks, drc, lvs, routing, rtl and equiv pass. Only
two checks stay open: ir, where the check draws each slice's current from
its centre (a 'tool:' row), and levels, since the slice's run is OPEN on
its own 'tool:' row. Of the project's own checks on run AL, insertion
passed (577.7 ps flat), while skew at FF (135.5 ps) and flat func setup on
one scan step (-24.7 ps) missed; utilisation, which run AL's slice missed
(54.88%), passes on run AO over run BH (51.71%).

The slice of the current flow is run BH (runs/slice_full_9.rst, flow of
a2d5d58): utilisation 51.71%, within 53%, and a sign-off run that ends
SIGNOFF FAIL with 25 checks passed. Slack passes (setup +11.0 ps, hold
+8.5 ps) and so does electrical on every pin (its one failing item is run
BG's stale pending row, now removed). clocks fails: 57 of 729 port
registers lie up to 49.7 ps from their mean at SS, against 45.45 ps. The
clock tree stage's copy of a leaf driver for two far leaves hung on its
parent's net and made a whole branch of 419 registers 44 ps late. Fed
beside the parent instead (27647ac), that branch comes 11.7 ps after the
rest on the global routes and 16.3 ps after it on the extracted detailed
routes of run BI, the next slice (flow of e1825f7), which was stopped
after its first ECO round.

Run AO built the top on run BH's slice with the top's clock plan through
the hold round, routed, to GDS (runs/top_route_12.rst, flow of ef35677):
the hub's tap no longer comes 40 ps early, but the ECO round's skew trim
made the slice pins late, and the hold round's leaf moves put 164 late
registers on other leaves, which made them later and broke hold (-68.0 ps
at SS, -77.4 ps at FF). Flat timing reads 624.6 ps of insertion and
111.6 ps of skew at SS. The fixes (24e3de5) are not yet run. The top of
run AL, built on run BE, stays the latest top with a whole sign-off run.
The figures below come from commits 036c23a (top, run AL), a68fdb5 (slice,
run BE), a2d5d58 (slice, run BH), ef35677 (top, run AO) and the runs
named.

## Layout

![voq_top after detailed routing](runs/voq_top.route.png)

The routed top (run AO, on run BH's slice, from its GDS by make top-picture): a row of eight slices with the hub in the middle,
and only vertical top wires over the slices. The routed slice of run BH is
runs/voq_slice.route.png: four payload columns of two stacked 128x64
register files, the VOQ state banks and descriptor along the north edge, and
the header side queue on the east side. The placement pictures are
runs/voq_slice.place.png (run Q) and runs/voq_top.place.png (run R).

## Targets and results

Figures come from the runs in runs/ (runs/runs.csv names the run and
commit). The slice's figures are of run BE (synthesis of c4d8ec1, ECO stage
of a68fdb5) unless a row names another run; the top's are of run AL (flow
of 036c23a) unless a row names another run.
SRAM timing rests on typical-only models, so every timing figure is an
estimate.

| target | specification | result | run, commit |
|---|---|---|---|
| core_clk, placed | 1.1 GHz (0.909 ns) at SS; placed WNS no worse than -45 ps | slice +0.004 ps on the frozen RTL, top -47.8 ps on run U's views (+16.9 ps on the placed slice's) | runs W (d8f9e4c), X and R |
| core_clk, after the tree | met at sign-off | slice -2.5 ps setup and +5.8 ps hold in the stage report (run BA); top on run BA's views in runs/top_route_4.rst | runs/slice_full_4.rst, runs/top_route_4.rst |
| core_clk, on global routes | met at sign-off | slice -0.3 ps setup and +7.7 ps hold after repair, no overflow (run BA); -27.5 ps with the synthesis of c4d8ec1 (run BB) | runs/slice_full_4.rst |
| core_clk, at sign-off | met | slice setup +11.9 ps and hold +10.9 ps, met at every corner (run BE; run BH +11.0 ps and +8.5 ps); top setup +13.2 ps and hold +3.4 ps, met in func and shift at every corner (run AL); run AO on run BH's slice misses func setup by 33.0 ps on the scan step into u_slice7 and hold by up to 77.4 ps after its hold round's leaf moves (signoff --only) | runs/slice_full_7.rst, runs/slice_full_9.rst, runs/top_route_10.rst, runs/top_route_12.rst |
| fab_clk | 800 MHz | met at sign-off in both modes (run AL) | runs/top_route_10.rst |
| sustained rate, slowest slice | at least 281.6 Gb/s | 281.63 Gb/s (FIGURE slice_gbps_min) | bench test=workload, CI on 440c8be |
| selection to fabric pins | at most 6 core cycles | 6 (FIGURE select_latency_cycles) | bench test=latency, CI on 440c8be |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | top draw 93.3% and 90% (CI on 440c8be); slice lines 99.79% and branches 99.25% (run BA's sign-off run); the slice's own draw 28 of 30 (93.3%) and 19 of 20 (95%) with the bench of 7352aa4, and the mutants check passes in run BE's sign-off run (24 of 30 in run BA's) | CI; runs/slice_mutants_3.rst, runs/slice_full_7.rst |
| withdrawn fakeram_256x128 | in no netlist | absent from every synthesised, scan and final netlist of both levels | make own-withdrawn on runs BE and AL |
| core_clk insertion | at most 595 ps, block pin to every sink | 624.6 ps at SS, flat over 102,957 sinks, at a u_strip_config register that the hold round moved (run AO over run BH, a listed miss); run AL over run BE read 577.7 ps | make own-flat_timing on runs AO and AL; runs/top_route_12.rst |
| core_clk skew | at most 100 ps | 111.6 ps at SS and 99.4 ps at FF, flat over all sinks (run AO over run BH, a listed miss); run AL over run BE read 98.0 ps at SS and 135.5 ps at FF | make own-flat_timing on runs AO and AL; runs/top_route_12.rst |
| flat timing | met across the hierarchy | run AO over run BH: func slow setup -73.3 ps on the scan step into u_slice7, hold -67.6 ps (slow) and -76.4 ps (fast) in both modes, a listed miss; run AL over run BE: hold met, func slow setup -24.7 ps on the same kind of scan step | make own-flat_timing on runs AO and AL |
| SLVT share | at most 25% | slice 6.15% and top 2.60% of cells in the final netlists of runs BH and AO | make own-slvt_share on run AO |
| partition utilisation | 53% | 51.71% in run BH's final slice (fill left out), on a die sized for a growth of 1.25 | make own-utilisation on run AO over run BH |
| plain top channels | at most 12 um | 10.80 um between slices, 10.75 um north strip, 10.58 um south strip | make own-utilisation on run AO |
| layers | slices M1-M6, top to M7, M8-M9 power | set in the flow and held by scripts/check_floorplan.tcl; no top wire over a slice but vertical M7 | make check-floorplan; flow/over_slices_voq_top.py on run X |
| static IR drop | 3% a rail (1% slice, 2% top) | slice 0.548% at sign-off (run BE); top 4.09% VDD and 3.42% VSS at sign-off at the slices' centres, where the check draws each slice's 180 mA from one column of nodes (a 'tool:' row), and at most 0.61% and 0.79% at a top cell in the same run's voltage files | runs/slice_full_7.rst, runs/top_route_8.rst |
| slice size | at most 63,000 logic cells (1.5 x 42,000) | 62,168 logic cells in run BA's synthesis, 62,471 with c4d8ec1 | runs/slice_full_4.rst |
| routing, DRC, LVS | clean | slice: routing, drc and lvs pass at sign-off (runs BE, BG and BH); top: 0 router violations; routing, drc (656 of 3,276 windows drawn) and lvs pass at sign-off (runs AK and AL); run AO's lvs passes (signoff --only, drc not run) | runs/slice_full_9.rst, runs/top_route_10.rst, runs/top_route_12.rst |
| scan | 8 chains a slice, every chain shifts | slice: 8 chains, no wrong bit; top: 16 chains through the hub and every slice, no wrong bit (run AL over run BE) | make own-scan_shift on run AL |

Routed cell area, fill left out, at sign-off: slice 11,684.8 um2 of
standard cells and 5,161.5 um2 of SRAM macros on a die of 177.12 x
179.28 um (run BE, 54.88% of the core with taps); top 5,680.4 um2 of
standard cells (sign-off's figure) and 40,684 cells in run AL, on a die of
1,550.45 x 202.61 um that holds the eight slices.

VOQS was set from the first synthesis: 70,263 cells at 256 VOQs and 59,207
at 128, so the block is built with 128 VOQs a slice, the nearer to the
planned 21,000. Sign-off counts logic cells without buffers and ties, and
the slice of run U had 59,786 of them, under the bar of 63,000; run Y
passes the same check.

## What is closed and what is open

Closed at this commit:
- Specification (doc/interface.rst), plan (doc/plan.rst), review table
  (doc/design_review.rst), integration notes and the model-checking record.
- RTL of every unit at full size, frozen at 83ba619; reference model with
  its tests; the self-checking top-level bench; both Murphi models
  (`make model`).
- Every bench run passes at both levels, with rx_ready judged by the exact
  reserve rule of doc/interface.rst "Port cells (rx)". `signoff run --only
  lock,design,bench` at both levels, with mutants and coverage at the top,
  runs in CI (bench 14 of 14 items, lines 99.66% and branches 98.41%, mutants 28 of
  30 and 18 of 20 in control logic, on a clean export of 440c8be).
- The bench has twelve runs, the most that the sign-off command takes.
  test=resets runs the core_reset and fab_reset phases, and test=port_rules
  the header_order, starved_voq, link_credit, sweep_request and
  ready_reserve phases, each phase after a reset of both clock domains and
  with a verdict line of its own. On the RTL before the scheduler, credit,
  link credit and free-word mends (d4ff628), every phase of test=port_rules
  fails and the other eleven runs pass. The twelve runs took 75 s together
  in the top's bench check, above the 40 s that the command advises for
  gate-level simulation and mutants.
- The slice's own mutant draw (`signoff run signoff/voq_slice.toml --only
  mutants --out build/mut_slice3 -j 4`) catches 28 of 30 (85% needs 26) and
  19 of 20 in control logic with the bench of 7352aa4
  (runs/slice_mutants_3.rst). Run BA's sign-off run, on an older bench,
  caught 24 of 30. The bench's run idle_voqs catches the former survivors
  30 (an empty VOQ with credit made eligible by an acceptance into its
  neighbour) and 33 (an idle VOQ offered by the request round-robin), the
  second against the request timing that the interface specification
  ("Requests (req)") now gives for an idle slice. Survivors 9 and 21 are proved equivalent by
  tests/proof/prove_mutants.py. A stream over every VOQ, tried earlier for
  survivor 30, showed one idle cycle in 232 words on every slice with the
  unmutated RTL, and its cause has not been read.
- Placed timing within the -45 ps goal at both levels (slice run W on the
  frozen RTL, top run R); the top placed on run U's views read -47.8 ps
  (run X).
- The flow through placement at both levels, `signoff run --early` at both
  levels, and the floorplan and withdrawn-shape checks in CI.
- Scripts for every stage after placement (clock tree, global and detailed
  route, finish, GDS, timing views one corner a session) and `make signoff`.
- The slice of the frozen RTL with cloned clock gates (run BA): each clock
  gate is split by location into copies next to its registers, so that the
  registers arrive within 191.0 to 305.0 ps (run Y: 200.1 to 357.6 ps), and
  the ECO stage keeps the global routes of untouched nets, which holds hold
  time through the reroute. Its whole sign-off run passes lock, size,
  structure, placement, design, equiv, crossings, lvs, grid, parasitics,
  corners, coverage, bench, power, gatesim, ir, routing, drc, macros,
  exceptions, constrained and sdc (runs/slice_full_4.rst).
- The slice at sign-off (run BE): SIGNOFF OPEN with 26 checks passed and
  only the rtl 'tool:' row open; slack, clocks and electrical pass, with setup met by 11.9 ps and hold by
  10.9 ps, and the ECO stage's threshold-voltage swaps keep every wire
  (runs/slice_full_7.rst).
- Synthesis keeps one flop for every RTL register (c4d8ec1). Its slice
  passes the flow to global routing (run BB) and the CI flow steps.
- The top built by make from synthesis to GDS on run BE's views (run AI,
  runs/top_route_8.rst), and run AJ (runs/top_route_9.rst), which takes
  run AI's detailed route through the ECO round and the hold round: 0
  router violations, and in run AJ's sign-off run slack (setup and hold in
  both modes at every corner), rtl, routing, drc, lvs, equiv, structure,
  crossings, gatesim, power, parasitics, sdc, constrained, exceptions and
  clock slew at the typical corner pass, 25 checks in all. The constant
  and unread ports that the interface specification names are listed
  under [[allow]], and equiv holds the slices' rewired scan_in pins at 0
  with scan_en. Run AK, the round with a driver of its own at each slice
  pin and port registers left on their clock nets, passes electrical and
  clocks as well: its whole sign-off run ends SIGNOFF OPEN with 27 checks
  passed, open only on ir and levels (runs/top_route_9.rst). Run AL adds
  the clock window to the round and signs off the same way, with
  core_clk's flat insertion brought within 595 ps (runs/top_route_10.rst).
- The top's hold round (flow/hold_voq_top.tcl) times each mode at each
  corner in a session of its own with the parasitics read before the
  constraints, as sign-off does, and its readings of run AI's database lie
  within 0.5 ps of sign-off's. Every earlier session of the flow read the
  constraints first, so the port budgets took another reference register,
  and the flow read hold 34 ps better than sign-off at the slices' rx
  pins (runs/top_route_9.rst).
- The project's own checks under `make own-checks`, each seen to fail on
  its bad input in tests/cases/ (`make own-checks-cases`): scan shift
  simulation, four-state simulation, SLVT share, utilisation and channels,
  flat timing, insertion and skew, and the withdrawn shape in every
  netlist. Four-state passes on the RTL. On the final netlists of runs BE
  and AL: scan shift (the slice's 8 chains and the top's 16), SLVT share,
  channels and the withdrawn shape pass; utilisation, flat timing and
  insertion and skew (on skew at FF) fail. On runs BH and AO: utilisation
  and channels (51.71%, 10.80 um), SLVT share and the withdrawn shape pass;
  flat timing and insertion and skew fail (in the table above); four-state
  and scan shift were not run on them.

Open (each stands in signoff/pending):
- The slice of the current flow (run BH) fails clocks at sign-off on
  port skew: 49.7 ps from the mean at SS (at most 45.45 ps), on the u_tx
  and u_classify port registers of one branch that the clock tree stage
  made 44 ps late with a far-leaf copy on its parent's net. The fix
  (27647ac) took that branch to 16.3 ps after the rest on run BI's
  extracted detailed routes (45.7 ps in run BH); run BI (flow of e1825f7)
  was stopped after its first ECO round, before its sign-off run.
- Run BH's slice spreads its own sinks over 84 ps at SS (185.0 to
  269.1 ps behind its pin; 90% within 198.0 to 230.8 ps) and 75 ps at FF,
  which leaves the top little of the 100 ps skew limit.
- Run AO, the top on run BH's slice (runs/top_route_12.rst), misses at
  the flow's final judges and in its signoff --only run: func setup
  -33.0 ps on the scan step into u_slice7/scan_in[3], hold -68.0 ps at SS
  and -77.4 ps at FF after the hold round moved 164 late registers onto
  other leaves without a limit, and crossings, where two chains put a
  synchroniser's first stage before u_slice7's scan_in. Flat, insertion is
  624.6 ps and skew 111.6 ps at SS. The fixes are in the flow and not yet
  run: each half of the trunk gets its own root, the ECO round's skew trim
  stays under the insertion limit, a leaf takes at most two moved
  registers (24e3de5), and the scan stage keeps first stages away from the
  slices' scan_in (e1825f7). drc, ir, rtl, function and the other checks
  were not run on run AO.
- The slice of run BE was not built in one go from an empty build folder:
  its stages to the detailed route are run BD's, its first ECO round is of
  0fda332 and its second of a68fdb5 (runs/slice_full_7.rst).
- The rtl check pairs merged and copied flops on a synthesised netlist but
  not after scan insertion (a 'tool:' row). Tried again on run BE, it
  leaves one register group unpaired (u_credit.u_tail_bank.history_bits,
  proved equal by a cone proof of its own).
- The stages before the top's ECO round read their constraints before
  any parasitics, so their hold repair at the ports works to another
  reference register than sign-off's, and the hold round takes up about
  1,000 endpoints.
- The top's static drop (a 'tool:' row): the check draws each slice's
  180 mA from one column of nodes at its centre and reads 4.09% there; the
  same run's files give at most 0.61% at a top cell. No drop with the
  slices' current spread over their area has been computed.
- Skew and insertion: run AO over run BH reads 111.6 ps of skew and
  624.6 ps of insertion at SS and 99.4 ps of skew at FF, flat (at most
  100 and 595 ps). Run AL over run BE read 98.0 ps at SS but 135.5 ps at
  FF, with the hub balanced through LVT delay buffers, which lose 1.77
  times their delay from SS to FF against 1.31 to 1.39 for the slices;
  with the hub on its own leg from the root (runs/top_cts_1.rst), the
  top's registers came within 1.2 ps of the slices' mean at FF in run AO. What remains is the slices'
  own spread (84 ps at SS in run BH), the trunk's pins, made late by the
  ECO round's trim, and the hold round's moved registers.
- Flat func setup at the slow corner misses on the scan steps into
  u_slice7's chains, which flat timing times at the func period though
  they carry data only in shift: -24.7 ps in run AL, -73.3 ps in run AO,
  whose hold round put repeaters and hold buffers on them. The hub's
  chains enter u_slice7 at the east end of its north edge, about 200 um
  from their last flops, and the slice's views, scalar in the input slew,
  read the step better than flat timing does.
- A sign-off run of the top beside the flat timing check outgrew the
  machine's 47 GB and was stopped by the kernel; they are run one after
  the other.
- Levels: the slice's sign-off run stays SIGNOFF OPEN on its rtl 'tool:'
  row, so the top's levels check stays open.
- Four mutants survive, none of them visible at the pins: the reset value
  of slice_sched's phase (settles within 9 cycles, inside the 128-cycle
  clearing), strip_config's east_block_at reset (only flushes empty request
  lanes during clearing), slice_credit's forwarded write_positive (needs
  one VOQ selected in two consecutive cycles, which cannot happen) and
  hub_ahb's capture_wdata (HWDATA is stable while hreadyout is low). Three
  branches cannot be reached (the hub_ahb and hub_regs case defaults and
  the descriptor read forwarding of slice_bufmgr_desc). The request split
  at floor(65,535 / Q) quanta is tested from the pins at the largest
  quantum (test=backpressure, 4 of 5 held quanta in one request), and the
  held count saturating at 255 quanta by test=saturation (1f6cc46).
- `make signoff` has not been run from a clean checkout in one go; its
  steps have been run one by one as recorded in runs/.
- tests/run_bench.sh builds the bench as one large C++ file; with mix32 and
  word_data kept out of line (599e73a) its main process is 13 MB of C++
  instead of 205 MB, but the script's own build time has not been measured
  again. signoff's own bench check, which CI uses, took 128 s with its
  build on 7352aa4 (runs/slice_mutants_3.rst).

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
