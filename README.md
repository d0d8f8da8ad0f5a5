# Schladming-VOQ

Schladming-VOQ is the trim-enabled virtual output queue ingress of a
fabric-access line card chip, implemented on ASAP7 at 1.1 GHz (SS, 0.63 V,
100 C). Eight identical hardened port slices (voq_slice) sit in a row under
one top (voq_top). Each slice takes one port's 256-bit cell stream at one word
per core cycle (281.6 Gb/s), keeps each cell in one of 128 VOQs, and sends it
on its own credit-based fabric link once the fabric grants credit. A head cell
that waits too long without credit is trimmed to a one-word header.

Status: trial netlist in progress. Nothing is signed off.

## Layout

No layout picture yet.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core_clk | 1.1 GHz at SS | not measured | |
| fab_clk | 800 MHz | not measured | |
| sustained rate per slice | 281.6 Gb/s | not measured | |
| selection-to-fabric latency | at most 6 core cycles | not measured | |

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and the ASAP7 kit under $FLOW_HOME/platforms/asap7.

## Test command

`make ci` runs what CI runs (`.ci/run` installs pytest first).
