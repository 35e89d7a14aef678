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
alone. The four-profile derivative, handed off as `segrel_lir_p4`, carries
the same function at four profiles on a smaller outline at 1.0 GHz, with
twelve macros. The block is timed in three modes: func, shift and capture.

<img src="doc/figures/routed.png" alt="Routed layout of segrel_lir, 1000 ps grade" width="480">

The targets are the specification's, and the 900 ps grade has the same
targets at its own period. The figures come from the release run of 1.8
(run 032, commit 8ec07e1) on the released layouts: each grade with ECO 1,
and the derivative. Figures on paths through the SRAM macros, and the power
and IR figures, rest on the macros' typical-only views and are estimates.

| Target | Specification | 1000 ps, ECO 1 | 900 ps, ECO 1 | Derivative p4 | Judged by |
|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps | 1.0 GHz, 1.11 GHz | setup +53.7 ps (func), +122.3 ps (shift and capture) | setup +39.0 ps (func), +200.8 ps (shift and capture) | setup +50.4 ps (func), +132.5 ps (shift and capture) | `signoff` slack |
| Hold at FF, 8 ps | met in every mode, with the 6.8 ps allowance for flat timing at the top | +8.0 ps | +7.5 ps | +7.8 ps | `signoff` slack, `make flat-trial` (run on release 1.7's layouts) |
| Removal at the reset synchronizers, capture, FF | met | +31.3 ps | +15.8 ps | +22.2 ps | `signoff` slack, `make mode-endpoints` |
| Design-rule limits: 150 ps data, 60 ps clock path, 60 fF, fanout 32 | met in every mode and corner | met; worst data 122.0 ps, clock pin 48.5 ps | met; 127.6 ps, 56.6 ps | met; 127.4 ps, 54.1 ps | `signoff` electrical, `make clock-tree` |
| Lookup rate | 1,000 M/s, 1,111 M/s | 1,000 M/s (workload run) | 1,111 M/s (workload run) | 1,000 M/s (workload run) | `signoff` goals |
| Descriptor-to-result latency | at most 12 cycles | 11 cycles | 11 cycles | 11 cycles | `signoff` goals |
| Outline | 4:1, long edges N and S, die at most 32,413 um2 (derivative 25,034 um2) | die 360.50 x 89.91 um (32,413 um2) | the same | die 316.44 x 79.11 um (25,034 um2) | `signoff` goals, `scripts/check_floorplan.py` |
| Pins | as the specification, one plan | 281 signal pins and 2 supply pins, the same in all four abstracts | the same | its own plan of 281 signal pins and 2 supply pins | `scripts/check_floorplan.py`, `make abstract-check` |
| Starting utilization | 52% | 51.91% | 52.19% | 51.92% | `scripts/utilization.py` |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | `signoff` routing |
| SLVT share | at most 25% | 9.23% | 16.06% | 6.99% | `scripts/slvt_share.py` |
| Static IR drop, TT | at most 2% per rail | 0.89% (6.2 mV, VDD) | 0.95% (6.7 mV, VDD) | 1.02% (7.2 mV, VDD) | `signoff` ir |
| Clock skew, macros included | 30 ps at SS | 23.2 ps | 26.3 ps | 26.0 ps | `make clock-tree`, and each stage's skew stop |
| Pre-route R and C against OpenRCX, M2 to M7 | within 10% | R within 0.1%, C within 8.2% (M2) | R within 0.1%, C within 3.5% (M5) | R within 0.1%, C within 1.4% (M5), its own values | `scripts/rc_correlation.py` |
| Clock wires against the tree's estimate | within 10% (R and C per um, routed over estimated length) | within 4.6% | within 2.6% | within 0.4%, its own values | `scripts/rc_correlation.py` |
| Post-CTS slack with margin against sign-off | within 25 ps | -14.4 ps | -6.2 ps | -16.9 ps | `scripts/slack_correlation.py` |
| Scan | full scan, 8 + 1 chains | 8 core chains of 632 to 633, ring chain of 145 | the same | 8 core chains of 536 to 537, ring chain of 145 | `scripts/scan_shift.sh` |
| Spare cells | every region in reach, and able to meet the limits | 540 spares and 45 ties, 26 in use by ECO 1 | 540 spares and 45 ties, 26 in use | 240 spares and 20 ties, every row within 25 um | floorplan check |
| Size | about 50,000 placed instances | 31,370 cells, 5,075 taps | 32,526 cells, 5,075 taps | 27,857 cells, 903 taps | specification, sections 8 and 10.3 |
| DRC, LVS, equivalence, crossings | clean | clean | clean | clean, and the renamed GDS and netlist equal to the signed-off ones | `signoff`, `make DERIVATIVE=p4 views` |
| Antennas | clean | not judged: the kit has no antenna rules | not judged | not judged | `signoff` antenna (N/A) |
| Power, workload, TT | reported | 56.8 mW at 1.0 GHz | 60.5 mW at 1.11 GHz | 58.5 mW at 1.0 GHz | `signoff` power |
| Hand-off views | LEF, Liberty SS/TT/FF of func, shift and capture, SDC by mode | views/eco1/ | views/900ps/eco1/ | views/p4/, as `segrel_lir_p4` | `signoff` rebuilt, `make views-readback` |

Both grades and both ECOs use the base's per-layer R and C and clock wire
values (`flow/settings.tcl`), and the derivative its own
(`flow/settings_p4.tcl`). The clock wire values were fitted in release
1.7. The stage margins and skew stops are the same for all five.

## Status

Release 1.8 is signed off in all five configurations. The release run (run
032) started from a clean clone of commit 8ec07e1 with an empty build
folder and the locked limits present. `make signoff SIGNOFF_FLAGS=--record`
built and signed off all five configurations and ran every project check
on each layout, in 130 minutes, and gave **MAKE SIGNOFF PASS: 5
configurations** with nothing in `signoff/pending`, each with **SIGNOFF
PASS** from the sign-off command. `signoff run ... --release` then gave
**SIGNOFF PASS** on both ECO configurations. The figures above are that run's
([doc/release.rst](doc/release.rst), section 1.3).

Closed in release 1.8: a write or table command that the ring node takes at
the second ring_clk edge after ring_rst_n falls now acts, as the interface
document (section 6.2) requires. The table engine had opened a request only
while its synchronized copy of the ring reset state was high, and that
state fell at the same edge at which the node raised the request, so the
two synchronizers decided the outcome. The state now comes from a ring node
register that falls at the edge that clears the request (specification,
section 5.2). The testbench writes at the first and second edges, and the
exact-rule check fails the old source and passes either synchronizer
resolving a cycle late. The capture crossing entry of scheme other names
the ring node's registers alone. The interface document gives the slot rule
of table commands, the busy promise and the figures it lacked. The new
layouts needed the tree's skew stop at the routed stop, hold padding at the
tree that keeps 30 ps of setup (post-CTS correlation), and a clock driver
repair in the ECO round (runs/032).

Open or left alone:

- `signoff run ... --release` ran on the two ECO configurations alone, not
  on the bases or the derivative. The release comparison against 1.7 was
  not run, and the flat trial was not repeated on the new layouts (the
  6.8 ps allowance rests on release 1.7's trial).
- The 900 ps grade's SLVT share rose to 16.06% (cap 25%), and its routed
  skew read 28.5 ps before its ECO stage made clock cells stronger.
- The 1000 ps grade's M2 and M4 C lie -8.2% and +7.5% from the values in
  use, within the 10% bar.
- A request at the first or second ring edge after ring_rst_n falls acts in
  func mode. With both clocks at 10 ns, as in capture, it can be lost.
- The leaf clock nets follow the signal values in the layout tool's
  estimate, not the fitted clock values.
- The hold padding's 30 ps of setup rests on trials of the tree stage and
  one release run.
- The derivative saves area but not power against the base, an estimate on
  the macros' typical-only views (specification, section 10.5).
- The sign-off command counts the derivative's core over its rows, so its
  own utilisation figure reads above 100%. Nothing judges it, and the
  project's check counts rows and macros.
- The standing items of releases 1.3 to 1.7 are listed in the release
  note, sections 2.4, 3.4, 4.4, 5.4 and 6.4.

## Building

The tools needed are the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, Yosys, Verilator and KLayout, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. The build folder `build/` may be a link to a
cache. Every stage is redone when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | The landing checks, which CI runs as its test command: lock, design, bench, coverage and mutants of the main configuration by `signoff`, the lock, design and bench of the 900 ps grade, ECO 1 and the derivative, the seed sweep of all three design files, unit benches, the dropped-store check and the exact rules' planted faults, ECO 1's planted faults on the derivative, the flow through detailed placement with `signoff --early` for each grade and the derivative, equivalence, and the floorplan, scan, grade and abstract checks with their bad inputs. On a clean clone of the release commit 8ec07e1 it ran its 22 steps in 25 min 25 s beside the release run's make signoff; later commits change only documents, records and pictures. |
| `make layout` | Synthesis to the routed and filled GDS (`build/flow/final.*`) |
| `make GRADE=900ps layout`, `make ECO=eco1 layout`, `make DERIVATIVE=p4 layout` | The same for the 900 ps grade, ECO 1 on a grade's base, or the derivative |
| `make signoff` | Layout, views, the whole `signoff run`, the project's checks and records and the views' read-back of all five configurations, with one verdict (`make signoff-grade` for one) |
| `make release-compare RELEASE_BUILD=DIR` | Compares every configuration's synthesized netlist with a build of an earlier release, which must be equal, and lists the layout files that differ |
| `make rc-correlation`, `make rc-fit` | Per-layer R and C and the clock wires against OpenRCX, and the fit that writes a settings block (flow document, section 3) |
| `make flat-trial`, `make skew-stop` | The block timed flat in a test top at FF, and the tree stage's skew stop, each with a `-fail` target |
| `make views`, `make views-copy` | Hand-off views, and the LEF, Liberty and SDC views copied under views/ |
| `make stage-table`, `make mode-endpoints`, `make drv-report` | The stage slacks of every configuration, the endpoints that only capture times, and the transition record |
| `scripts/bench_seeds.sh`, `scripts/eco1_faults.sh` | Seeds 1 to 20 of every testbench run, and ECO 1's planted faults against a design file's runs |

The flow document ([doc/flow.rst](doc/flow.rst)) describes the stages, the
checks and their other targets.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | Pipeline, units, memories, clocks, resets and modes, floorplan, margins and limits, the derivative |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, ring, table commands, resets: everything needed to verify |
| [doc/verification.rst](doc/verification.rst) | Testbench, reference model and runs |
| [doc/design_review.rst](doc/design_review.rst) | Review findings and the tests that cover them |
| [doc/correlation.rst](doc/correlation.rst) | Pre-route RC and setup margin against the routed block, and the stage slacks |
| [doc/integration.rst](doc/integration.rst) | Pins, budgets, resets, ring, supply, test, views and layout pictures for the chip |
| [doc/flow.rst](doc/flow.rst) | The flow and technology set-up as the template for the next blocks |
| [doc/release.rst](doc/release.rst) | Release notes of 1.0 to 1.8 |
| [eco/](eco/) | ECO 1's patches of the RTL, reference model and testbench, and its plan on the layout |
| [runs/](runs/index.rst) | Table of runs and a record of each run that decided something |
