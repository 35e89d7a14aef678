# Segrel-LIR

## Release 1.3

Release 1.3 of `segrel_lir` holds the block in two speed grades, core_clk at
1.0 GHz (1000 ps) and at 1.11 GHz (900 ps), both at SS, with one pin plan
for both grades and spare cells across the block. The released block of
each grade carries ECO 1, made as a metal-only change on spare cells of
that grade's signed-off base: a lookup in which a bank way of an applying
profile is uncorrectable is now a miss on DEFAULT_SUBIF, where before only
that way missed and a lower-ranked rule could win. The bases are built
from the RTL frozen at commit adb6ce5, and the ECO's RTL, reference model
and testbench changes are patches in [eco/](eco/). The release note is
[doc/release.rst](doc/release.rst).

The release comprises the signed-off ECO'd block and its base in both
grades, the flow and technology set-up as the template for the other
pipeline blocks, with the pin plan, the spare cells and the metal-only ECO
procedure ([doc/flow.rst](doc/flow.rst)), the hand-off views under
[views/eco1/](views/eco1/) and [views/900ps/eco1/](views/900ps/eco1/) (the
bases' under [views/](views/) and [views/900ps/](views/900ps/), all four
with one abstract) with the integration notes
([doc/integration.rst](doc/integration.rst)), and the correlation record
([doc/correlation.rst](doc/correlation.rst)).

**Both grades of release 1.3, each as its base and with ECO 1, are signed
off.** The release run (run 018 in [runs/](runs/index.rst)) started from a
clean clone of commit 1ddb3f2 with no build folder. `make signoff
SIGNOFF_FLAGS=--record` built and signed off all four configurations, each
ECO on the base that it had just built, ran every project check on each
layout and renewed `runs/signoff.csv`, and gave **MAKE SIGNOFF PASS: 4
configurations** in 61 minutes. `signoff run ... --release` then gave
**SIGNOFF PASS** for `signoff/segrel_lir.toml` and
`signoff/segrel_lir_900ps.toml` (30 checks each) and for
`signoff/segrel_lir_eco1.toml` and `signoff/segrel_lir_900ps_eco1.toml`
(32 checks each, the frozen check, its goals and the planted fault among
them). Nothing of release 1.3 is open. The one row of `signoff/pending`
belongs to the four-profile derivative.

## Four-profile derivative

