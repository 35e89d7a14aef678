.. ----------------------------------------------------------------------------
.. design_review.rst    Findings against the plan and their cover
.. ----------------------------------------------------------------------------

======================
Design review findings
======================

The plan was read against the requirements before design work, in two
rounds. Each finding below was shown by a concrete case. The table gives the
case, its severity, the fix made to the plan or the reason for none, and the
bench run or layout run that covers it. Bench runs are named by their
plusargs (for example ``test=ecc``), and layout runs by their record in
runs/.

1 First round
=============

The findings of the first round are listed below.

=====  ======================================  ========  ====================================  ================================
Ref    Failing case                            Severity  Fix                                   Covered by
=====  ======================================  ========  ====================================  ================================
DR-1   Outline sized from 6,000 um2 of cells;  Serious   Cell area re-estimated, utilization   runs/001_trial_floorplan.rst,
       at 3,500 um2 the 4:1 core is 84.2 um              defined as the sign-off counts it,    scripts/check_floorplan.py in CI
       tall, under the 84 um banks                       arrangement A or B by core height
DR-2   The kit marks scan flops and ICG cells  Serious   Own don't-use list keeps SDFHx* and   flow/4_scan_swap.tcl,
       don't-use and has no test_cell groups,            ICGx*; own swap after the floorplan   flow/6_scan_stitch.tcl, chain
       so no flop would be scanned                       and stitch after global placement     check in CI, scan shift simulation
DR-3   Status in the hop field; busy answer    Serious   Separate status field, hop counts     ``test=ring``
       overtaking done; a full ring starves              from the responder, one request
       responses                                         outstanding on the ring
DR-4   A CRC seed cannot separate keys that    Minor     Seed dropped; four fixed polynomials  ``test=rehash``
       collide, since the CRC is linear                  by hash select
DR-5   An overflowed rule lost to profile 3    Minor     Home profile in each overflow entry,  ``test=overflow``
       at equal rank                                     order by {rank, home}
DR-6   Gated configuration kept its value      Minor     Synchronized reset in the enable of   ``test=reset_core``, four-state
       through a core reset with no write                every gate whose registers reset      reset simulation
DR-7   Own macro models held read data after   Minor     Models drive random data after a      Mutants on chip enables,
       a disabled edge, hiding a stuck chip              disabled edge                         ``test=lookup``
       enable
DR-8   About 34,000 placed instances against   Minor     None beyond the requirements' rule:   runs/000_trial_synthesis.rst
       about 50,000 planned                              count at first synthesis, set
                                                         PROFILES, correct the planned size
=====  ======================================  ========  ====================================  ================================

One finding was raised and not taken. It held that a script of the
project's own for clock skew and insertion delay copies a check of the
sign-off command. The command's clock figures count only registers, while
this block's skew and insertion must include the clock pins of the ten
macros, so the script reports figures that the command does not produce.

2 Second round
==============

The second round worked reset and table cases through the plan. Each case
was first run on the design as it stood. The table gives the outcome.

=====  ======================================  ========  ====================================  ================================
Ref    Failing case                            Severity  Fix                                   Covered by
=====  ======================================  ========  ====================================  ================================
DR-9   The reset synchronizer output falls     Serious   Two plain flops after each            ``test=reset_core``,
       between clock edges, so flops and                 synchronizer drive every synchronous  ``test=reset_both``, timing of
       macro enables can take a core reset on            reset and gate enable; both edges     the reset paths at sign-off
       different edges mid-write                         are timed; length counted in the
                                                         minimum reset
DR-10  A command waiting under full load       Serious   The core holds the open command       ``test=reset_ring``
       outlasts a ring reset; the cleared                through a ring reset and the node
       node takes a new request and the old              answers busy until it has acted;
       completion answers it                             the old response is dropped
DR-11  A read with raw clear that returned     Minor     Reads with raw clear return           ``test=ecc``
       stored bits lets a read-modify-write              corrected data bits and per-way
       seal a flipped key bit under new check            status; raw set returns stored bits
       bits
DR-12  A disabled profile's bank of random     Minor     Each probe carries its profile's      ``test=ecc``
       data flagged errors on most lookups               applies bit, which qualifies the
                                                         hit, res_error bit 0 and both
                                                         counters
DR-13  A bank and an overflow entry with the   Minor     Order by {rank, home, source} with    ``test=overflow``
       same rank and home had no stated                  the bank first
       winner
=====  ======================================  ========  ====================================  ================================

3 Closure
=========

The third round read the signed-off layout of run 005, its constraints,
records and README against the requirements. Each finding below ends in a
run or a test. None called for an RTL change.

=====  ======================================  ========  ====================================  ================================
Ref    Failing case                            Severity  Fix                                   Covered by
=====  ======================================  ========  ====================================  ================================
DR-14  The latency goal named                  Minor     The locked limits now name            ``signoff run --only
       bench_max_latency_cycles, the largest             bench_latency_cycles, the figure      bench,placement,goals``: three
       over the runs, not the figure that the            that the bench prints, and add the    goals with their figures,
       bench prints; the outline was not a               die area goal of 32,413 um2           runs/008_final_signoff.rst
       goal
