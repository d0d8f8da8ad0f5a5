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
(doc/plan.rst, RTL freeze). Every run of the top bench passes on it, and
one unit bench fails as a listed miss (below). The slice of run BE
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
its own 'tool:' row. Of the project's own checks, insertion now passes
(577.7 ps flat), while skew at FF (135.5 ps), flat func setup on one scan
step (-24.7 ps) and slice utilisation (54.88%) stay open (table below).

The slice of the current flow is run BG (runs/slice_full_8.rst, flow of
d5eac6d, one make from an empty build folder): its die is sized for the
growth that run BE showed, and its utilisation is 51.71%, within 53%. Its
sign-off run ends SIGNOFF FAIL on one pin's capacitance (23.70 fF against
23.04 fF, which the flow's ECO stage did not count; mended in dcf0ea4, not
yet run) and on the record of the die area, since renewed; slack passes
(setup +8.1 ps, hold +6.1 ps). Its own clock sinks spread over 90 ps,
since 610 gated registers on far leaves come 60 ps after the rest, which
leaves the top almost none of the 100 ps skew limit. The top's clock tree
now feeds the hub by a leg of its own and the hold round holds the top's
registers to the skew window at both corners (runs/top_cts_1.rst). Run AN
routed a top with that clock plan on run BG's slice to 0 violations and
was stopped after the hold round's judges (runs/top_route_11.rst); the top
of run AL, built on run BE, stays the latest top with a whole sign-off run.
The figures below come from commits 036c23a (top, run AL), a68fdb5 (slice,
run BE), d5eac6d (slice, run BG) and 802b093 (top, run AN, stopped), and
the runs named.

## Layout

![voq_top after detailed routing](runs/voq_top.route.png)

The routed top (run AL): a row of eight slices with the hub in the middle,
and only vertical top wires over the slices. The routed slice of run BG is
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
| core_clk, at sign-off | met | slice setup +11.9 ps and hold +10.9 ps, met at every corner (run BE; run BG +8.1 ps and +6.1 ps); top setup +13.2 ps and hold +3.4 ps, met in func and shift at every corner (run AL; run AK +12.5 ps and +7.6 ps; run AI had func hold -30.2 ps and shift hold -30.5 ps) | runs/slice_full_7.rst, runs/top_route_10.rst |
| fab_clk | 800 MHz | met at sign-off in both modes (run AL) | runs/top_route_10.rst |
| sustained rate, slowest slice | at least 281.6 Gb/s | 281.63 Gb/s (FIGURE slice_gbps_min) | bench test=workload, CI on 440c8be |
| selection to fabric pins | at most 6 core cycles | 6 (FIGURE select_latency_cycles) | bench test=latency, CI on 440c8be |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | top draw 93.3% and 90% (CI on 440c8be); slice lines 99.79% and branches 99.25% (run BA's sign-off run); the slice's own draw 28 of 30 (93.3%) and 19 of 20 (95%) with the bench of 7352aa4, and the mutants check passes in run BE's sign-off run (24 of 30 in run BA's) | CI; runs/slice_mutants_3.rst, runs/slice_full_7.rst |
| withdrawn fakeram_256x128 | in no netlist | absent from every synthesised, scan and final netlist of both levels | make own-withdrawn on runs BE and AL |
| core_clk insertion | at most 595 ps, block pin to every sink | 577.7 ps at SS and 433.1 ps at FF, flat over 102,957 sinks, at u_slice4's payload SRAM (run AL over run BE, the hold round's clock window; run AK: 605.9 ps at a strip register behind two repair buffers) | make own-flat_timing on run AL; runs/top_route_10.rst |
| core_clk skew | at most 100 ps | 98.0 ps at SS, but 135.5 ps at FF, flat over all sinks (run AL over run BE): at FF u_hub_regs comes at 297.6 ps and the slices' SRAMs at up to 433.1 ps, since the top is balanced at SS with LVT delay buffers; a listed miss | make own-flat_timing on run AL; runs/top_route_10.rst |
| flat timing | met across the hierarchy | hold met in both modes (func +1.2 ps slow, +7.5 ps fast; shift +1.2 ps and +9.3 ps); func slow setup -24.7 ps on one path, the scan step from the hub into u_slice7's chain, timed at the func period (run AL over run BE) | make own-flat_timing on run AL |
| SLVT share | at most 25% | slice 6.13% and top 4.66% of cells in the final netlists of runs BE and AL | make own-slvt_share on run AL |
| partition utilisation | 53% | 51.71% in run BG's final slice (fill left out), on a die sized for a growth of 1.25 (scripts/utilisation.tcl; the whole check, which also judges the top, has not run on run BG); run BE's slice, under run AL's top, 54.88%, a listed miss | scripts/utilisation.tcl on run BG; make own-utilisation on run AL |
| plain top channels | at most 12 um | 10.80 um between slices, 10.75 um north strip, 10.58 um south strip | make own-utilisation on run AL |
| layers | slices M1-M6, top to M7, M8-M9 power | set in the flow and held by scripts/check_floorplan.tcl; no top wire over a slice but vertical M7 | make check-floorplan; flow/over_slices_voq_top.py on run X |
| static IR drop | 3% a rail (1% slice, 2% top) | slice 0.548% at sign-off (run BE); top 4.09% VDD and 3.42% VSS at sign-off at the slices' centres, where the check draws each slice's 180 mA from one column of nodes (a 'tool:' row), and at most 0.61% and 0.79% at a top cell in the same run's voltage files | runs/slice_full_7.rst, runs/top_route_8.rst |
| slice size | at most 63,000 logic cells (1.5 x 42,000) | 62,168 logic cells in run BA's synthesis, 62,471 with c4d8ec1 | runs/slice_full_4.rst |
| routing, DRC, LVS | clean | slice: routing, drc and lvs pass at sign-off (runs BE and BG; run BG fails electrical on one pin's capacitance); top: 0 router violations; routing, drc (656 of 3,276 windows drawn) and lvs pass at sign-off (runs AK and AL) | runs/slice_full_7.rst, runs/top_route_10.rst |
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
  netlist. On the final netlists of runs BE and AL: four-state, scan shift
  (the slice's 8 chains and the top's 16), SLVT share, channels and the
  withdrawn shape pass; utilisation, flat timing and insertion and skew
  (on skew at FF) fail (in the table above).

Open (each stands in signoff/pending):
- The slice of the current flow (run BG) fails electrical at sign-off on
  u_bufmgr/u_link/_26111_/Y, 23.70 fF against 23.04 fF. The flow's ECO
  stage counted no capacitance miss, since the tool's violation count read
  0 with that pin over its limit; the stage now counts misses from the
  worst slacks within 5% of the limits (dcf0ea4), not yet run.
- Run BG's slice spreads its own clock sinks over 90 ps at SS (192.3 to
  282.4 ps behind its pin) and 89 ps at FF: one leaf driver of the gates'
  tree drives leaves up to 114 um away, and the 610 gated registers behind
  them come 60 ps after the rest. Moving far leaves to the nearest driver
  of their level (e4ed68a), and giving those still far a copy of their
  driver among them (357580b), took the clock tree stage's skew from
  135.9 to 92.9 ps at SS and from 117.2 to 64.0 ps at FF in a trial on run
  BG's placement (runs/slice_full_8.rst); no slice has been routed with
  them.
