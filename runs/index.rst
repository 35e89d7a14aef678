.. ----------------------------------------------------------------------------
.. index.rst    Table of the block's runs
.. ----------------------------------------------------------------------------

==========
Runs table
==========

Each run that decided something has a record beside this table. Slacks are
at SS for setup and FF for hold, from the sign-off command where the run
reached it, and from the flow's own timing otherwise. Overflow counts the
global router's gcell edges short of tracks, DRC counts the markers beyond
the rules that stock blocks break, and area is the standard-cell area
without taps and fill.

=====  ========  ===================  ==========  =====  ========  ========  =====  ===========  ========================
Run    Commit    Stage reached        WNS (ps)    TNS    Hold      Overflow  DRC    Area (um2)   Record
=====  ========  ===================  ==========  =====  ========  ========  =====  ===========  ========================
000    82d0236   Synthesis            +5 (est.)   0      --        --        --     3,647.4      000_trial_synthesis.rst
001    a9ca5a4   Detailed placement   +94.2       0      --        --        --     4,232.0      001_trial_floorplan.rst
002    7a560a9   Sign-off, FAIL       +50.4       0      +8.0      0         0      4,464.1      002_first_signoff.rst
003    adb6ce5   Sign-off, PASS       +68.2       0      +6.7      0         0      4,443.5      003_own_checks.rst
004    0830cca   Sign-off, PASS       +32.8       0      +8.5      0         0      4,472.2      This table and README
005    a216b15   Sign-off, PASS       +32.8       0      +8.5      0         0      4,472.2      This table and README
006    b9a7780   Global route, FAIL   +54.4 (CTS  0      --        500       --     --           006_probe_regions.rst
                                      est.)
007    9d32cf1   Timing and skew      +72.2       0      +9.3      0         0      4,484.9      007_clock_skew.rst
008    8929b16   Sign-off, PASS       +72.2       0      +9.3      0         0      4,484.9      008_final_signoff.rst
009    22bb381   Release, PASS        +72.2       0      +9.3      0         0      4,484.9      009_release.rst
010    0db6719   Sign-off, PASS       +63.1       0      +5.8      0         0      4,483.1      010_drop_analysis.rst
011    8144f94   Release, PASS        +63.1       0      +5.8      0         0      4,483.1      011_release.rst
012    4b56f22   CTS, 900 ps trial    +30.5 (CTS  0      +10.0     0 (GRT)   --     4,407.6      012_grade_900ps_trial.rst
                                      est.)                (CTS)
013    1fe687e   Sign-off 900 ps,     +23.7       0      +9.1      0         0      4,546.9      013_grade_900ps_first_run.rst
                 FAIL (record)
014    68d40b4   Grid and pin         +23.4 (900  0      +10.4     0         --     4,527.4      014_macro_stack_detours.rst
                 trials, both grades  ps, est.)
015    68d40b4   Release, PASS,       +36.9       0      +11.0     0         0      4,520.5      015_release.rst
                 1000 ps
015    68d40b4   Release, PASS,       +32.2       0      +10.0     0         0      4,527.4      015_release.rst
                 900 ps
016    2acd8a1   Sign-off, FAIL       +57.8       0      +7.8      0         0      4,577.9      016_base_1_3.rst
                 (record), 1000 ps
                 base
016    2acd8a1   Sign-off, PASS,      +41.8       0      +4.8      0         0      4,588.6      016_base_1_3.rst
                 900 ps base
017    cb7a310   Sign-off, FAIL       +57.8       0      +7.8      0         0      4,577.9      017_eco1.rst
                 (record), 1000 ps
                 ECO 1
017    cb7a310   Sign-off, FAIL       +41.8       0      +4.7      0         0      4,588.6      017_eco1.rst
                 (record), 900 ps
                 ECO 1
018    1ddb3f2   Release, PASS, both  +57.8       0      +7.8      0         0      4,577.9      018_release_1_3.rst
                 1000 ps
018    1ddb3f2   Release, PASS, both  +41.8       0      +4.7      0         0      4,588.6      018_release_1_3.rst
                 900 ps
019    baf4221   Synthesis,           -172.0      -584   --        --        --     2,667.4      019_p4_synthesis.rst
                 derivative           (est.)