The derivative `segrel_lir_p4` carries the released function (release 1.3
with ECO 1's merge rule) with PROFILES = 4, each bank built from two 256x64
macros, on its own 4:1 outline at 52% starting utilization, at 1.0 GHz
([doc/specification.rst](doc/specification.rst), section 10). Its design
file [designs/segrel_lir_p4.json](designs/segrel_lir_p4.json) sets the
profile count for the RTL, the reference model and the testbench, and
`make DERIVATIVE=p4` builds it through the same flow in `build/p4/` with
the settings that differ in [flow/settings_p4.tcl](flow/settings_p4.tcl).
The twelve macros stand upright in one row along the south edge, each
bank's two ways and each attribute pair facing a pin-access gap without
rows, and all logic stands in the band above them, each probe over its own
gap.

**`signoff run signoff/segrel_lir_p4.toml --record` gave SIGNOFF PASS**
on the layout of run 022 (run 023), and every project check passes but
one. The RC correlation misses 10% on the capacitance of M2, M4, M6 and M7
with the template's per-layer values, and stands in `signoff/pending`
(runs/022). Release 1.3 stays as released: its four configurations rebuilt
from this branch with the same synthesized netlists, final DEFs and final
netlists as a build of the release commit (run 023).

## Targets and results

The targets are the specification's, and the 900 ps grade has the same
targets at its own period. The measured figures are those of each grade's
released layout, the ECO'd block, in the release run (run 018) on commit
1ddb3f2, and of the four-profile derivative in its closure run (run 022),
whose layout run 023 signed off with `--record` on commit 6aaf1e2. Figures on paths through the SRAM macros, and the power and
IR figures, rest on the macros' typical-only views and are estimates.

| Target | Specification | 1000 ps grade, ECO 1 (run 018) | 900 ps grade, ECO 1 (run 018) | Derivative p4 (runs 022, 023) | Judged by |
|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps | 1.0 GHz, 1.11 GHz | setup +57.8 ps (func), +159.6 ps (shift) | setup +41.8 ps (func), +195.6 ps (shift) | setup +35.6 ps (func), +92.2 ps (shift) | `signoff` slack |
| Hold at FF, 8 ps | met | +7.8 ps | +4.7 ps | +9.8 ps | `signoff` slack |
| Lookup rate | 1,000 M/s, 1,111 M/s | 1,000 M/s (workload run) | 1,111 M/s (workload run) | 1,000 M/s (workload run) | `signoff` goals |
| Descriptor-to-result latency | at most 12 cycles | 11 cycles | 11 cycles | 11 cycles | `signoff` goals |
| Outline | 4:1, long edges N and S, die at most 32,413 um2 | core 343.22 x 85.59 um, die 360.50 x 89.91 um (32,413 um2) | the same | core 299.16 x 74.79 um, die 316.44 x 79.11 um (25,034 um2, a goal of its own configuration) | `signoff` goals, `scripts/check_floorplan.py` |
| Pins | as the specification, one plan | met, the same 283 pins as both bases and the other grade | met, the same | its own plan, 281 pins equal to views/p4/, east ring and scan pins on their west twins' slots | `scripts/check_floorplan.py`, `make abstract-check` |
| Port budgets (400 / 450 ps, ring 4 ns) | met | met, port skew 7.1 ps | met, port skew 8.4 ps | met, port skew 8.2 ps | `signoff` sdc, clocks |
| Starting utilization | 52% | 52.0% (final 54.3%, spares 0.19 points) | 52.1% (final 54.4%) | 51.9% (final 54.2%, spares 0.11 points) | `scripts/utilization.py`, floorplan stop |
| Signal layers | M1 to M7 | M2 to M7, none above | M2 to M7, none above | M2 to M7, none above | `signoff` routing |
| SLVT share | at most 25% | 9.9% | 14.9% | 5.5% | `scripts/slvt_share.py` |
| Static IR drop | at most 2% per rail | 0.89% (6.2 mV, VDD) | 0.95% (6.7 mV, VDD) | 1.02% (7.2 mV, VDD), 1.5 mW for each macro | `signoff` ir |
| Clock skew, macros included | 30 ps at SS | 25.0 ps at SS, 21.3 ps at FF | 23.8 ps at SS, 21.9 ps at FF | 23.1 ps at SS, 16.9 ps at FF, 12 macros | `scripts/clock_tree_report.tcl` |
| Pre-route R and C against OpenRCX, M2 to M7 | within 10% | R within 0.1%, C within 5.1% (M3) | R within 0.1%, C within 6.6% (M3) | **open**: R within 0.1%, C off by up to 28.9% (M2), signoff/pending | `scripts/rc_correlation.py` |
| Post-CTS slack with margin against sign-off | within 25 ps | -21.4 ps (36.4 against 57.8, base's tree stage) | -12.3 ps (29.5 against 41.8) | +1.8 ps (37.4 against 35.6) | `scripts/slack_correlation.py` |
| Scan | full scan, 8 + 1 chains | 8 core chains of 632 to 633, ring chain of 144, shifted on the final netlist | the same | 8 core chains of 536 to 537, ring chain of 144, shifted | `scripts/scan_shift.sh`, floorplan check |
| Spare cells | 1 to 2% of the cells, every region in reach | 495 spares and 45 ties in 45 clusters (1.8%), every row within 25 um (23.1 um), 21 in use | the same, 21 in use | 220 spares and 20 ties in 20 clusters over the band (0.97% of the cells, 1.06% with ties), every row within 25 um (23.3 um) | floorplan check |
| Metal-only ECO | only spares, no cell added, moved or resized, other wires kept | 0 added, 0 moved, 0 resized, 40 nets rerouted (plan 40), 29,167 other nets unchanged | 0, 0, 0, 40 nets (plan 40), 29,126 other nets unchanged | none made on the derivative | `signoff` frozen and goals, `make eco-wiring` |
| Size | about 50,000 placed instances | 27,962 cells with the spares, 5,075 taps, 58,480 fill and decap | 28,083 cells, 5,075 taps, 58,904 fill and decap | 22,658 cells with the spares, 903 taps, 37,449 fill and decap | specification, section 8 |
| DRC, LVS, equivalence, crossings | clean | clean (DRC: 0 beyond the rules that stock blocks break) | clean | clean | `signoff` |
| Antennas | clean | not judged: the kit has no antenna rules | not judged | not judged | `signoff` antenna (N/A) |
| Power, workload, TT | reported | 57.0 mW at 1.0 GHz, of which 50.8 mW the macros | 60.2 mW at 1.11 GHz, of which 53.8 mW the macros | 57.9 mW, of which 52.6 mW the macros | `signoff` power |
| Hand-off views | LEF, Liberty SS/TT/FF with the footprint as area, SDC by mode | under views/eco1/, equal to the built ones | under views/900ps/eco1/, equal to the built ones | under views/p4/, equal to the built ones | `signoff` rebuilt, `make views-readback` |

ECO 1 changed 21 spare cells and 40 nets of each grade and nothing else:
no cell was added, moved or resized, every other net kept its wiring, and
the worst path into GATHER went from +618.0 to +266.6 ps (1000 ps) and from
+513.8 to +234.7 ps (900 ps). Every other figure of the table equals the
base's within 0.6 ps, 0.2 ps of skew and 0.1 mW. Against release 1.2, both
grades gained setup margin and lost hold margin at FF, and their SLVT share
rose. The pin plan alone left both grades within 4 ps of release 1.2, and
the gain came with the spares, which moved the placement on which the
repair on the global routes kept more SLVT cells (runs/016). The macros'
power in the workload figure is their typical-only Liberty at the
workload's activity plus the specification's 2.5 mW for each bank macro
and 1.5 mW for each attribute macro (21.0 mW), which `signoff` adds to each
macro instance.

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

<img src="doc/figures/routed.png" alt="Routed layout of segrel_lir, 1000 ps grade, base 1.3" width="720">

The spare cells of the 1000 ps grade's ECO'd layout, in green over the
cells (grey) and macros (blue), with the 21 that ECO 1 uses in red:

<img src="doc/figures/spares_eco1.png" alt="Spare cells of the 1000 ps grade with ECO 1" width="720">

The 900 ps grade's layout and its spares with ECO 1:

<img src="doc/figures/routed_900ps.png" alt="Routed layout of segrel_lir, 900 ps grade, base 1.3" width="720">

<img src="doc/figures/spares_900ps_eco1.png" alt="Spare cells of the 900 ps grade with ECO 1" width="720">

The four-profile derivative's routed layout (run 022), with the twelve
macros in one row along the south edge and the logic in the band above
them, and its spare cells:

<img src="doc/figures/routed_p4.png" alt="Routed layout of segrel_lir_p4, run 022" width="720">

<img src="doc/figures/spares_p4.png" alt="Spare cells of segrel_lir_p4" width="720">

## Status

Closed: the specification and review table (DR-1 to DR-51), the RTL with its
reference model and testbench, constraints by mode, the flow from synthesis
to GDS with scan, clock trees, routing, an ECO stage, the drop estimate and
the hand-off views, the sign-off in both modes, both correlation figures,
the fixed outline and the three goals, and both speed grades (runs 000 to
015). For release 1.3, closed: one pin plan for both grades, checked
between the grades and across the four abstracts; 45 spare clusters with
their endpoint check, names and costs; the testbench's directed rules under
any random configuration, with seeds 1 to 20 of every run passing at both
periods; both bases rebuilt and signed off (runs/016); ECO 1 reviewed,
patched and made metal-only at both grades, with its own configurations,
frozen figures, planted fault, wiring check and views (runs/017); and the
release run of all four configurations (runs/018). The RTL of the bases is
frozen at commit adb6ce5. No miss of release 1.3 is open.

For the four-profile derivative, closed: the profile count from its design
file for the RTL, the model and the testbench, the bank built from two
way macros, every test of the ECO 1 bench at four profiles with the tests
whose outcome changes listed (doc/verification.rst, section 5), seeds 1 to
20 of every run of all three design files (680 of 680), mutants (30 of 30)
and coverage on its configuration, two planted faults of the split memory;
the outline from its first synthesis (run 019), the macro row on the south
edge from a trial of both edges (run 020), its pin plan, spare grid, grid
and checks; the first full pass (run 021) and the closure run (run 022),
signed off with `--record` (run 023); its views under views/p4/; and the
comparison that shows the four released configurations unchanged (run 023).
The derivative's RTL is fixed at commit cad1735 with ECO 1's patches, and
its outline in section 10.4 of the specification.

Open or left alone on the derivative:

- The RC correlation misses 10% on the capacitance of M2, M4, M6 and M7
  with the template's per-layer values (run 022: M2 -28.9%, M6 -18.9%,
  M7 +25.7%, M4 -10.1%), after three attempts. No one set of values lies
  within 10% of both the base's and the derivative's fits on M2 and M7, and
  a refit would move the released layouts, so the item stands in
  `signoff/pending`. The post-CTS slack correlation holds (+1.8 ps).
- The locked limits do not yet hold the derivative's die area. The goal
  (at most 25,034 um2) stands in signoff/segrel_lir_p4.toml until release
  1.4 locks it.
- The sign-off command counts the core over the rows, which beside the
  macro row is the band alone, so its own utilisation figure for the
  derivative reads 126% (core 9,612 um2). No limit judges it; the project's
  check counts the core over rows and macros (51.9%).
- The probe columns that put each probe over its own gap cost 9% of routed
  wire and load the global router (515 gcell edges over the adjusted
  capacity after repair, all with free tracks), though detailed routing
  finished clean (run 022).
- The spares are 0.97% of the derivative's cells (1.06% with their ties),
  a grid of 20 clusters set by the 25 um reach over the band.
- In the derivative's eco_miss run the random phase of case 11 can end with
  no dropped winner (seed 4), and no run at four profiles draws an overflow
  home of 4 or 5. The ad hoc ECO 1 faults of release 1.3 were not planted
  again against the moved cases (doc/verification.rst, section 5).
- `make signoff` now covers five configurations; a whole run of all five
  was not made in this round, and each configuration was signed off on its
  own (runs 018 and 023).

Open or left alone on the released block:

- The 900 ps grade's hold slack at FF is +4.7 ps on top of the
  constraints' 8 ps hold uncertainty (1000 ps: +7.8 ps), the smallest of
  any release. The routing stage's hold repair closes to 10 ps on
  estimated wires, and the ECO stage repairs only missed ends.
- The bases' gain in setup (+57.8 and +41.8 ps against +36.9 and +32.2 ps)
  and their SLVT share (9.9% and 14.9%) come from the repair's path on a
  placement that the spares perturbed, not from the spares themselves
  (runs/016), and a later placement change can take the gain back. The
  1000 ps grade's post-CTS difference is -21.4 ps against the 25 ps
  target.
- ECO 1 drops results that were provably right (a finer rule needs about
  42 compares, too many for spare cells), and three errors in one way, or a
  raw-clear read, edit and write-back of a bad way, can still give a silent
  wrong hit, as the interface document specifies.
- files.synth of each ECO is the base's synthesized netlist with the new
  module's own synthesis spliced in, because a fresh synthesis of the
  patched RTL left nine bank address pins undecided in the equivalence
  proof (runs/017).
- The macros have no GDS in the kit, so they stand as black boxes in the GDS
  and at DRC and LVS.
- The macros have only a typical timing and power view, so every figure
  through a macro is an estimate.
- Antennas are not judged, since the kit has no antenna rules.
- The sign-off's proof of the RTL against the final netlist settles some
  hundred of 16,948 compare points, among them bank address pins, by 20,000
  random cycles, and compares the outputs with scan_en and test_mode low.
- The size falls short of the about 50,000 placed instances that the
  requirements plan, with PROFILES at its top value of 6. The specification
  gives the measured size (section 8). No logic was added to reach a size.
- Read in OpenSTA with the kit's Liberty, the shift constraints leave the
  endpoints behind the 55 clock gates untimed, because the kit's clock gate
  model passes no edge with its test enable held high. `make
  views-readback` counts them and does not judge them. `signoff` times them.
- The finish stage's drop estimate takes its transition rate (0.086 a cycle)
  from this block's sign-off, and gives gated clock branches full activity.
- The testbench counts the edges of the exact DEFAULT_SUBIF and core reset
  rules at the clock pins, which equals the interface document's count at
  the registers only in simulation without delays (doc/verification.rst,
  section 4).
- About 220 nets of each grade still detour round the attribute macro
  stacks on the global routes, and the routing stage's repair sizes their
  drivers (runs/014).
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
| `make ci` | The landing checks: lock, design, bench, coverage and mutants by `signoff`, the 900 ps grade's, ECO 1's and the four-profile derivative's lock, design and bench, the seed sweep of all three design files, the grades' agreement and the four abstracts by shape with bad inputs, unit benches, the testbench's dropped-store check with its planted fault, the planted faults of the exact rules at both core periods, the flow through detailed placement and the endpoint check's bad input, equivalence of the placed netlist with the RTL, `signoff --early` on the placed DEF, the 900 ps grade and the derivative through detailed placement with their own `signoff --early`, the derivative's floorplan check with its bad inputs, and the floorplan and scan checks with their bad inputs. This is the test command that CI runs. On a clean clone of commit efefab1 it ran its 21 steps in 13 minutes alone (13 min 17 s). |
| `make GRADE=900ps cts` | Any target below for the 900 ps grade, in `build/900ps/` |
| `make DERIVATIVE=p4 layout` | Any target below for the four-profile derivative, in `build/p4/` |
| `make DERIVATIVE=p4 trial-edges` | The derivative's macro row on either long edge, each with its own pin plan, through global routing (run 020) |
| `make release-compare RELEASE_BUILD=DIR` | Rebuilds the four released configurations and compares their netlists and final DEFs with a build of the release commit in DIR (`release-compare-fail` for its bad input) |
| `make ECO=eco1 layout` | Any target below for ECO 1 on the grade's base, in `build/eco1/` (`build/900ps/eco1/` with GRADE=900ps) |
| `make layout` | Synthesis to the routed and filled GDS (`build/flow/final.*`) |
| `make views` | Hand-off views: GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC |
| `make views-copy` | Copies the LEF, Liberty and SDC views to views/ (views/900ps/, views/eco1/ or views/900ps/eco1/), where sign-off holds them to the layout |
| `make views-readback` | Reads each committed view back in OpenROAD (`views-readback-fail` for its bad inputs) |
| `make abstract-check` | The four committed abstracts compared by outline, pins and obstructions (`abstract-check-fail` for its bad input) |
| `make ECO=eco1 eco-wiring` | Every net but the ECO's, and the supplies, keep their base wiring (`eco-wiring-fail` for its bad input) |
| `make signoff` | For each grade in turn, its base and then ECO 1, and then the derivative: the layout and views, the whole `signoff run` of its configuration, the project's own checks and the read-back of the views, with a summary, then one verdict over all five (`make signoff-grade` for the configuration that GRADE, ECO or DERIVATIVE name) |
| `make picture-spares`, `make picture-routed` | The spare cells over the layout, those in use marked, and the routed layout, into doc/figures/ |
| `make endpoint-check-fail` | The endpoint check stopping on a merge flop with its clock pin open |
| `scripts/bench_seeds.sh` | Seeds 1 to 20 of every testbench run at both core periods (`--patch tests/cases/bench_seeds_collision.patch` for its bad input) |
| `make drop-maps` | Maps of the finish stage's drop estimate and of the last sign-off's drop |
| `make route-detours` | Each signal net's load on global routes against the placement estimate, on the tree database, with the nets that cross a macro |
| `make stage-slack`, `make exception-endpoints` | Worst setup slack into each pipeline stage and the ten worst paths (`SLACK_STAGE=place` or `cts` at those stages, with their margins), and the endpoints under each timing exception |
| `make grade-check` | Each grade's design file, modes and locked limits agree with the main configuration (`grade-check-fail` for its bad input, `grade-summary-fail` for the verdict over the configurations) |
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
| [doc/release.rst](doc/release.rst) | Release notes of 1.0 to 1.3 |
| [eco/](eco/) | ECO 1's patches of the RTL, reference model and testbench, and its plan on the layout |
| [runs/](runs/) | Table of runs and a record of each run that decided something |
