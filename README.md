# Segrel-LIR

## Release 1.1

Release 1.1 of `segrel_lir` corrects the hand-off and the template of release
1.0: the finish stage's drop analysis is now an estimate of the sign-off's on
the same basis, the M8 power straps are centred on the core, the Liberty
views give the block's footprint as its area, and the testbench checks the
cycle of a DEFAULT_SUBIF write and the edge of a core reset exactly. The RTL
is unchanged. The release note is [doc/release.rst](doc/release.rst).

The release comprises the signed-off block, its flow and technology set-up
as the template for the other pipeline blocks ([doc/flow.rst](doc/flow.rst)),
the hand-off views under [views/](views/) with the integration notes
([doc/integration.rst](doc/integration.rst)), and the correlation record
([doc/correlation.rst](doc/correlation.rst)).

**Release 1.1 is signed off.** Its release run (run 011 in
[runs/](runs/index.rst)) started from a clean clone of commit 8144f94 with
no build folder. `make signoff SIGNOFF_FLAGS=--record` gave **SIGNOFF PASS**
(29 checks, the record not applicable while it is written) with every
project check passing, and renewed `runs/signoff.csv`. `signoff run
signoff/segrel_lir.toml --release` then gave **SIGNOFF PASS** (30 checks,
the record among them), with nothing open and no `signoff/pending`.

## 900 ps grade

**The 900 ps grade is started and not signed off.** It runs core_clk at
0.9 ns (1.11 GHz) at SS with every other target and the function unchanged,
against its own locked limits (`signoff/segrel_lir_900ps.limits.toml`).
`make GRADE=900ps` builds it in `build/900ps/` from the same RTL,
constraints and scripts as the main grade (doc/flow.rst, section 6), and
`signoff/segrel_lir_900ps.toml` signs it off. So far its testbench passes at
0.9 ns, and one trial took it through the clock tree with the release RTL
and settings (run 012). After the tree every stage met 900 ps with the
stage margins, HASH worst at +30.5 ps. On the global routes it read
-40.4 ps before repair, so its closure is not done. The figures of release
1.1 below are those of the 1000 ps grade, which stays signed off. `make
signoff` on a clean clone of commit bc69e95, which carries the grade setting
and the new testbench, gave MAKE SIGNOFF PASS with the record and the
rebuilt views passing (run 012).

## Targets and results

The targets are the specification's. The measured figures come from the
release run on commit 8144f94 (run 011), which found the same figures as run
010 on commit 0db6719, the same layout. Figures on paths through the SRAM
macros, and the power and IR figures, rest on the macros' typical-only views
and are estimates.

| Target | Specification | Measured | Judged by |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps | 1.0 GHz | setup +63.1 ps (func), +166.6 ps (shift) | `signoff` slack |
| Hold at FF, 8 ps | met | +5.8 ps | `signoff` slack |
| Lookup rate | 1,000 M/s | 1,000 M/s (workload run) | `signoff` goals |
| Descriptor-to-result latency | at most 12 cycles | 11 cycles (bench_latency_cycles) | `signoff` goals |
| Outline | 4:1, long edges N and S, die at most 32,413 um2 | core 343.22 x 85.59 um, die 360.50 x 89.91 um (32,413 um2) | `signoff` goals, `scripts/check_floorplan.py` |
| Port budgets (400 / 450 ps, ring 4 ns) | met | met, port skew 8.3 ps | `signoff` sdc, clocks |
| Starting utilization | 52% | 52.0% (final 54.0%) | `scripts/utilization.py`, floorplan stop |
| Signal layers | M1 to M7 | M2 to M7, none above | `signoff` routing |
| SLVT share | at most 25% | 12.1% | `scripts/slvt_share.py` |
| Static IR drop | at most 2% per rail | 0.88% (6.2 mV, VSS), 0.71% VDD | `signoff` ir |
| Clock skew, macros included | 30 ps at SS | 23.5 ps at SS, 18.6 ps at FF | `scripts/clock_tree_report.tcl` |
| Pre-route R and C against OpenRCX, M2 to M7 | within 10% | R within 0.1%, C within 6.4% | `scripts/rc_correlation.py` |
| Post-CTS slack with margin against sign-off | within 25 ps | -6.8 ps (56.3 against 63.1) | `scripts/slack_correlation.py` |
| Scan | full scan, 8 + 1 chains | 8 core chains of 632 to 633, ring chain of 144 | `scripts/scan_shift.sh`, floorplan check |
| Size | about 50,000 placed instances | 27,403 cells, 5,075 taps, 59,856 fill and decap | specification, section 8 |
| DRC, LVS, equivalence, crossings | clean | clean (DRC: 0 beyond the rules that stock blocks break) | `signoff` |
| Antennas | clean | not judged: the kit has no antenna rules | `signoff` antenna (N/A) |
| Power, workload at 1.0 GHz, TT | reported | 56.7 mW, of which 50.7 mW the macros (estimates, see below) | `signoff` power |
| Hand-off views | LEF, Liberty SS/TT/FF with the footprint as area, SDC by mode | committed under views/, equal to the built ones | `signoff` rebuilt, `make views-readback` |