020    baf4221   Global route, both   +23.0 (GRT  0      +10.3     0 (GRT)   --     3,693.8      020_p4_edge_trial.rst
                 edges, south row     est.)              (GRT)
020    baf4221   Global route, both   +80.7 (GRT  0      +10.4     0 (GRT)   --     3,749.4      020_p4_edge_trial.rst
                 edges, north row     est.)              (GRT)
021    baf4221   Sign-off, FAIL       +31.4       0      +8.2      0         0      3,693.8      021_p4_first_pass.rst
                 (record),
                 derivative
022    c2c863d   Sign-off, FAIL       +35.6       0      +9.8      0         0      3,675.2      022_p4_closure.rst
                 (record),
                 derivative
023    6aaf1e2   Sign-off, PASS,      +35.6       0      +9.8      0         0      3,675.2      023_p4_record_release_compare.rst
                 derivative;
                 release 1.3 equal
024    d7107ca   Sign-off, PASS,      +51.0       0      +9.1      0         0      3,690.3      024_p4_own_rc.rst
                 derivative, own
                 R and C
025    4e30941   Release, PASS, five  +57.8       0      +7.8      0         0      4,577.9      025_release_1_4.rst
                 configurations,
                 1000 ps
025    4e30941   Release, PASS, five  +41.8       0      +4.7      0         0      4,588.6      025_release_1_4.rst
                 configurations,
                 900 ps
025    4e30941   Release, PASS, five  +51.0       0      +9.1      0         0      3,690.3      025_release_1_4.rst
                 configurations,
                 derivative
026    7df900f   Sign-off, 1000 ps    +80.5       0      +10.0     0         0      4,950.2      026_design_rule_limits.rst
                 base to the limits,
                 FAIL (record)
027    bb3f555   Release, sign-off    +81.6       0      +10.0     0         0      4,950.2      027_release_1_5.rst
                 PASS, five
                 configurations,
                 1000 ps
027    bb3f555   Release, sign-off    +27.7       0      +10.1     0         0      5,097.5      027_release_1_5.rst
                 PASS, five
                 configurations,
                 900 ps
027    bb3f555   Release, sign-off    +33.0       0      +8.3      0         0      4,250.9      027_release_1_5.rst
                 PASS, five
                 configurations,
                 derivative
028    009d12c   Layouts, timing-     +41.3       0      +3.6      0         0      4,789.4      028_repair_after_tree.rst
                 only sign-off,
                 1000 ps
029    49a1712   Release, sign-off    +41.3       0      +3.6      0         0      4,789.4      029_release_1_6.rst
                 PASS, five
                 configurations,
                 1000 ps
029    49a1712   Release, sign-off    +31.6       0      +4.5      0         0      4,911.6      029_release_1_6.rst
                 PASS, five
                 configurations,
                 900 ps
029    49a1712   Release, sign-off    +50.7       0      +4.9      0         0      4,009.5      029_release_1_6.rst
                 PASS, skew open,
                 derivative
030    492d5dd   Layouts, timing-     +30.9       0      +7.1      0         --     4,935.7      030_clock_routing.rst
                 only sign-off, five
                 configurations,
                 900 ps ECO
031    492d5dd   Release, sign-off    +40.2       0      +7.6      0         0      4,811.8      031_release_1_7.rst
                 PASS, five
                 configurations,
                 1000 ps
031    492d5dd   Release, sign-off    +30.9       0      +7.1      0         0      4,935.7      031_release_1_7.rst
                 PASS, five
                 configurations,
                 900 ps
031    492d5dd   Release, sign-off    +32.2       0      +8.7      0         0      4,033.4      031_release_1_7.rst
                 PASS, five
                 configurations,
                 derivative
032    8ec07e1   Release, sign-off    +53.7       0      +8.0      0         0      4,787.5      032_release_1_8.rst
                 PASS, five
                 configurations,
                 1000 ps ECO
032    8ec07e1   Release, sign-off    +39.0       0      +7.5      0         0      4,940.1      032_release_1_8.rst
                 PASS, five
                 configurations,
                 900 ps ECO
032    8ec07e1   Release, sign-off    +50.4       0      +7.8      0         0      4,080.2      032_release_1_8.rst
                 PASS, five
                 configurations,
                 derivative
=====  ========  ===================  ==========  =====  ========  ========  =====  ===========  ========================

