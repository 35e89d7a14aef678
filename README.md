# Segrel-LIR

Segrel-LIR is the logical-interface resolver of one 400G ingress pipeline of
a carrier Ethernet switch. Each core cycle it takes one descriptor from the
header parser, looks its key up in six CRC-hashed exact-match banks and a
16-entry ternary overflow table, picks the winner by programmable rank, reads
the winner's ECC-protected attribute record and hands the result to the
forwarding block exactly 11 cycles later. Configuration and table writes
arrive over the chip's register ring and use idle descriptor slots. It is one
flat ASAP7 block, `segrel_lir`, with ten SRAM macros, closed at 1.0 GHz at SS.

![Routed layout](doc/figures/routed.png)

## Targets and results

STATUS_TABLE

## Status

STATUS_TEXT

## Building

The tools needed are the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, Yosys, Verilator and KLayout, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. The build folder `build/` may be a link to a
cache. Every stage is redone when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: lock, design, bench and mutants by `signoff`, unit benches, the flow through detailed placement, equivalence of the stitched netlist with the RTL, `signoff --early` on the placed DEF, floorplan and scan checks with their bad inputs. This is the test command that CI runs. |
| `make layout` | Synthesis to the routed and filled GDS (`build/flow/final.*`) |
| `make views` | Hand-off views: GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC |
| `make signoff` | The layout, the whole `signoff run signoff/segrel_lir.toml` and the project's own checks, with a summary |
| `tests/unit/run.sh` | Unit benches of the leaf modules and the ring node |

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | Pipeline, units, memories, clocks and resets, floorplan, margins |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, ring, table commands, resets: everything needed to verify |
| [doc/verification.rst](doc/verification.rst) | Testbench, reference model and runs |
| [doc/design_review.rst](doc/design_review.rst) | Review findings and the tests that cover them |
| [doc/correlation.rst](doc/correlation.rst) | Pre-route RC and setup margin against the routed block |
| [doc/integration.rst](doc/integration.rst) | Pins, budgets, resets, ring, power and test for the chip |
| [runs/](runs/) | Table of runs and a record of each run that decided something |
| [signoff/pending](signoff/pending) | Every sign-off miss still open, with its figure and cause |
