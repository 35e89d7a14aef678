# Segrel-LIR

## Release 1.2

Release 1.2 of `segrel_lir` holds two speed grades of the block: the main
grade with core_clk at 1.0 GHz (1000 ps) and a faster grade at 1.11 GHz
(900 ps), both at SS. Both grades come from the same RTL, constraints and
flow and are signed off against their own locked limits. The power grid's
M6 pairs are narrower, so that signals cross the attribute macro stacks
without detours, and the shift paths between the clocks are bounded to one
core period at both grades. The RTL is unchanged. The release note is
[doc/release.rst](doc/release.rst).

The release comprises the signed-off block in both grades, its flow and
technology set-up as the template for the other pipeline blocks
([doc/flow.rst](doc/flow.rst)), the hand-off views of each grade under
[views/](views/) and [views/900ps/](views/900ps/) with the integration
notes ([doc/integration.rst](doc/integration.rst)), and the correlation
record ([doc/correlation.rst](doc/correlation.rst)).

**Both grades of release 1.2 are signed off.** The release run (run 015 in
[runs/](runs/index.rst)) started from a clean clone of commit 68d40b4 with
no build folder. `make signoff SIGNOFF_FLAGS=--record` built and signed off
both grades, ran every project check on each layout and renewed
`runs/signoff.csv`, and gave **MAKE SIGNOFF PASS: 2 grades** in 30 minutes.
`signoff run signoff/segrel_lir.toml --release` and `signoff run
signoff/segrel_lir_900ps.toml --release` then gave **SIGNOFF PASS** (30
checks each, the record among them). Nothing is open, so there is no
`signoff/pending`.

## Targets and results

The targets are the specification's, and the 900 ps grade has the same
targets at its own period. The measured figures of both columns come from
the release run on commit 68d40b4 (run 015). Figures on paths through the
SRAM macros, and the power and IR figures, rest on the macros'
typical-only views and are estimates.

| Target | Specification | 1000 ps grade (run 015) | 900 ps grade (run 015) | Judged by |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps | 1.0 GHz, 1.11 GHz | setup +36.9 ps (func), +96.8 ps (shift) | setup +32.2 ps (func), +171.5 ps (shift) | `signoff` slack |
| Hold at FF, 8 ps | met | +11.0 ps | +10.0 ps | `signoff` slack |
| Lookup rate | 1,000 M/s, 1,111 M/s | 1,000 M/s (workload run) | 1,111 M/s (workload run) | `signoff` goals |
| Descriptor-to-result latency | at most 12 cycles | 11 cycles | 11 cycles | `signoff` goals |
| Outline | 4:1, long edges N and S, die at most 32,413 um2 | core 343.22 x 85.59 um, die 360.50 x 89.91 um (32,413 um2) | the same | `signoff` goals, `scripts/check_floorplan.py` |
| Pin sides | as the specification | met | met, other places along the same edges | `scripts/check_floorplan.py` |
| Port budgets (400 / 450 ps, ring 4 ns) | met | met, port skew 5.1 ps | met, port skew 6.9 ps | `signoff` sdc, clocks |
| Starting utilization | 52% | 52.0% (final 54.1%) | 52.1% (final 54.2%) | `scripts/utilization.py`, floorplan stop |
| Signal layers | M1 to M7 | M2 to M7, none above | M2 to M7, none above | `signoff` routing |
| SLVT share | at most 25% | 4.1% | 6.0% | `scripts/slvt_share.py` |
| Static IR drop | at most 2% per rail | 0.89% (6.2 mV, VDD), 0.83% VSS | 0.95% (6.6 mV, VDD), 0.89% VSS | `signoff` ir |
| Clock skew, macros included | 30 ps at SS | 23.8 ps at SS, 19.3 ps at FF | 27.4 ps at SS, 21.2 ps at FF | `scripts/clock_tree_report.tcl` |
| Pre-route R and C against OpenRCX, M2 to M7 | within 10% | R within 0.1%, C within 7.9% | R within 0.1%, C within 5.7% | `scripts/rc_correlation.py` |
| Post-CTS slack with margin against sign-off | within 25 ps | -17.3 ps (19.6 against 36.9) | +0.9 ps (33.1 against 32.2) | `scripts/slack_correlation.py` |
| Scan | full scan, 8 + 1 chains | 8 core chains of 632 to 633, ring chain of 144 | the same | `scripts/scan_shift.sh`, floorplan check |
| Size | about 50,000 placed instances | 27,526 cells, 5,075 taps, 59,054 fill and decap | 26,904 cells, 5,075 taps, 59,665 fill and decap | specification, section 8 |
| DRC, LVS, equivalence, crossings | clean | clean (DRC: 0 beyond the rules that stock blocks break) | clean | `signoff` |
| Antennas | clean | not judged: the kit has no antenna rules | not judged | `signoff` antenna (N/A) |
| Power, workload, TT | reported | 56.9 mW at 1.0 GHz, of which 50.7 mW the macros | 60.4 mW at 1.11 GHz, of which 53.8 mW the macros | `signoff` power |
| Hand-off views | LEF, Liberty SS/TT/FF with the footprint as area, SDC by mode | under views/, equal to the built ones | under views/900ps/, equal to the built ones | `signoff` rebuilt, `make views-readback` |