Run 003 passed the sign-off command but missed five of the project's own
checks. Run 004 is the first on which both passed. Run 005 repeats it with the bench cases that catch
three more mutants, on the same layout, and its record check found every
figure within 2% of run 004's.

Run 006 tried each probe's logic beside its bank and was rejected at global
routing. Run 007 found the cause of the small skew margin and cut the clock
leaves to 15 um, which a sign-off run of the timing checks and the clock
tree check judged. Run 008 signed off that layout with the outline fixed in
the settings, and its figures are the ones in runs/signoff.csv. Run 009 is
the release run of 1.0, from a clean clone with no build folder, and found
the same figures. Run 010 compared the flow's drop analysis with the
sign-off's, centred the M8 straps and signed off the new layout. Run 011 is
the release run of 1.1, from a clean clone with no build folder, which
renewed runs/signoff.csv and found run 010's figures. Run 012 took the
900 ps grade through the clock tree with the release RTL and settings, as a
trial that sizes its closure. Run 013 took the grade through the whole
sign-off, which failed only its record. Run 014 found why the grade's
estimate lost 70 ps to the global routes, narrowed the M6 power pairs and
bounded the shift paths at both grades, and dropped two trials. Its slacks
are the flow's finish-stage estimates of the layouts that run 015 signed
off. Run 015 is the release run of 1.2, from a clean clone with no build
folder, which signed off both grades and renewed runs/signoff.csv. Run 016
rebuilt both grades with one pin plan and spare cells and signed them off,
and its trials separated what the pins and the spares each changed. Run 017
made ECO 1 as a metal-only change at both grades, whose record check
failed only for want of rows. Run 018 is the release run of 1.3, from a
clean clone with no build folder, which signed off both bases and both
ECOs and renewed runs/signoff.csv. Its rows give the worse of each grade's
base and ECO. Run 019 is the first synthesis of the four-profile
derivative, which set its outline, and its slacks are synthesis's estimate
before repair. Run 020 placed and globally routed the derivative with its
macro row on each long edge, and the south edge was taken. Run 021 is the
derivative's first full pass and sign-off, and run 022 its closure, whose
record check failed only for want of rows. Run 023 signed off run 022's
layout with its rows recorded and showed the four released configurations
rebuilt equal to the release commit's. Run 024 rebuilt the derivative on
per-layer R and C fitted to its own routed layout, refitted once, and met
the RC correlation. Run 025 is the release run of 1.4, from a clean clone
with an empty build folder, which signed off all five configurations and
renewed runs/signoff.csv. Its grade rows give the worse of each grade's base
and ECO.
Run 026 took the five configurations to the design-rule limits of release
1.5 in eleven steps, each built through the finish stage, refitted the
per-layer R and C once, and signed off the 1000 ps base, whose record check
failed for want of renewed rows and whose slack correlation missed; its
row gives that sign-off. Run 027 is the release run of 1.5, from a clean
clone with an empty build folder: the sign-off command passed in all five
configurations, one project check stays listed and one was corrected and
passed on its layouts. Its grade rows give each grade's ECO.
Run 028 changed the repair after the tree on run 027's tree databases,
removed the global-route stage's session dependence and laid out all five
configurations again with the derivative's refit; its row gives a
timing-only sign-off of the 1000 ps base. Run 029 is the release run of
1.6, from a clean clone with an empty build folder: the sign-off command
passed in all five configurations, and the derivative's skew with the
macros stays listed. Its grade rows give each grade's ECO.
Run 030 found why the clock trees grew after the tree stage, tried eight
clock routing set-ups from release 1.6's placed databases, measured the
hold that flat timing at the top takes, and built and timed all five
configurations on the settled set-up. Its row gives the 900 ps ECO, the
least setup and hold of the five. Run 031 is the release run of 1.7, from a
clean clone with an empty build folder: make signoff passed in all five
configurations with no project check pending. Its grade rows give each
grade's ECO.
Run 032 mends the ring reset's handshake in the RTL, changes the tree's
skew stop and hold padding and the ECO round's clock driver repair for the
new layouts, and is the release run of 1.8 from a clean clone with an empty
build folder: make signoff passed in all five configurations with no
project check pending. Its grade rows give each grade's ECO.
