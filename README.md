# Segrel-LIR

Segrel-LIR is the logical-interface resolver of one 400G ingress pipeline of
a carrier Ethernet switch. Each core cycle it takes one descriptor from the
header parser, looks its key up in six CRC-hashed exact-match banks and a
16-entry ternary overflow table, picks the winner by programmable rank, reads
the winner's ECC-protected attribute record and hands the result to the
forwarding block exactly 11 cycles later. Configuration and table writes
arrive over the chip's register ring and use idle descriptor slots. It is one
flat ASAP7 block, `segrel_lir`, with ten SRAM macros, closed at 1.0 GHz and
in a faster grade at 1.11 GHz, both at SS, each with ECO 1 made in metal
alone. The four-profile derivative `segrel_lir_p4` carries the same function
at four profiles on a smaller outline at 1.0 GHz, with twelve macros.
The block is timed in three modes: func, shift and capture.

<img src="doc/figures/routed.png" alt="Routed layout of segrel_lir, 1000 ps grade" width="480">

The targets are the specification's, and the 900 ps grade has the same
targets at its own period. The figures come from the release run of 1.4
(run 025, commit 4e30941) on the released layouts: each grade with ECO 1, and the
derivative. Figures on paths through the SRAM macros, and the power and IR
figures, rest on the macros' typical-only views and are estimates.

| Target | Specification | 1000 ps, ECO 1 | 900 ps, ECO 1 | Derivative p4 | Judged by |
|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps | 1.0 GHz, 1.11 GHz | setup +57.8 ps (func), +159.6 ps (shift) | setup +41.8 ps (func), +195.6 ps (shift) | setup +51.0 ps (func), +137.0 ps (shift) | `signoff` slack |
| Hold at FF, 8 ps | met | +7.8 ps | +4.7 ps | +9.1 ps | `signoff` slack |
| Lookup rate | 1,000 M/s, 1,111 M/s | 1,000 M/s (workload run) | 1,111 M/s (workload run) | 1,000 M/s (workload run) | `signoff` goals |
| Descriptor-to-result latency | at most 12 cycles | 11 cycles | 11 cycles | 11 cycles | `signoff` goals |
| Outline | 4:1, long edges N and S, die at most 32,413 um2 (derivative 25,034 um2) | die 360.50 x 89.91 um (32,413 um2) | the same | die 316.44 x 79.11 um (25,034 um2) | `signoff` goals, `scripts/check_floorplan.py` |
| Pins | as the specification, one plan | the same 281 signal pins and 2 supply pins in all four abstracts | the same | its own plan of 281 signal pins and 2 supply pins, equal to views/p4/ | `scripts/check_floorplan.py`, `make abstract-check` |
| Starting utilization | 52% | 52.0% | 52.1% | 51.9% | `scripts/utilization.py` |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | `signoff` routing |
| SLVT share | at most 25% | 9.9% | 14.9% | 7.2% | `scripts/slvt_share.py` |
| Static IR drop | at most 2% per rail | 0.89% (6.2 mV, VDD) | 0.95% (6.7 mV, VDD) | 1.02% (7.2 mV, VDD) | `signoff` ir |
| Clock skew, macros included | 30 ps at SS | 25.0 ps at SS | 23.8 ps at SS | 24.0 ps at SS, 12 macros | `scripts/clock_tree_report.tcl` |
| Pre-route R and C against OpenRCX, M2 to M7 | within 10% | R within 0.1%, C within 5.1% (M3) | R within 0.1%, C within 6.6% (M3) | R within 0.1%, C within 6.6% (M7), its own values | `scripts/rc_correlation.py` |
| Post-CTS slack with margin against sign-off | within 25 ps | -21.4 ps | -12.3 ps | +4.3 ps | `scripts/slack_correlation.py` |
| Scan | full scan, 8 + 1 chains | 8 core chains of 632 to 633, ring chain of 144 | the same | 8 core chains of 536 to 537, ring chain of 144 | `scripts/scan_shift.sh` |
| Spare cells | 1 to 2% of the cells, every region in reach | 495 spares and 45 ties (1.8%), 21 in use by ECO 1 | the same | 220 spares and 20 ties (0.97%), every row within 25 um | floorplan check |
| Size | about 50,000 placed instances | 27,962 cells, 5,075 taps | 28,083 cells, 5,075 taps | 22,772 cells, 903 taps | specification, sections 8 and 10.3 |
| DRC, LVS, equivalence, crossings | clean | clean | clean | clean | `signoff` |
| Antennas | clean | not judged: the kit has no antenna rules | not judged | not judged | `signoff` antenna (N/A) |
| Power, workload, TT | reported | 57.0 mW at 1.0 GHz | 60.2 mW at 1.11 GHz | 57.9 mW at 1.0 GHz | `signoff` power |
| Hand-off views | LEF, Liberty SS/TT/FF, SDC by mode | views/eco1/ | views/900ps/eco1/ | views/p4/ | `signoff` rebuilt, `make views-readback` |

The per-layer R and C before routing are the base's fit
(`flow/settings.tcl`) for both grades and both ECOs, and the derivative's
own fit (`flow/settings_p4.tcl`, run 024) for the derivative. The stage
margins are the same for all five.