DR-15  The floorplan derived the core from     Minor     Core and die fixed in the flow        Floorplan stop seen on a core of
       the netlist's cell area, so any                   settings; the floorplan stops if      330.048 um (54.1%),
       netlist change moved the outline                  the starting utilization leaves       ``make utilization``
                                                         52% +/- 1 point
DR-16  Every probe sits in the centre, so      Serious   Trial of each probe held in its       runs/006_probe_regions.rst,
       each bank's address and read data                 bank's channel: global routing        specification, section 6.3
       cross up to 140 um over the macros,               overflowed by 9,632 tracks and the
       against the planned data flow                     address path lost 11 ps, so the
                                                         present layout stays and section
                                                         6.3 describes it
DR-17  Clock skew with the macros 29.3 ps at   Serious   Leaf clusters of 15 um in place of    runs/007_clock_skew.rst,
       SS against 30 ps, so one ECO round                25 um; gate copies tried and          ``make clock-tree``: 22.1 ps at
       could cross the limit                             rejected (31.6 ps)                    SS, 20.0 ps at FF
DR-18  No record of the signed-off run with    Minor     Record with the worst paths, the      runs/008_final_signoff.rst,
       its paths, stages and exceptions                  report's lines and every exception    ``make stage-slack``, ``make
                                                         with its endpoints                    exception-endpoints``
DR-19  Counter saturation at 2^32 - 1 never    Minor     Unit testbench that presets each      tb_counter_saturation with two
       reached                                           counter near the top                  planted faults
                                                                                               (tests/unit/run.sh)
DR-20  The simulator silently dropped a        Minor     Reduced to a case of eight stores;    tests/cases/lost_store.sv,
       whole-queue store in one bench case,              every dropped store of the bench      ``scripts/lost_store.sh
       and the other stores were not                     listed from the optimizer's trace:    --bench`` and its planted fault
       examined                                          none                                  in CI
DR-21  No reset test was said to start from    Minor     None needed: the sign-off's           Sign-off gatesim, reset runs
       random register contents                          gate-level runs repeat every bench    from three random starts and
                                                         run from three random starts and      ones; ``make reset-four-state``
                                                         all ones; stated in the
                                                         verification document
DR-22  Workload power gives the macros         Minor     Both figures stated as estimates,     README, integration notes,
       50.7 mW from their typical view,                  with the analysis that used each      section 5
       while IR drop uses the specified
       21 mW, and neither said so
=====  ======================================  ========  ====================================  ================================


4 Release 1.1
=============

The findings below come from the hand-off of release 1.0, read as the next
blocks and a chip team would use it. Each ends in a run, a test or a view.
None called for an RTL change.

=====  ======================================  ========  ====================================  ================================
Ref    Failing case                            Severity  Fix                                   Covered by
=====  ======================================  ========  ====================================  ================================
DR-23  The finish stage's drop, 144 mV at      Serious   Estimate at TT at the workload's      runs/010_drop_analysis.rst,
       SS with default activity, was 23                  mean rate with the specified macro    ``make drop-maps``
       times the sign-off's and elsewhere,               power, fed over the M9 pins; M8
       and the north 15.4 um of the core                 straps centred on the core
       had no M8 strap
DR-24  The Liberty views gave the cells'       Minor     Footprint of the die as area in       ``[[rebuilt]]``, ``make
       area, 15,492 um2, not the block's                 each corner                           views-readback`` and its
       footprint                                                                               planted fault
DR-25  The cycle in which a DEFAULT_SUBIF      Minor     Rule stated at the ports from the     ``test=commands`` (ten ring
       write takes effect was checked only               ring edge that takes the request,     phases, two close),
       within its request and response                   with a one-edge window for a          ``test=reset_core``, two
                                                         request close before a core edge      planted faults
DR-26  The edge at which a core reset clears   Minor     Rule stated at the outputs: results   ``test=reset_core`` (nine pin
       the outputs was checked within three              at the first three edges, none from   times, two close),
       edges                                             the fourth, the fifth when the pin    ``test=reset_both``, two
                                                         falls close before the first edge     planted faults
=====  ======================================  ========  ====================================  ================================


5 Release 1.3
=============

5.1 Plan
--------

The findings below were raised against the plan of release 1.3, its pin
plan, spare cells and ECO 1, before the work began. Each ends in a run, a
test or a check.

=====  ======================================  ========  ====================================  ================================
Ref    Failing case                            Severity  Fix                                   Covered by
=====  ======================================  ========  ====================================  ================================
DR-27  A spare flop with its clock tied is an  Serious   The endpoint check sets aside the     Base flow of both grades
       unclocked endpoint, so every stage                spare flops alone, by name, with      (runs/016), ``make
       from detailed placement on stops on               their count equal to the number       endpoint-check-fail`` in CI
       it                                                placed, and still stops on any
                                                         other
DR-28  An incremental route rips up            Serious   The ECO's nets are routed in a        ``[frozen]`` and goals of both
       neighbouring nets and clock trunks,               scratch design in which every other   ECO configurations, the other
       which a metal-only ECO cannot mend                net is held as special wiring, and    nets' wiring compared in
                                                         only their wires are spliced back     runs/017, clock-tree check on
                                                                                               both ECO'd layouts