The 1000 ps grade lost setup margin against release 1.1 (+63.1 ps), and
gained hold margin (+5.8 ps). The loss came with the shift bound at both
grades, which moved its placement (runs/014). The macros' power in the
workload figure is their typical-only Liberty at the workload's activity
plus the specification's 2.5 mW for each bank macro and 1.5 mW for each
attribute macro (21.0 mW), which `signoff` adds to each macro instance. The
static IR drop analysis runs at the same total. The finish stage's own drop
estimate reads 1.3 to 1.8 times the sign-off's worst drop (runs/010).

## The block

Segrel-LIR is the logical-interface resolver of one 400G ingress pipeline of
a carrier Ethernet switch. Each core cycle it takes one descriptor from the
header parser, looks its key up in six CRC-hashed exact-match banks and a
16-entry ternary overflow table, picks the winner by programmable rank, reads
the winner's ECC-protected attribute record and hands the result to the
forwarding block exactly 11 cycles later. Configuration and table writes
arrive over the chip's register ring and use idle descriptor slots. It is one
flat ASAP7 block, `segrel_lir`, with ten SRAM macros, closed at 1.0 GHz and
in a faster grade at 1.11 GHz, both at SS.

<img src="doc/figures/routed.png" alt="Routed layout of segrel_lir, 1000 ps grade, run 015" width="720">

The 900 ps grade's layout, from the same run:

<img src="doc/figures/routed_900ps.png" alt="Routed layout of segrel_lir, 900 ps grade, run 015" width="720">

## Status

Closed: the specification and review table (DR-1 to DR-26), the RTL with its
reference model and testbench, constraints by mode, the flow from synthesis
to GDS with scan, clock trees, routing, an ECO stage, the drop estimate and
the hand-off views, the sign-off in both modes, both correlation figures,
the fixed outline and the three goals, the clock skew margin (runs/007), the
probe-region trial (runs/006, rejected), the record of the signed-off run
with its paths and exceptions (runs/008), and the comparison of the flow's
drop analysis with the sign-off's, with the M8 straps centred (runs/010).
For the 900 ps grade, closed: the grade setting of the flow and its own
sign-off configuration, the testbench at both core periods with the planted
faults of the exact rules failing at each (the testbench is now locked),
the trial through the clock tree (runs/012), the first full run (runs/013),
the cause of its loss from the tree to the global routes and the grid fix
for both grades (runs/014), and its sign-off with every project check and
its own hand-off views (runs/015). The RTL is frozen at commit adb6ce5
(specification, section 9), and the 900 ps grade needed no RTL change. No
miss is open, so there is no `signoff/pending`.

Open or left alone:

- The macros have no GDS in the kit, so they stand as black boxes in the GDS
  and at DRC and LVS.
- The macros have only a typical timing and power view, so every figure
  through a macro is an estimate.
- Antennas are not judged, since the kit has no antenna rules.
- The sign-off's proof of the RTL against the final netlist settles 161
  (1000 ps) and 110 (900 ps) of 16,948 compare points, among them probe 5's
  bank address pins, by 20,000 random cycles, and compares the outputs with
  scan_en and test_mode low.
- The size falls short of the about 50,000 placed instances that the
  requirements plan, with PROFILES at its top value of 6. The specification
  gives the measured size (section 8). No logic was added to reach a size.
- Read in OpenSTA with the kit's Liberty, the shift constraints leave the
  9,245 endpoints behind the 55 clock gates untimed, because the kit's clock
  gate model passes no edge with its test enable held high. `make
  views-readback` counts them and does not judge them. `signoff` times them.
- The finish stage's drop estimate takes its transition rate (0.086 a cycle)
  from this block's sign-off, and gives gated clock branches full activity.
  It reads 1.3 to 1.8 times the sign-off, about 1.2 of which is the
  difference between the flow's solver and the sign-off's (runs/010).