- Run BH, the slice with the clock tree stage's leaf fixes and the ECO
  stage's electrical margin (flow of a2d5d58), reached the detailed route
  (0 violations) and was stopped in its first ECO round
  (runs/slice_full_8.rst); none of its clock figures has been read.
- Run AN built the top on run BG's slice with the hub's new leg and the
  goal offset (runs/top_cts_1.rst) through the ECO round, routed to 0
  violations, and was stopped after the hold round's judges
  (runs/top_route_11.rst). Its slice pins came at 314.0 to 337.0 ps at SS
  (run AL: 304.9 to 312.2 ps) on a die 50 um longer, with the trunk's west
  half 10 to 15 ps behind its east half, so that the slices alone reach
  619.4 ps of insertion and spread over 113 ps. The clock window at both
  corners and the repeaters to far slice inputs have been run on it only
  up to routing (943 clock buffers, 216 repeaters), and not routed.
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
- Skew at FF: 135.5 ps flat over all core_clk sinks in run AL (at most
  100; 98.0 ps at SS, where insertion is now 577.7 ps). The top is
  balanced at SS with chains of LVT delay buffers, whose delay falls 1.77
  times from SS to FF, while the slices' latency, largely wire, falls 1.31
  to 1.39 times; the hub's registers, which need the most padding, come
  36 ps too early at FF. The kit's BUFx4 and BUFx12f fall 1.61 to 1.93
  times in every flavour, so the top's branches need delay in wire (an
  equal-length trunk) or a balance struck at both corners at once
  (runs/top_route_10.rst).
- Flat func setup at the slow corner misses by 24.7 ps (run AL) on the
  scan step from the hub into u_slice7's chain, which flat timing times at
  the func period; it carries data only in shift. The hub's chain enters
  u_slice7 at the east end of its north edge, 187 um past its last
  repeater, and the slice's views, scalar in the input slew, read the step
  69 ps better than flat timing. Drivers at the slice pins (run AM) took
  it only to -18.2 ps.
- A sign-off run of the top beside the flat timing check outgrew the
  machine's 47 GB and was stopped by the kernel; they are run one after
  the other.
- Slice utilisation: 54.88% in run BE, against the 53% that sized its die;
  run BG's slice, on a die sized for the growth that run BE showed, reads
  51.71%, but the whole check (which also judges the top's channels) has
  not run on a top built on it.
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
- Listed miss: the free-word unit bench (tests/unit/bufmgr/free_tb.sv)
  fails on the frozen slice_bufmgr_free. When two words are freed in the
  same edge near a full buffer, the search takes one group a cycle, so the
  second word reaches the prefetch FIFO an edge late and rx_ready stays low
  for an edge with 5 to 8 words free, against the rule of
  doc/interface.rst "Port cells (rx)" (424 errors at seed 1; no word is
  lost or given twice). At the pins this needs a send and a depth-limit
  refusal freeing words in the same edge. CI runs the bench as a listed
  miss (scripts/ci.sh), which fails if the bench passes or fails in any
  other way. The mend is an RTL change (two groups a cycle) after the
  freeze, with this bench as its reason.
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
  netlists, SPEF and (for the slice) the timing views and abstract.
- `make signoff` rebuilds every level from a clean checkout to GDS, runs
  `signoff run` on each, then `make own-checks`. It takes hours.
- `make own-checks` runs the project's own checks on the final databases;
  `make own-checks-cases` runs each on its bad input.
- `make model` runs the Murphi models, outside CI.
- `tests/run_bench.sh` runs the bench locally.