DR-29  Gating the winner in front of the       Medium    Each candidate's hit is cleared at    Slack of both ECO
       MERGE registers puts a spare gate on              the GATHER register inputs, and the   configurations, slack
       paths with +40 to +50 ps                          RTL patch puts it in that cycle       correlation on the ECO'd
                                                                                               layouts (runs/017)
DR-30  A base test expects a hit beside an     Medium    The ECO's bench patch changes each    The ECO's bench, which fails on
       uncorrectable way, which ECO 1 makes a            base expectation that ECO 1           the base rule (planted fault
       miss                                              changes, and runs/017 lists them      base_merge_rule)
DR-31  A locked testbench fails the lock       Medium    The testbench left the lock before    Lock check in CI on the
       check on any correction                           its correction                        corrected testbench
DR-32  Each view's header names its build      Minor     The abstracts are compared by         ``make abstract-check`` and
       folder, so abstracts compared as text             outline, pins and obstructions        its bad input in CI
       differ between grades
=====  ======================================  ========  ====================================  ================================

5.2 ECO 1
---------

ECO 1 changes the merge rule, so it was reviewed once before the patch was
written, from the specification and the change alone, apart from the work
on the patch. The review worked the cases below through the
changed rule with concrete values, cycle by cycle. The cases in the plan
came first (DR-33 to DR-40). Each row gives the case, what the review found,
and the fix or the bench case of ``test=eco_miss`` that covers it
(verification document, section 1.6).

=====  ======================================  ========  ====================================  ================================
Ref    Case                                    Severity  Finding and fix                       Covered by
=====  ======================================  ========  ====================================  ================================
DR-33  An uncorrectable way beside a hitting   None      A miss on DEFAULT_SUBIF with          eco_miss case 1; ecc run's
       way of the same profile                           res_error 2'b01 and one count;        changed expectation
                                                         both ways bad and ways swapped alike
DR-34  Beside a winning overflow entry of      None      A miss at ranks 2, 9 and 5. A finer   eco_miss case 2
       lower rank                                        rule that keeps a provably better
                                                         winner needs about 42 compares, too
                                                         many for spare cells
DR-35  Beside a winning bank of another        None      A miss, whatever the ranks            eco_miss case 3
       profile
DR-36  A bad way in a profile that does not    Medium    Holds only if the flag is qualified   eco_miss case 4; planted fault
       apply                                             by the profile applying in CHECK.     with an unqualified flag
                                                         It is (candidate_uncorrectable in
                                                         lir_bank_probe)
DR-37  A single-bit error                      None      Corrected and no miss. The text says  eco_miss case 5
                                                         "uncorrectable", not "double-bit"
DR-38  A DEFAULT_SUBIF write in the merge      None      The value of the merge cycle, since   eco_miss case 6 (ten phases);
       cycle                                             the default is still selected in      planted fault that takes it at
                                                         MERGE                                 GATHER
DR-39  An entry write to the row in the same   None      Commands use idle slots only, so the  eco_miss case 7
       cycle                                             write falls between two lookups,
                                                         which take the old and the new row
DR-40  The core reset edge                     Minor     Results at edges 1 to 3 as before.    eco_miss case 8; interface
                                                         After release DEFAULT_SUBIF reads     document, section 2.7
                                                         zero, so software writes it before
                                                         enabling profiles
DR-41  Idle slots with a bad row               None      No result and no count                eco_miss case 9
DR-42  A GATHER register that holds a value    Medium    Only the seven hit registers depend   eco_miss case 10,
       derived from the ungated hits                     on the hits; rank and subinterface    eco/eco1_plan.tcl
                                                         are selected in MERGE. The plan
                                                         lists the registers
DR-43  Back-to-back lookups                    Minor     A one-cycle skew of the flag would    eco_miss case 11; planted fault
                                                         gate the next lookup                  with the flag a cycle late
DR-44  The DEFAULT_SUBIF record itself bad     Minor     As any record read: corrected, or     eco_miss case 12
                                                         returned as stored with res_error
                                                         bit 1
DR-45  res_error bit 0 and res_hit             Minor     Bit 0 now always comes with a miss;   Assertion in every run, eco_miss
                                                         an attribute error alone does not     case 13
                                                         force one
DR-46  BANK_UNCORRECTABLE                      None      Counts a lookup once, however many    eco_miss case 14
                                                         ways were bad
DR-47  One bad way blocks its row              Medium    Every applying lookup of that row     eco_miss case 15; interface
                                                         misses until the row is rewritten,    document, section 2.7
                                                         also keys served elsewhere. Stated
DR-48  Read, edit and write back of a row      Medium    Raw clear seals the damage and the    eco_miss case 16; interface
       with a bad way                                    way can hit silently. Section 5.3     document, section 5.3; listed
                                                         now tells software to rewrite it      in the verification limits