- The testbench counts the edges of the exact DEFAULT_SUBIF and core reset
  rules at the clock pins, which equals the interface document's count at
  the registers only in simulation without delays. Either outcome is
  accepted within 50 ps before the edge (doc/verification.rst, section 4).
- The 1000 ps grade's setup slack at SS fell from +63.1 ps (release 1.1) to
  +36.9 ps with the shift bound at both grades (runs/014). Hold at FF rose
  from +5.8 ps to +11.0 ps.
- The two grades' pins stand at other places along the same edges, so their
  abstracts differ and a chip routes to the abstract of the grade it takes.
  Placing the 900 ps grade's pins where the main grade has them broke the
  30 ps skew limit (38.1 ps), because overflow-table clock branches crossed
  the west attribute stack (runs/014).
- About 220 nets of each grade still detour round the attribute macro
  stacks on the global routes, and the routing stage's repair sizes their
  drivers (runs/014).
- Only the seeds that design.json lists are known to pass the testbench.
  Of 440 runs with seeds 1 to 20 at both periods, overflow with seed 8 at
  1.0 ns and lookup with seed 7 at 0.9 ns failed, where a directed step puts
  a rule in a row that the random configuration already filled
  (doc/verification.rst, section 4).
- Verilator 5.046, which builds the bench, drops a store across a waiting
  loop (tests/cases/lost_store.sv). `scripts/lost_store.sh --bench` in CI
  lists none in the present testbench.

## Building

The tools needed are the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, Yosys, Verilator and KLayout, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. The build folder `build/` may be a link to a
cache. Every stage is redone when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: lock, design, bench, coverage and mutants by `signoff`, the 900 ps grade's lock, design and bench, the grades' agreement, unit benches, the testbench's dropped-store check with its planted fault, the planted faults of the exact rules at both core periods, the flow through detailed placement, equivalence of the placed netlist with the RTL, `signoff --early` on the placed DEF, the 900 ps grade through detailed placement with its own `signoff --early`, floorplan and scan checks with their bad inputs. This is the test command that CI runs. On a clean clone of commit f8a2f12 it ran its 13 steps in 9.1 minutes (run 015). |
| `make GRADE=900ps cts` | Any target below for the 900 ps grade, in `build/900ps/` |
| `make layout` | Synthesis to the routed and filled GDS (`build/flow/final.*`) |
| `make views` | Hand-off views: GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC |
| `make views-copy` | Copies the LEF, Liberty and SDC views to views/ (views/900ps/ for the 900 ps grade), where sign-off holds them to the layout |
| `make views-readback` | Reads each committed view back in OpenROAD (`views-readback-fail` for its bad inputs) |
| `make drop-maps` | Maps of the finish stage's drop estimate and of the last sign-off's drop |
| `make signoff` | For each grade in turn: the layout and views, the whole `signoff run` of its configuration, the project's own checks and the read-back of the views, with a summary, then one verdict over both grades (`make signoff-grade` for the grade that GRADE names) |
| `make route-detours` | Each signal net's load on global routes against the placement estimate, on the tree database, with the nets that cross a macro |
| `make stage-slack`, `make exception-endpoints` | Worst setup slack into each pipeline stage and the ten worst paths (`SLACK_STAGE=place` or `cts` at those stages, with their margins), and the endpoints under each timing exception |
| `make grade-check` | Each grade's design file, modes and locked limits agree with the main configuration (`grade-check-fail` for its bad input, `grade-summary-fail` for the verdict over the grades) |
| `scripts/exact_faults.sh` | The four planted faults of the exact testbench rules, each at 0.9 ns and 1.0 ns, and the present design passing |
| `make trial-regions` | Repeats the probe-region trial of run 006 in build/trial_regions/ |
| `tests/unit/run.sh` | Unit benches of the leaf modules, the ring node and the counters, with planted faults |

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | Pipeline, units, memories, clocks and resets, floorplan, margins |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, ring, table commands, resets: everything needed to verify |
| [doc/verification.rst](doc/verification.rst) | Testbench, reference model and runs |
| [doc/design_review.rst](doc/design_review.rst) | Review findings and the tests that cover them |
| [doc/correlation.rst](doc/correlation.rst) | Pre-route RC and setup margin against the routed block |
| [doc/integration.rst](doc/integration.rst) | Pins, budgets, resets, ring, power, test and views for the chip |
| [doc/flow.rst](doc/flow.rst) | The flow and technology set-up as the template for the next blocks |
| [doc/release.rst](doc/release.rst) | Release notes of 1.0, 1.1 and 1.2 |
| [runs/](runs/) | Table of runs and a record of each run that decided something |