The macros' 50.7 mW in the workload power is 29.7 mW from their typical-only
Liberty at the workload's activity and the specification's 2.5 mW for each
bank macro and 1.5 mW for each attribute macro (21.0 mW), which `signoff`
adds to each macro instance. The static IR drop analysis runs at the same
total of 56.7 mW. Both figures are estimates. The finish stage's own drop
estimate reads 8.1 mV (VDD) and 7.9 mV (VSS) on this layout, 1.3 to 1.6
times the sign-off's worst drop (runs/010).

## The block

Segrel-LIR is the logical-interface resolver of one 400G ingress pipeline of
a carrier Ethernet switch. Each core cycle it takes one descriptor from the
header parser, looks its key up in six CRC-hashed exact-match banks and a
16-entry ternary overflow table, picks the winner by programmable rank, reads
the winner's ECC-protected attribute record and hands the result to the
forwarding block exactly 11 cycles later. Configuration and table writes
arrive over the chip's register ring and use idle descriptor slots. It is one
flat ASAP7 block, `segrel_lir`, with ten SRAM macros, closed at 1.0 GHz at SS.

<img src="doc/figures/routed.png" alt="Routed layout of segrel_lir, run 010" width="720">

## Status

Closed: the specification and review table (DR-1 to DR-26), the RTL with its
reference model and testbench, constraints by mode, the flow from synthesis
to GDS with scan, clock trees, routing, an ECO stage, the drop estimate and
the hand-off views, the sign-off in both modes, both correlation figures,
the fixed outline and the three goals, the clock skew margin (runs/007), the
probe-region trial (runs/006, rejected), the record of the signed-off run
with its paths and exceptions (runs/008), and the comparison of the flow's
drop analysis with the sign-off's, with the M8 straps centred (runs/010).
For the 900 ps grade, closed so far: the grade setting of the flow and its
own sign-off configuration, the testbench at both core periods with the
planted faults of the exact rules failing at each, and the trial through
the clock tree (runs/012). Started, not closed: its layout and sign-off.
The RTL is frozen at commit adb6ce5 (specification, section 9). No miss is
open, so there is no `signoff/pending`.

Open or left alone:

- The macros have no GDS in the kit, so they stand as black boxes in the GDS
  and at DRC and LVS.
- The macros have only a typical timing and power view, so every figure
  through a macro is an estimate.
- Antennas are not judged, since the kit has no antenna rules.
- The sign-off's proof of the RTL against the final netlist settles 207 of
  16,948 compare points, among them probe 5's bank address pins, by 20,000
  random cycles, and compares the outputs with scan_en and test_mode low.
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
- Hold slack at FF fell from +9.3 ps to +5.8 ps with the new clock tree of
  run 010, above the 8 ps of uncertainty that the constraints already hold.
- Only the seeds that design.json lists are known to pass the testbench.
  Of 440 runs with seeds 1 to 20 at both periods, overflow with seed 8 at
  1.0 ns and lookup with seed 7 at 0.9 ns failed, where a directed step puts
  a rule in a row that the random configuration already filled
  (doc/verification.rst, section 4).
- The 900 ps grade is not routed in detail or signed off (run 012).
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
| `make ci` | The landing checks: lock, design, bench, coverage and mutants by `signoff`, the 900 ps grade's lock, design and bench, the grades' agreement, unit benches, the testbench's dropped-store check with its planted fault, the planted faults of the exact rules at both core periods, the flow through detailed placement, equivalence of the placed netlist with the RTL, `signoff --early` on the placed DEF, floorplan and scan checks with their bad inputs. This is the test command that CI runs. |
| `make GRADE=900ps cts` | Any target below for the 900 ps grade, in `build/900ps/` |
| `make layout` | Synthesis to the routed and filled GDS (`build/flow/final.*`) |
| `make views` | Hand-off views: GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC |
| `make views-copy` | Copies the LEF, Liberty and SDC views to views/, where sign-off holds them to the layout |
| `make views-readback` | Reads each committed view back in OpenROAD (`views-readback-fail` for its bad inputs) |
| `make drop-maps` | Maps of the finish stage's drop estimate and of the last sign-off's drop |
| `make signoff` | The layout and views, the whole `signoff run signoff/segrel_lir.toml`, the project's own checks and the read-back of the views, with a summary |
| `make stage-slack`, `make exception-endpoints` | Worst setup slack into each pipeline stage and the ten worst paths (`SLACK_STAGE=place` or `cts` at those stages, with their margins), and the endpoints under each timing exception |
| `make grade-check` | Each grade's design file, modes and locked limits agree with the main configuration (`grade-check-fail` for its bad input) |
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
| [doc/release.rst](doc/release.rst) | Release notes of 1.0 and 1.1 |
| [runs/](runs/) | Table of runs and a record of each run that decided something |