DR-49  The documents after the change          Medium    Interface sections 1.1, 2.4, 2.7,     Documents of release 1.3
                                                         2.8 and 5.3, specification sections
                                                         2 and 9 rewritten
DR-50  Scan, test mode and the flow            Minor     No flop is added, so the chains are   Scan shift and equiv on both
                                                         unchanged. The project has no ATPG    ECO'd layouts, sign-off slack at
                                                         patterns to regenerate                SS and FF (runs/017)
DR-51  PROFILES below 6                        Minor     The RTL patch covers PROFILES; the    eco_miss case 19 (the highest
                                                         metal ECO exists for 6 only           profile)
=====  ======================================  ========  ====================================  ================================


6 Four-profile derivative
=========================

The findings on the plan of the four-profile derivative (the architecture,
section 11) are given below, numbered on from section 5. Each ends in a
run, a check or a test, and none eased a requirement.

=====  ======================================  ========  ====================================  ================================
Ref    Failing case                            Severity  Fix                                   Covered by
=====  ======================================  ========  ====================================  ================================
DR-52  Twelve macros with pins on one edge     Serious   Pin-access gaps without rows, 12.13   runs/020_p4_edge_trial.rst
       need six gaps. With 2 um keep-outs and            to 12.18 um wide, about 780 vertical  (trial), ``make DERIVATIVE=p4
       the 14 um shortest row a gap holds                tracks against the 268 nets of a      floorplan-check`` items macros
       cells only from 18 um, and six such               bank pair. All logic in the band, no  and spare cells
       gaps need 108 um, more than the core              end strips, spare grid over the band
       leaves beside 200.6 um of macros                  (specification, section 10.2)
