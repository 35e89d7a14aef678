# Segrel-LIR

Segrel-LIR is the logical-interface resolver of one 400G ingress pipeline of
a carrier Ethernet switch. Each core cycle it takes one descriptor from the
header parser, looks its key up in six CRC-hashed exact-match banks and a
16-entry ternary overflow table, picks the winner by programmable rank, reads
the winner's ECC-protected attribute record and hands the result to the
forwarding block exactly 11 cycles later. Configuration and table writes
arrive over the chip's register ring and use idle descriptor slots. It is one
flat ASAP7 block, `segrel_lir`, with ten SRAM macros, closed at 1.0 GHz at SS.

<img src="doc/figures/routed.png" alt="Routed layout of segrel_lir, runs 004 and 005" width="720">

## Targets and results

The targets are the specification's. Measured figures come from the
`make signoff` run on commit a216b15 (run 005 in [runs/](runs/index.rst)),
whose layout is the same as that of run 004 on commit 0830cca. Figures on paths through the SRAM macros rest on
their typical-only timing view and are estimates.

| Target | Specification | Measured | Judged by |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps | 1.0 GHz | setup +32.8 ps (func), +182 ps (shift) | `signoff` slack |
| Hold at FF, 8 ps | met | +8.5 ps | `signoff` slack |
| Lookup rate | 1,000 M/s | 1,000 M/s (workload run) | `signoff` goals |
| Descriptor-to-result latency | at most 12 cycles | 11 cycles in every run | `signoff` goals |
| Port budgets (400 / 450 ps, ring 4 ns) | met | met, port skew 7.8 ps | `signoff` sdc, clocks |
| Outline | 4:1, long edges N and S | core 343.22 x 85.59 um, die 360.50 x 89.91 um | `scripts/check_floorplan.py` |
| Starting utilization | 52% | 52.0% (final 54.0%) | `scripts/utilization.py` |
| Signal layers | M1 to M7 | M2 to M7, none above | `signoff` routing |
| SLVT share | at most 25% | 10.7% | `scripts/slvt_share.py` |
| Static IR drop | at most 2% per rail | 0.91% (6.4 mV) | `signoff` ir |
| Clock skew, macros included | 30 ps at SS | 29.3 ps at SS, 17.6 ps at FF | `scripts/clock_tree_report.tcl` |
| Pre-route R and C against OpenRCX, M2 to M7 | within 10% | R within 0.1%, C within 8.1% | `scripts/rc_correlation.py` |
| Post-CTS slack with margin against sign-off | within 25 ps | +15.1 ps (47.9 against 32.8) | `scripts/slack_correlation.py` |
| Scan | full scan, 8 + 1 chains | 8 core chains of 632 to 633, ring chain of 144 | `scripts/scan_shift.sh`, floorplan check |
| Size | about 50,000 placed instances | 27,390 cells, 5,075 taps, 60,101 fill and decap | specification, section 8 |
| DRC, LVS, equivalence, crossings | clean | clean (DRC: 0 beyond the rules that stock blocks break) | `signoff` |
| Antennas | clean | not judged: the kit has no antenna rules | `signoff` antenna (N/A) |
| Power, workload at 1.0 GHz, TT | reported | 56.4 mW, of which 50.7 mW the macros | `signoff` power |

## Status

`make signoff` on commit a216b15 gave **SIGNOFF PASS** from the `signoff`
command (29 checks passed, the record among them, none open) and every
project check passed. The
block is signed off, and no miss is open, so there is no `signoff/pending`.
The RTL is frozen at commit adb6ce5 (specification, section 9).

Closed: the specification and review table, the RTL with its reference model
and testbench, constraints by mode, the flow from synthesis to GDS with scan,
clock trees, routing, an ECO stage and the hand-off views, the sign-off in
both modes, and both correlation figures.

Open or left alone:

- The macros have no GDS in the kit, so they stand as black boxes in the GDS
  and at DRC and LVS.
- The clock skew with the macros included is 29.3 ps against the project's
  30 ps limit, with little to spare. The tree builder is bounded at 20 ps and
  repair and routing add the rest.
- The size falls short of the about 50,000 placed instances that the
  requirements plan, with PROFILES at its top value of 6. The specification
  gives the measured size (section 8). No logic was added to reach a size.
- Three mutants that survived other draws of the mutant check (seeds 7 and
  11: the ring node's held status, an overflow entry's inverted gate clock,
  the reset bypass's stuck select) are now caught by directed cases. The
  default draw catches 30 of 30, and 20 of 20 in control logic.
- Not checked by any test: counter saturation at 2^32 - 1, and the exact
  cycle at which a DEFAULT_SUBIF write takes effect (only bounded).
- In one bench case, Verilator 5.046 silently lost an assignment of a whole
  queue, so that case rebuilds its queue element by element. The cause was
  not found, and the bench's other whole-queue assignments were not
  examined.
- The SDC sets no slew limit on clock paths, so no clock-path slew script is
  needed. The sign-off's own clock check reads 31.4 ps of clock-pin slew.

## Building

The tools needed are the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, Yosys, Verilator and KLayout, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. The build folder `build/` may be a link to a
cache. Every stage is redone when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: lock, design, bench, coverage and mutants by `signoff`, unit benches, the flow through detailed placement, equivalence of the placed netlist with the RTL, `signoff --early` on the placed DEF, floorplan and scan checks with their bad inputs. This is the test command that CI runs, in about 5 minutes. |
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
