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

**Status: trial netlist. Nothing is signed off.** Both levels are synthesised
and placed at full size (8 slices, 14 SRAM macros each, 112 in all); the flow
ends at detailed placement. Placed setup timing is not yet within 5% of the
period. Clock trees, routing, GDS and the sign-off run are open.

## Layout

![voq_slice after placement](runs/voq_slice.place.png)

The placed slice (run N): four payload columns of two stacked 128x64
register files, the VOQ state banks and descriptor along the north edge, and
the header side queue on the east side. The placed top, a row of eight slices
with the hub in the middle, is runs/voq_top.place.png (run M).

## Targets and results

Figures come from the runs in runs/ (runs/runs.csv names the run and commit).
The README describes commit 82da8db and later.
SRAM timing rests on typical-only models, so every timing figure is an
estimate.

| target | specification | result | run, commit |
|---|---|---|---|
| core_clk | 1.1 GHz (0.909 ns) at SS; placed WNS no worse than -45 ps | slice -249.1 ps (run N, 82da8db); top -45.4 ps (run M, 2886713); ideal clocks, setup not repaired | runs/slice_place_4.rst, runs/slice_top_place_1.rst |
| fab_clk | 800 MHz | no failing fab_clk path in the top's placement | run M, 2886713 |
| sustained rate, slowest slice | at least 281.6 Gb/s | 281.63 Gb/s (FIGURE slice_gbps_min) | bench test=workload, 400914d |
| selection to fabric pins | at most 6 core cycles | 5 by the slice's own count (LATENCY_MAX); 5 or 6 counted from the grant | bench test=latency, 400914d |
| withdrawn fakeram_256x128 | in no netlist | absent from every netlist; the check fails on tests/cases/withdrawn_shape.v | make check-withdrawn |
| core_clk insertion, skew | at most 595 ps, 100 ps | not measured: no clock tree yet | open |
| SLVT share | at most 25% | 0% by construction (LVT and RVT only); not measured on a final netlist | open |
| partition utilisation | 53% | core sized at 53% of the synthesised area with 15% growth; 49.2% placed before the tree | run N, 82da8db |
| plain top channels | at most 12 um | 10.8 um | top placement |
| layers | slices M1-M6, top to M7, M8-M9 power | set in the flow and held by scripts/check_floorplan.tcl | make check-floorplan |
| static IR drop | 3% a rail (1% slice, 2% top) | not measured | open |
| slice size | planned 21,000 cells | 79,482 synthesised, 73,034 without buffers and ties (bar 63,000) | signoff size, 70055e2 |

VOQS was set from the first synthesis: 70,263 cells at 256 VOQs and 59,207
at 128, so the block is built with 128 VOQs a slice, the nearer to the
planned 21,000. Timing registers added since have grown the slice to the
figure above, which is over the size bar and stands in signoff/pending.

## What is closed and what is open

Closed at this commit:
- Specification (doc/interface.rst), plan (doc/plan.rst), review table
  (doc/design_review.rst), integration notes and the model-checking record.
- RTL of every unit at full size; reference model with its tests; the
  self-checking top-level bench (nine runs, all passing); both Murphi models
  (`make model`).
- `signoff run --only lock,design,bench` passes at both levels, and mutants
  at the top pass their bars; both run in CI.
- The flow through placement at both levels; `signoff run --early` at both
  levels; the floorplan and withdrawn-shape checks.

Open (each stands in signoff/pending):
- Placed setup timing: slice and top short of the -45 ps goal.
- Slice size over the 1.5 x 42,000 bar.
- Clock trees, routing, GDS, timing views, every layout and deck check,
  gate-level simulation, equivalence, crossings on a final netlist, coverage.
- The project's own scripts for insertion delay and skew, SLVT share, scan
  shift simulation, four-state simulation and flat timing are not written.
- Seven mutants survived the top's mutant run at 82da8db, which still met
  its bars (make ci in a clean export, 1,116 s for that step): a next-cell
  table bit, a reset constant of slice_sched's phase, a reset constant of
  the east configuration strip, the refusal queue with eight or more waiting
  refusals, a stuck term of dec_next2, AHB write data captured while the
  previous acknowledge is high, and tag row 52 of slice 7's header side
  queue. Each needs a stronger bench check. A first attempt made the bench
  too large for Verilator to build in time and was not kept.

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
- `make model` runs the Murphi models, outside CI.
- `tests/run_bench.sh` runs the bench locally.