DR-53  The die, about 318 x 79 um against      Serious   Own chip slot, neighbours placed      Integration notes, section 8,
       360.5 x 89.9 um, leaves gaps in a base            against views/p4/segrel_lir.lef.      floorplan check items side slots
       slot, and its side pins stand 1.8 to              Ports, order, latency and protocol    (east pins on their west twins'
       8.7 um off the base's, so ring and                kept. East slots repeat the west      slots) and pin plan against
       scan pins no longer abut a base                   slots, so ring and scan abut between  views/p4/segrel_lir.lef
                                                         derivatives only
DR-54  The model fixes PROFILES at 6 and       Medium    Model and testbench take PROFILES     Every bench run and the seed
       expects a command to bank 4 to                    from the design file's LIR_PROFILES.  sweep at four profiles, mutants
       complete, where the RTL answers bad               The ECO 1 tables are built for any    on the derivative's
       address. The ECO 1 bench patch has                count, and its cases use profiles 0   configuration (see
       six-entry tables and writes profiles 4            to 3 and the highest                  doc/verification.rst, section 5 on
       and 5, so it does not elaborate at                                                      the derivative)
       four profiles
DR-55  Only two attribute macros face one      Medium    Attribute pairs either side of the    Specification, section 10.2,
       gap, so the other pair's 64-bit read              centre spacing, fetch, ECC and        ATTR slack at placement
       data crosses about 37 um to the 4:1               result logic above them in the        (runs/020), the derivative's
       select                                            middle of the band, about 32 um from  sign-off timing (run 021)
                                                         each gap to a select between them.
                                                         The crossing is carried in the FETCH
                                                         and ATTR budgets
=====  ======================================  ========  ====================================  ================================


7 Release 1.5
=============

Release 1.5 lays every configuration out again from the frozen RTL, with
design-rule limits, a capture mode, shift and capture timing models in the
views and the derivative named segrel_lir_p4 in its views. The findings
are numbered on from section 6, and the release run is run 027. None
called for an RTL change. The 1000 ps base's post-CTS slack correlation,
which run 027 leaves open, is listed in the release note (section 3.4).

7.1 Plan
--------

The findings below come from the reading of the hand-off corrections plan,
before the layouts were made again.

=====  ======================================  ========  ====================================  ================================
Ref    Failing case                            Severity  Fix                                   Covered by
=====  ======================================  ========  ====================================  ================================
DR-56  In capture, test_mode takes ring_rst_n  Serious   Capture bounds ring_rst_n into        The sign-off's capture mode:
       through the ring reset's bypass into              core_clk by a maximum delay of its    crossings, constrained, hold and
       the table engine's core_clk lir_sync.             own and a synchronizer entry limited  removal at FF, in every
       The reset crossing entry covers func              to capture. The layout's constraints  configuration; run 027
       only, and the locked limits make                  keep removal at the reset
       ring_rst_n a ring_clk port in capture,            synchronizers, so the flow repairs
       so the crossings and constrained                  hold and removal for capture too
       checks fail in every configuration.
       Each reset pin reaches its
       synchronizers' clear through little
       more than its input buffer, 10 to
       15 ps, against about 19 ps of removal
       and 8 ps of uncertainty at FF, and the
       flow keeps test_mode low, so it never
       repairs capture
DR-57  M9 straps run to the die edges and fed  Serious   The grid stays, its straps 2.15 um    Integration notes, section 5,
       there alone: each 1.6 um strap, about             inside the north and south edges.     against the sign-off's IR
       22 ohm end to end and carrying about              The chip feeds them from its pad      report; run 027
       5 mA, drops about 14 mV before the                layer through V9, and the
       inner M8 pairs, the whole 2% budget.              integration notes give the strap
       Abutted copies cannot share one grid,             positions, the feed-point pitch and
       since 360.504 um is not a multiple of             the IR split
       the 21.6 um pitch
DR-58  ECO 1 made again on new bases cannot    Serious   Spare mix and the ECO's repeater      Specification, section 6.6; the
       meet a tighter transition limit. At SS            span derived from the new limit       sign-off's electrical checks and
       a NAND2x1 or NOR2x1 spare reaches                 before the bases are laid out. The    frozen goals of both ECO
       about 170 ps at 11.5 fF (about 50 um              spare buffer becomes a BUFx4, which   configurations; run 027
       of wire) and a BUFx2 about 168 ps at              reaches 150 ps at about 40 fF, and
       23 fF. ECO 1's clearing net spans 62              each long new net is driven by the
       to 73 um with seven loads and once                spare buffer nearest its driver. The
       reached 349 ps, and a metal-only                  ECO's frozen goals follow its new
       change can neither resize nor add a               plan
       cell
DR-59  A shift model written with scan_en      Serious   Shift model written with scan_en      ``make views-readback`` and
       held at the port loses the chains'                free, and a capture model. The        ``make views-readback-fail``;
       arcs, because an ICG with its test                read-back checks their arcs and must  run 027
       enable held high passes no rising edge            be seen to fail once on a model
       in OpenSTA. No model carries capture's            without them
       reset arcs
DR-60  Renaming the derivative breaks the      Serious   Renamed in its views step after the   XOR and equivalence of the
       checks that name its top                          sign-off. The renamed GDS is proved   renamed derivative; ``make
                                                         equal by XOR and the renamed netlist  views-readback`` on views/p4/;
                                                         by equivalence, and the Liberty       run 027
                                                         libraries get names of their own
=====  ======================================  ========  ====================================  ================================

7.2 Release 1.4 hand-off
------------------------

The findings below come from reading the views, constraints and records of
release 1.4 as a chip team would use them.

=====  ======================================  ========  ====================================  ================================
Ref    Failing case                            Severity  Fix                                   Covered by
=====  ======================================  ========  ====================================  ================================
DR-61  The derivative's views name it as the   Serious   Named segrel_lir_p4 in its views, as  XOR and equivalence of the
       base: the LEF macro and the Liberty               DR-60 gives                           renamed derivative; ``make
       cell are segrel_lir for both outlines,                                                  views-readback`` on views/p4/;
       so a chip that holds both cannot tell                                                   run 027
       them apart
DR-62  No design-rule limits: every net was    Serious   constraints/limits.sdc sets 150 ps    The sign-off's electrical checks
       held only to the kit's 320 ps default.            for data, 60 ps for clock paths,      in every mode and configuration;
       On release 1.4's 1000 ps base at SS,              60 fF and a fanout of 32 in every     run 027
       measured on the flow's own extraction,            mode, and the flow repairs to them
       3,978 data pins exceed 150 ps, 294                (specification, section 7.3)
       exceed 200 ps and 13 exceed 250 ps.
       The worst is 358 ps on a gate
       output, bank write data reaches
       276 ps at the macros' wd_in pins and a
       hold buffer input 286 ps
DR-63  Capture was untimed: the constraints    Serious   Capture mode in                       The sign-off's capture mode:
       held func and shift only, so no mode              constraints/capture.sdc: both clocks  crossings, constrained, hold and
       timed a capture cycle with scan_en low            10 ns, scan_en 0, test_mode 1, both   removal at FF; run 027
       and test_mode high, nor the reset                 resets free as ports of their clocks
       paths that it opens                               (specification, section 5.1)
DR-64  No shift or capture timing model: the   Medium    Shift and capture models in the       ``make views-readback`` and
       Liberty views model func alone, so a              views of every configuration,         ``make views-readback-fail``;
       chip cannot time the block in test                written as DR-59 gives                run 027
       from its views
DR-65  The supply hand-off was unstated: the   Medium    Integration notes, section 5: the     The integration notes against
       integration notes gave the straps but             straps of each outline, the feed      the sign-off's IR report;
       not how the chip feeds them, the                  through V9 from the pad layer, the    run 027
       feed-point pitch that the block's IR              feed-point pitch and the IR split at
       figure assumes, or the split of the               TT and SS
       drop at the SS corner
DR-66  The correlation record hid the repair   Medium    The correlation table gives the       The correlation table in
       on global routes. It compared the                 slack on global routes before and     doc/correlation.rst; release 1.5
       post-CTS slack with the signed-off                after repair for every configuration  run
       slack alone, while the derivative's
       worst setup went from -180.4 ps to
       +19.2 ps at the repair on global
       routes (run 024)
=====  ======================================  ========  ====================================  ================================


8 Release 1.6
=============

Release 1.6 lays every configuration out again from the frozen RTL and ECO
1's patches, with the repair after the tree limited to what fails. The
findings are numbered on from section 7, and the release run is run 029.
None called for an RTL change.

8.1 Plan
--------

The findings below come from the reading of the post-CTS correlation plan,
before the layouts were made again.

=====  ======================================  ========  ====================================  ================================
Ref    Failing case                            Severity  Fix                                   Covered by
=====  ======================================  ========  ====================================  ================================
DR-67  Hold repair after the tree changed as   Serious   The tree stage pads hold to 10 ps as  Hold at FF in every mode and
       much as the sizing it replaced. On the            before. The rounds on global routes   configuration at sign-off; the
       1000 ps base the global routes read               judge hold on the tree's own          hold buffers of each step in the
       +2.5 ps of hold at FF before repair,              estimate, whose clock arrivals the    changes reports of each stage;
       yet round 1 put in 1,268 hold buffers             routed block keeps, and pad only      runs/028 and 029
       for 158 ends under the 10 ps margin,              ends under a 4 ps floor, and setup
       and in run 026 such buffers moved the             is timed again once the buffers are
       worst setup path by 80 ps once legal              legal. Padding to 22 ps at the tree
                                                         took the 900 ps grade's tree figure
                                                         to +0.4 ps
DR-68  Repairing only failing paths might not  Serious   The global-route stage alone was run  runs/028 (+13.2 ps and +20.4 ps
       close the 900 ps grade and the                    in the failing-path mode on run       after repair); each
       derivative, which read -25.4 ps and               027's tree databases of both before   configuration's slack
       -268.6 ps on global routes before                 any rebuild; setup stayed positive,   correlation in run 029
       repair                                            so the tree stage keeps its own
                                                         sizing
DR-69  The per-layer values cannot stay fixed  Serious   Repair policy and routing set-up      RC and slack correlation of
       while the repair and the routing                  settled first, then the new layouts   every configuration in run 029
       change: release 1.5 met the slack                 judged by correlation section 5.3:
       figure with M2 16% off, and met RC and            the base, within 6.0% on every
       missed the slack figure after the                 layer, keeps its values, and the
       refit                                             derivative, 22.0% off on M7, was
                                                         fitted once and rebuilt from global
                                                         placement; both figures judged on
                                                         the same layouts
DR-70  The failing-path mode and the global-   Serious   The tool's options, and its wiring    doc/flow.rst, section 1.1; a
       route estimate's settings are options             check, in tools/layout_options.tcl,   search of flow/ and scripts/ for
       of the layout tool, not of OpenROAD,              named by tools/tools.mk and listed    the tool's own commands
       and two such options already stood in             in tools/README.rst; flow/stage.tcl
       flow/                                             sets them empty for another tool;
                                                         the flow document states the rule
                                                         without the tool
DR-71  Repairing only nets over a limit would  Serious   Design-rule repair keeps its 10% in   The sign-off's electrical
       give up the share kept in hand: with              hand after the tree, as the one       checks; the routed miss counts
       10% in hand, 62 slew misses still                 stated exception, judged by the       of run 029 against run 027
       reached global routes and 10 reached              routed miss count against run 027's
       routing in run 027
=====  ======================================  ========  ====================================  ================================

8.2 Release 1.5's layouts
-------------------------

The findings below come from a reading of release 1.5's build (run 027)
and the trials of run 028.

=====  ======================================  ========  ====================================  ================================
Ref    Failing case                            Severity  Fix                                   Covered by
=====  ======================================  ========  ====================================  ================================
DR-72  The flow sized the whole block again    Serious   Setup repair after the tree changes   the changes reports of each
       after the post-CTS figure was taken:              the cells of failing paths alone      stage; the path split of
       the second repair round on global                 (DR-70), and each repair step         correlation section 8; run 029
       routes resized 2,684 cells of the 1000            records what it changed
       ps base, 1,609 up, 259 down and 816 to
       another threshold voltage, most on
       paths that met, and 17 of the 23 cells
       of the worst path after the tree
DR-73  The pending row gave half the cause of  Medium    Cause corrected in correlation        Correlation section 8; run 029
       the 1000 ps miss: it named the global             sections 6.2 and 7 and in runs/026;
       routes' slow wires and not the whole-             the pending row went with the miss
       block sizing that followed them
DR-74  The estimate on global routes depended  Serious   Each repair round starts from the     scripts/route_session.tcl in
       on the session: the stage read the 900            routes saved before it, and the       every layout; make route-
       ps grade's worst setup 6.7 ps (round              stage ends by timing its saved        session-fail; runs/028
       2) and 8.4 ps (round 1) better than a             routes in a fresh session, which
       fresh session on the database it saved            fails on a difference over 0.5 ps