## Status

Release 1.4 is signed off. The release run (run 025) started from a clean
clone of commit 4e30941 with an empty build folder and the lock present.
`make signoff SIGNOFF_FLAGS=--record` built and signed off all five
configurations, the derivative last, ran every project check on each layout
and gave **MAKE SIGNOFF PASS: 5 configurations** in 74 minutes. `signoff run ... --release` then gave
**SIGNOFF PASS** for each of the five configurations
([doc/release.rst](doc/release.rst), section 1.3). The figures above are
that run's.

Closed in release 1.4: the derivative on its own per-layer R and C, refitted
once and met on the layout built with them, with the post-CTS correlation
at +4.3 ps on the base's margins (runs/024); the testbench cases that the
derivative left weak (eco_miss case 11, every overflow home, ECO 1's five
planted faults, seeds 1 to 20 of every run of the three design files); the
release run of all five configurations. Releases 1.0 to 1.3 closed the rest
([doc/release.rst](doc/release.rst)). `signoff/pending` holds no row.

Open or left alone:

- The derivative saves 22.8% of die area but not power: 57.9 mW against
  57.0 mW at the workload, because the kit's macro view books about 2.7 mW
  on each macro's clock pin and the derivative has two macros more
  (specification, section 10.5). This is an estimate on typical-only views.
- The sign-off command counts the derivative's core over its rows, so its
  own utilisation figure reads 126%. Nothing judges it, and the project's
  check counts rows and macros (51.9%).
- The derivative's probe columns load the global router (550 gcell edges
  over the adjusted capacity after repair, all with free tracks), and its
  spares are 0.97% of its cells. Detailed routing finished clean.
- The derivative's tree-cell distance of 40 um was tried at that one value.
- The order check of the testbench takes the reference model's helpers and
  leaves out lookups with an uncorrectable way, and three of ECO 1's five
  planted faults are caught by the eco_miss run alone
  ([doc/verification.rst](doc/verification.rst), section 4).
- The standing items of release 1.3 (hold margin at 900 ps, macros as black
  boxes with typical-only views, no antenna rules, the size below the
  planned 50,000 instances, and the others) are listed in the release
  note, section 1.4.

## Building

The tools needed are the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, Yosys, Verilator and KLayout, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. The build folder `build/` may be a link to a
cache. Every stage is redone when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | The landing checks, which CI runs as its test command: lock, design, bench, coverage and mutants of the main configuration by `signoff`, the lock, design and bench of the 900 ps grade, ECO 1 and the derivative, the seed sweep of all three design files, unit benches, the dropped-store check and the exact rules' planted faults, ECO 1's planted faults on the derivative, the flow through detailed placement with `signoff --early` for each grade and the derivative, equivalence, and the floorplan, scan, grade and abstract checks with their bad inputs. On a clean clone of commit ac60e5f it ran its 22 steps in 15 min 39 s alone, and on the release commit 4e30941 in 16 min 43 s beside the release run. |
| `make layout` | Synthesis to the routed and filled GDS (`build/flow/final.*`) |
| `make GRADE=900ps layout`, `make ECO=eco1 layout`, `make DERIVATIVE=p4 layout` | The same for the 900 ps grade, ECO 1 on a grade's base, or the derivative |
| `make signoff` | Layout, views, the whole `signoff run`, the project's checks and the views' read-back of all five configurations, with one verdict (`make signoff-grade` for one) |
| `make release-compare RELEASE_BUILD=DIR` | Rebuilds the four configurations of release 1.3 and compares their netlists and final DEFs with a build of its release commit |
| `make rc-correlation`, `make rc-fit` | Per-layer R and C against OpenRCX, and the fit that writes a settings block (flow document, section 3) |
| `make views`, `make views-copy` | Hand-off views, and the LEF, Liberty and SDC views copied under views/ |
| `scripts/bench_seeds.sh`, `scripts/eco1_faults.sh` | Seeds 1 to 20 of every testbench run, and ECO 1's planted faults against a design file's runs |

The flow document ([doc/flow.rst](doc/flow.rst)) describes the stages, the
checks and their other targets.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | Pipeline, units, memories, clocks and resets, floorplan, margins, the derivative |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, ring, table commands, resets: everything needed to verify |
| [doc/verification.rst](doc/verification.rst) | Testbench, reference model and runs |
| [doc/design_review.rst](doc/design_review.rst) | Review findings and the tests that cover them |
| [doc/correlation.rst](doc/correlation.rst) | Pre-route RC and setup margin against the routed block |
| [doc/integration.rst](doc/integration.rst) | Pins, budgets, resets, ring, power, test, views and layout pictures for the chip |
| [doc/flow.rst](doc/flow.rst) | The flow and technology set-up as the template for the next blocks |
| [doc/release.rst](doc/release.rst) | Release notes of 1.0 to 1.4 |
| [eco/](eco/) | ECO 1's patches of the RTL, reference model and testbench, and its plan on the layout |
| [runs/](runs/index.rst) | Table of runs and a record of each run that decided something |