=====  ======================================  ========  ====================================  ================================

8.3 Release run
---------------

The finding below comes from the release run of 1.6.

=====  ======================================  ========  ====================================  ================================
Ref    Failing case                            Severity  Fix                                   Covered by
=====  ======================================  ========  ====================================  ================================
DR-75  No layout stage judges the register     Serious   None in this release: the miss        make clock-tree on every
       skew: the derivative's routed core_clk            stands in signoff/pending with its    configuration; run 029
       skew with the macros reached 32.7 ps              cause, and the released layout
       at SS against 30 ps, with 18.3 ps at              stands
       the tree, and only the project's
       clock-tree check found it, because the
       stages stop only on a macro clock pin
       far from the registers' mean
=====  ======================================  ========  ====================================  ================================

9 Release 1.7
=============

Release 1.7 changes the clock nets' routing set-up, gives the tree stage a
fitted clock estimate, stops each stage on the register skew and keeps a
hold allowance for flat timing at the top. The findings are numbered on
from section 8. The trials are run 030 and the release run is run 031.
None called for an RTL change.

9.1 Plan
--------

The findings below come from the reading of the hand-off margins plan,
before any layout was changed.

=====  ======================================  ========  ====================================  ================================
Ref    Failing case                            Severity  Fix                                   Covered by
=====  ======================================  ========  ====================================  ================================
DR-76  A skew stop taken from release 1.6's    Serious   The clock routing was settled first,  The stage table's skew column in
       growth would halt the derivative at               and each stage's stop taken from the  runs/030 and 031; make clock-tree
       the tree: 18.3 ps grew to 32.7 ps, so             growth after it on that set-up's      on every configuration; make
       a stop at 30 ps less the growth lay               trial layouts, per grade; the rounds  skew-stop-fail
       below the builder's 20 ps target, and             on global routes judge it on the
       the global routes read FF skew 6 to 12            tree's estimate; the builder's
       ps high                                           target (15 ps) lies below every tree
                                                         stop
DR-77  The clock wire estimate had no          Serious   Clock rows in the RC correlation (R   make rc-correlation on every
       target: the late trunk read 11.4 fF               and C per routed um, routed over      configuration, rc-correlation-
       against 7.2 fF, and the RC fit left               estimated length) held within 10%;    fail
       clock nets out                                    the tree stage prices clock trunks
                                                         from that fit
DR-78  Padding hold at the tree to the         Serious   Clock routing fixed first; the tree   The 900 ps tree stage at 12 ps in
       allowance would cost the 900 ps grade             pads to 12 ps and the global routes   run 030 (+24.7 ps setup); hold
       its setup: 16 ps at the tree took it              to 8 ps, and the ECO stage pads the   buffers of each step in the
       from +23.6 to +1.3 ps in run 028                  few ends under the routed floor       changes reports
DR-79  A refit after the margins were set      Serious   In order: routing trials, RC check    runs/030; the RC correlation of
       would invalidate them: a clock rule               of M2 to M7 on the trial layouts      every configuration in run 031
       changes the signal routing on M6, and             (all within 7.9%, no refit), clock
       the 900 ps ECO's M7 already read 6.2%             fit, then stops and margins, then
                                                         the rebuild
DR-80  ECO 1 can neither pad hold nor mend     Serious   Each base keeps room for its ECO in   The ECO configurations' hold and
       skew, yet moved skew by up to 1.4 ps              both figures (1.4 ps of skew in the   clock-tree checks in run 031;
       and hold by 0.1 ps in run 029                     stops, 0.6 ps of hold in the routed   eco-wiring
                                                         floor); ECO 1's route stops if it
                                                         would route a clock net again
DR-81  The floor was judged on an extraction   Minor     The routed floor is the allowance     Hold at FF in every configuration
       that reads hold high, and the routed              plus the measured offset (up to 1.6   at sign-off
       round ran only below zero                         ps) plus the ECO's change; the ECO
                                                         stage runs a round whenever hold is
                                                         under it
=====  ======================================  ========  ====================================  ================================

9.2 Release 1.6 reading
-----------------------

The findings below come from the reading of release 1.6 that opened this
release.

=====  ======================================  ========  ====================================  ================================
Ref    Failing case                            Severity  Fix                                   Covered by
=====  ======================================  ========  ====================================  ================================
DR-82  No stage after the tree judged the      Serious   Every stage from the tree on reports  The stage table's skew column;
       register skew, so the derivative's                the skew and stops above its stop;    make skew-stop-fail; runs/030
       32.7 ps was first seen in the release             the ECO stage mends a late branch
       run                                               on the routed wires
DR-83  The release note handed the flat-       Serious   The block keeps a 6.8 ps allowance,   Integration notes, section 2.1;
       timing hold risk to the chip instead              measured by a flat trial, in every    make flat-trial; hold at FF at
       of keeping the margin: signed-off hold            configuration                         sign-off
       was +3.6 ps against a 4 to 6 ps flat
       loss
DR-84  The release commit's own make signoff   Medium    The release run of 1.7 is one make    runs/031 and the README
       was not repeated after the pending row            signoff on the release commit, whose
       was added                                         verdict the README quotes
=====  ======================================  ========  ====================================  ================================

9.3 Trials
----------

The findings below come from run 030's trials.

=====  ======================================  ========  ====================================  ================================
Ref    Failing case                            Severity  Fix                                   Covered by
=====  ======================================  ========  ====================================  ================================
DR-85  The tree stage's clock setting did      Serious   The fitted values reach the trunks    tools/README.rst, section 6;
       nothing: the layout tool prices clock             through the tool's hook; the clock    the clock rows
       trunks by their routing layers and                rows judge the estimate that the
       leaf nets by the signal values, and               tree stage makes
       ignored ``set_wire_rc -clock``
DR-86  The spacing rule on every trunk sent    Serious   The rule goes only to trunks whose    The global-route stage's log of
       trunks round the banks of both                    pins span no macro, and global        each trunk that lost its rule;
       grades, where M6 alone runs                       routing takes it off any trunk        runs/030
       horizontally (210 um for pins 71 um               routed over 1.3 times its estimate
       apart)
DR-87  Making every cell of the late branch    Medium    Each step is timed on the routed      The ECO stage's log; runs/030
       stronger at once made the derivative's            wires and kept only where the skew
       skew worse (28.6 to 32.0 ps), since a             falls
       stronger gate loads its driver
=====  ======================================  ========  ====================================  ================================

10 Release 1.8
==============

Release 1.8 mends the ring reset's handshake in the RTL of every
configuration and narrows a capture-mode crossing entry to the registers
that its reason names. The new layouts then needed three changes of the
flow (DR-91 to DR-93). The findings are numbered on from section 9. The
trial and the release run are run 032.

10.1 Ring reset and layouts
---------------------------

The findings below come from the reading of the ring reset's handshake and
of the crossing entries (DR-88 to DR-90), and from the layouts of run 032
(DR-91 to DR-93).

=====  ======================================  ========  ====================================  ================================
Ref    Failing case                            Severity  Fix                                   Covered by
=====  ======================================  ========  ====================================  ================================
DR-88  A write that the node sampled at the    Serious   The ring reset state comes from a     ``test=reset_ring`` (writes at E1
       second ring edge after ring_rst_n fell            ring node register that follows the   and E2); scripts/exact_faults.sh
       was taken and lost. The node raised               node's reset one edge later, so it    with ring_state_from_retime.patch
       request at the edge at which the ring             falls at the edge that clears         (fails), request_sync_late.patch
       reset state fell, and the core opened             request, and request is never high    and ring_state_sync_late.patch
       a request only while its synchronized             while it is low                       (pass)
       copy of that state was high, so two
       separately synchronized levels decided
       the outcome
DR-89  Other levels that cross apart and meet  Medium    None needed, by the reasoning below   Reasoning only, except the
       again could decide an outcome                     the table                             request and ring state pair of
                                                                                               DR-88
DR-90  The capture entry of scheme other had   Medium    The entry names the five ring node    The sign-off's crossings check:
       no end point, so it would take any                registers that the pin resets         62 crossings under the entry in
       later crossing from ring_rst_n in                 through the bypass; the capture       capture, 2 under the capture
       capture without verification                      synchronizer entry went with its      reset entry, and one under the
                                                         crossing                              node_running entry in func and
                                                                                               in capture (run 032)
DR-91  The tree stage's skew stop sat 0.1 ps   Serious   The tree and global-route stages      runs/032; the stage table
       above release 1.7's own 900 ps tree,              stop at the routed stop of 28.3 ps
       and halted the mended RTL's tree at
       23.7 ps, which routed to 28.5 ps and
       left the ECO stage at 24.5 ps
DR-92  The 1000 ps grade's post-CTS slack      Serious   The tree's hold padding keeps 30 ps   make slack-correlation on every
       with margin lay 27.2 ps under                     of setup with the margin where it     configuration (run 032)
       sign-off: the tree's hold padding took            can; a CTS margin of 0 was tried and
       the worst path from +28.6 to +22.7 ps,            made the padding take the path to
       and the repair on global routes won it            +3.8 ps
       back
DR-93  A clock pin of the 900 ps grade's       Medium    The ECO round makes a clock cell      The ECO stage's log; make
       routed layout read 60.38 ps against               that drives a pin over the limit the  drv-report and the sign-off's
       the 60 ps limit, and five ECO rounds              next size stronger                    electrical check (run 032)
       left it, since repair_design leaves
       clock nets alone
=====  ======================================  ========  ====================================  ================================

The reasoning of DR-89 covers each pair of levels that cross separately and
are read together. In the ring node, the core's acknowledge, done and reset
state pass one lir_sync, bit by bit, so two of them can resolve one ring
edge apart.

- Acknowledge and done fall together when the core goes idle. Where
  acknowledge is seen low first, the node can open the next request at the
  following edge, which is the edge at which done is seen low, so a stale
  done never ends the new request.
- At a core reset, acknowledge and done fall as the reset state rises. An
  open request keeps the node busy on its own, and it is answered in reset
  when the state arrives. A request taken between the two is answered in
  reset one edge later. Either way the master sees in reset.
- A completion and a core reset less than a ring cycle apart are answered
  done or in reset, by which the node sees first. The interface document
  (section 3.2) allows both.

In the core, the request and the ring reset state both come from ring node
registers, and request implies the state at every ring edge. At a ring
reset the state falls at the edge that clears request, a ring cycle or more
after request rose, so with the core period under half the ring period the
request has been captured. At the release both can rise at the same edge,
and where the state is seen a core cycle later, the capture comes a core
cycle later with the same outcome.
