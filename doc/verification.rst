.. ----------------------------------------------------------------------------
.. verification.rst    Testbench, reference model and runs
.. ----------------------------------------------------------------------------

==========================
Segrel-LIR verification
==========================

The block is verified by one self-checking testbench, ``segrel_lir_tb``,
which drives every port of ``segrel_lir`` and compares each result, ring word
and register read with a reference model. Testbench and model were written
from the interface document alone, and the testbench reaches the design only
through its ports. Tables are programmed only over the register ring, and
the macros are simulated by the project's own models, which start with
random contents and drive random data after an edge with chip enable low.

The testbench runs in Verilator with ``--binary --timing``. Each run is
chosen by ``+test=NAME`` and ``+seed=N``, and ``+period_ns`` sets the core
clock period (1 ns by default). The testbench serves the core periods of
both speed grades, 1.0 ns and 0.9 ns, and derives every time that it ties to
the core clock from the period. The ring clock runs at 10 ns, at a phase that
the seed selects, and the commands run moves that phase by lengthening single
low phases of the ring clock. A run ends with ``BENCH PASS`` or ``BENCH
FAIL``, and a watchdog ends a run that hangs.


1 Testbench
===========

1.1 Parts
---------

The testbench consists of the parts below. Files are listed in tb/files.f.

=====================  =====================================================
Part                   Function
=====================  =====================================================
Reference model        Package ``lir_model_pkg`` (tb/lir_model.sv): key,
                       profiles, CRC-8, SEC-DED for 57 and 56 bits, both
                       ways, overflow table, merge, default subinterface,
                       attribute fetch, res_error, table commands and the
                       register map. It checks itself at the start of every
                       run against the catalogue check values of the four
                       polynomials and every single and many double errors.
Descriptor driver      Presents one descriptor or an idle slot at each
                       falling edge of core_clk: directed frames, frames of a
                       pool at a set rate, or a single idle slot on request.
                       Data lines of an idle slot carry random values, except
                       in the workload run.
Result checker         Keeps every presented descriptor by its cycle, decides
                       at the rising edge whether it was taken, and checks
                       the outputs sampled at the edge 11 cycles later.
Ring master            Sends one request at a time and waits for its answer.
                       It also sends a second request while one is open, and
                       requests with a hop count for later nodes.
Node monitor           Checks the word leaving ring_out in the cycle after
                       each arriving word, against the node table, and keeps
                       the node's open request.
Port assertions        Concurrent assertions on idle outputs, unknown valids
                       and silent outputs during reset.
=====================  =====================================================

1.2 Checking rules
------------------

The rules below are applied in every run. Where the interface document
leaves the exact cycle open, the testbench accepts each allowed outcome and
nothing else.

==========================  ===============================================
Item                        Rule
==========================  ===============================================
Latency                     A descriptor taken at edge n gives its result
                            at the outputs sampled at edge n+11. A result at
                            any other distance fails.
Idle outputs                ``res_`` data are zero while res_valid is low,
                            ring_out_data is zero while ring_out_valid is
                            low, and scan_out is zero while scan_en is low.
Result                      Handle, hit, subinterface, attributes and both
                            error bits equal the model's result.
Candidate order             The winner that the model's tables give by the
                            interface document's order (lowest rank, home
                            and source, then entry number) equals the
                            model's result, in every lookup without an
                            uncorrectable way (section 5.2).
DEFAULT_SUBIF write         R is the ring edge at which the node takes the
                            request and C1 the first core edge after R.
                            Every result sampled at C8 or earlier carries the
                            old value and every result from C9 on the new
                            one. When R lies less than 50 ps before C1, the
                            result at C9 may carry either. A write that the
                            node may not take at once, near a reset or while
                            a command is held, is judged like a table
                            command.
Table command               A command that changes lookups may act on lookups
                            taken from 12 cycles before its request up to its
                            response, once and in descriptor order. It acts
                            no earlier than the first idle slot that reaches
                            its stage after the request, and no later than
                            the first idle slot 100 ns after it.
Core reset                  Results due at the first three edges after the
                            pin falls must appear with their model values,
                            and none from the fourth edge. When the pin falls
                            less than 50 ps before the first edge, a result
                            may also appear at the fourth edge. In test mode
                            only the result at the first edge may appear. A
                            descriptor is taken only at the fifth and later
                            edges that see the pin high.
Ring reset                  ring_out is silent from the fifth ring edge after
                            the pin falls, and in test mode from the first.
                            A word is taken only at the fifth and later edges
                            that see the pin high.
Ring node                   Requests for later nodes leave with hop less one,
                            responses with hop plus one held at 63. A request
                            for the node is answered busy or in reset in the
                            next cycle, or opened. Its response must take the
                            first empty slot once the request is surely
                            complete.
Counters                    A counter read lies between the results counted
                            before its request and those counted after its
                            response, taking clears into account. With no
                            traffic it is exact.
==========================  ===============================================

The close span of 50 ps holds the setup time of an ASAP7 DFFHQNx1 in the slow
corner, which is at most 34 ps for data slews up to 80 ps. Because it is a
setup time, it is 50 ps at both core periods.

At 1.0 ns the ring period is ten core periods, so every ring edge keeps the
distance to the next core edge that the seed selects. At 0.9 ns the ring
edges move 100 ps against the core edges in every ring cycle and reach every
multiple of 100 ps in a run. The seed therefore places the ring edges on the
greatest common divisor of the ring and core periods (1 ns at 1.0 ns, 100 ps
at 0.9 ns), between the close span and the next multiple of it. The
distances of the ring edges before a core edge are given in the table below.

==========  ================  ======================================
Seed mod 4  At 1.0 ns         At 0.9 ns
==========  ================  ======================================
0           406 ps            69 ps plus any multiple of 100 ps
1           169 ps            56 ps plus any multiple of 100 ps
2           881 ps            94 ps plus any multiple of 100 ps
3           644 ps            81 ps plus any multiple of 100 ps
==========  ================  ======================================

At 1.0 ns every ring edge lies at least 119 ps from a core edge, and at
0.9 ns at least 56 ps before one, so no ring edge of a seed phase falls
within the close span. Reset pins change a quarter of the core period after
a falling core edge, and the resets swept across a request's handshake fall
at 8 % to 98 % of the period before a core edge, in steps of a tenth.
Only the phases set by the commands run and the pin times of the reset_core
run therefore fall within the close span.

The two sweeps of the exact rules judge the same cases at both periods. Each
DEFAULT_SUBIF phase is written twice, and the sweep fails with a testbench
error when a write is not taken at its phase. The distances are listed
below, with P the core period.

=============================  ==============================  ============================
Case                           DEFAULT_SUBIF, R before C1      core_rst_n before edge 1
=============================  ==============================  ============================
Spread over the period         0.88, 0.63, 0.50, 0.38, 0.25    0.90, 0.70, 0.48, 0.30
                               and 0.13 P                      and 0.12 P
Just after the edge before     P less 30 ps                    P less 30 ps
Just outside the close span    70 ps                           70 ps
Within the close span          40 ps and 20 ps                 40 ps and 20 ps
=============================  ==============================  ============================

Each run prints how often the two exact rules were judged, in the lines
below. A DEFAULT_SUBIF write is counted once the results sampled at C8 and C9
have both shown which value they carried, and a core reset once a result was
due at each of the first four edges.

=======================  ======================================================
Line                     Counts
=======================  ======================================================
EXACT default_subif      Writes judged at C8 and C9, those of them with R close
                         to C1, and every result that told the two values apart
EXACT core_reset         Core resets in functional mode judged at edges 1 to 4,
                         and those with the pin close to the first edge
=======================  ======================================================

A run fails when a count that it is built for is zero. The commands run must
judge a write with R close to C1, the reset_core run a write and a reset with
the pin close to the first edge, and the reset_both run a reset.

The bench check of the sign-off (``--only design,bench``) gave the counts
below at each core period. The other seven runs judged no write and no
reset at either period. The counts of the random runs vary with the period,
because the random draws of the descriptor driver and of the test share one
stream and the number of core cycles per ring request changes.

============  ======================  ======================  ==========  ==========
Run           Writes, close, results  Writes, close, results  Resets,     Resets,
              at 1.0 ns               at 0.9 ns               close at    close at
                                                              1.0 ns      0.9 ns
============  ======================  ======================  ==========  ==========
random 2      5, 0, 613               4, 0, 168               0, 0        0, 0
commands      20, 4, 1495             20, 4, 1626             0, 0        0, 0
reset_core    9, 0, 1018              9, 0, 1097              13, 2       13, 2
reset_both    2, 0, 299               2, 0, 321               2, 0        1, 0
random 12     1, 0, 217               4, 0, 476               0, 0        0, 0
============  ======================  ======================  ==========  ==========

1.3 Lost stores in Verilator 5.046
----------------------------------

Verilator 5.046 drops a blocking store to a variable when the same process
stores the variable again after a loop that waits only inside an inner loop
or a called task, and does not read it in between. Other processes never see
the dropped value. The fault lies in the removal of dead assignments, which
-fno-life switches off, and it is not limited to queues. It showed in the
overflow slot sweep of the commands run, which swapped the frame pool with
two whole-queue stores and so drew its frames from the old pool. The sweep
now rebuilds the pool with delete and push_back, which are not stores of the
whole variable. While the testbench is built with this version, a variable
that another process reads is rebuilt that way or read between its stores.

A second symptom showed while the writes at E1 and E2 of the reset_ring run
were written. Two automatic variables of a task, each set in one branch
before a call that waits, read as zero after the call, so that every such
write carried data zero. The task was written again without that pattern,
and the optimizer's trace of the present testbench shows no other read
replaced in this way. scripts/lost_store.sh --bench leaves automatic
variables out, so it does not catch this symptom.

The case tests/cases/lost_store.sv stores each of eight variables twice
around six clock edges of waiting, and another process counts the edges at
which it sees the first value. scripts/lost_store.sh builds and runs the
case, prints the Verilator version and exits 1 when a store is lost. Its
results with Verilator 5.046 are listed below.

=====================================================  ========  ==========
Store after the wait                                   Default   -fno-life
=====================================================  ========  ==========
Whole queue, wait inside an inner loop                 Lost      Kept
int, wait inside an inner loop                         Lost      Kept
Queue rebuilt element by element, inner loop           Kept      Kept
Whole queue, loop over a task that waits               Lost      Kept
int, loop over a task that waits                       Lost      Kept
Queue rebuilt element by element, task that waits      Kept      Kept
Whole queue, wait directly inside a single loop        Kept      Kept
int, wait directly inside a single loop                Kept      Kept
=====================================================  ========  ==========

scripts/lost_store.sh --bench builds segrel_lir_tb and the design with the
optimizer's trace and lists every removed store to a variable that is
neither automatic nor a compiler temporary. For the present testbench it
lists none. The 1434 assignments removed from that build all store automatic
variables (initial values, loop indices, function results) or temporaries,
so the other whole-queue stores of the testbench are kept as written. With
tests/cases/lost_store_bench.patch, which restores the two whole-queue stores
of the sweep, it reports the store to frame_pool and exits 1.

1.4 Planted faults of the exact rules
-------------------------------------

Each exact rule of section 1.2, and the writes at E1 and E2 of the
reset_ring run (section 2), must fail on the planted faults below, at both
core periods. scripts/exact_faults.sh applies each patch with
``patch -p1`` to a copy of rtl/ under build/exact_faults, builds the
testbench from that copy with Verilator as the sign-off does, and runs the
listed run with ``+period_ns=0.9`` and ``+period_ns=1.0``. A case passes
only when the run fails with the error of its rule. The script also builds
the present design and requires ``BENCH PASS`` from the same runs at both
periods. A build failure, a patch that does not apply, a missing log or an
unexpected pass fails the script, which exits 1, and it exits 2 when it
cannot start.

============================  ==========  ======================================
Patch in tests/cases          Run         Error of the rule
============================  ==========  ======================================
default_subif_late.patch      commands    Result sampled at C9 carries the old
                                          value
default_subif_early.patch     commands    Result sampled at C8 carries the new
                                          value
core_reset_early.patch        reset_core  No result at edge 3 after core_rst_n
                                          fell
core_reset_late.patch         reset_core  Result at edge 4 after core_rst_n
                                          fell
ring_state_from_retime.patch  reset_ring  Write sampled at E2 after ring_rst_n
                                          fell did not act
============================  ==========  ======================================

ring_state_from_retime.patch takes the table engine's ring reset state from
the ring reset synchronizer's output again, as before the ring node's
register (specification, section 5.2). Each patch below instead adds a
core_clk flop in front of one of the table engine's two synchronizers, so
that its first stage resolves a cycle late, and the reset_ring run must
pass on it at both periods. A failed run, a failed build or a patch that
does not apply fails the script. An RTL simulation shows one resolution of
each synchronizer, so the late patches stand for the other.

==========================  ==========  ===================================
Patch in tests/cases        Run         Synchronizer delayed
==========================  ==========  ===================================
request_sync_late.patch     reset_ring  u_request_sync, the request level
ring_state_sync_late.patch  reset_ring  u_ring_reset_sync, the ring reset
                                        state (node_running)
==========================  ==========  ===================================

In two runs of the script before the ring reset cases were added, all 12
cases were as expected, in 70 s and 85 s, most of it spent in the five
builds. With them, all 20 cases were as expected in 201 s and 168 s, in
eight builds. Each faulty run reported the error of its rule first, in the
DEFAULT_SUBIF sweep, the core reset sweep or the writes at E2 of its run.
The first error lines are listed below, at 0.9 ns and then at 1.0 ns for
each patch, with the descriptor fields shortened.

.. code-block:: text

   default_subif_late.patch
   ERROR 59708.70 ns [commands]: result of descriptor taken at cycle 66332 (...):
     seen handle=802 hit=0 subif=1000 ..., expected hit=0 subif=1010 ...
     (DEFAULT_SUBIF write 1010 taken at 59701.158 ns, result sampled at C9,
     new value due from C9)
   ERROR 61129.00 ns [commands]: result of descriptor taken at cycle 61118 (...):
     seen handle=276 hit=0 subif=1000 ..., expected hit=0 subif=1010 ...
     (DEFAULT_SUBIF write 1010 taken at 61120.620 ns, result sampled at C9,
     new value due from C9)

   default_subif_early.patch
   ERROR 59707.80 ns [commands]: result of descriptor taken at cycle 66331 (...):
     seen handle=801 hit=0 subif=1010 ..., expected hit=0 subif=1000 ...
     (DEFAULT_SUBIF write 1010 taken at 59701.158 ns, result sampled at C8,
     new value due from C9)
   ERROR 61128.00 ns [commands]: result of descriptor taken at cycle 61117 (...):
     seen handle=275 hit=0 subif=1010 ..., expected hit=0 subif=1000 ...
     (DEFAULT_SUBIF write 1010 taken at 61120.620 ns, result sampled at C8,
     new value due from C9)

   core_reset_early.patch
   ERROR 14280.30 ns [reset_core]: no result at edge 3 after core_rst_n fell
     (cycle 15867) for descriptor taken at cycle 15856 (...)
   ERROR 15032.00 ns [reset_core]: no result at edge 3 after core_rst_n fell
     (cycle 15032) for descriptor taken at cycle 15021 (...)

   core_reset_late.patch
   ERROR 14281.20 ns [reset_core]: result handle=292 hit=1 subif=22 ...
     at edge 4 after core_rst_n fell (cycle 15868, taken at 15857)
   ERROR 15033.00 ns [reset_core]: result handle=292 hit=1 subif=30 ...
     at edge 4 after core_rst_n fell (cycle 15033, taken at 15022)

   ring_state_from_retime.patch
   ERROR 18086.68 ns [reset_ring]: register write sampled at E2 after
     ring_rst_n fell did not act: CMD_DATA0 is still 453d3b80
   ERROR 17866.09 ns [reset_ring]: register write sampled at E2 after
     ring_rst_n fell did not act: CMD_DATA0 is still 947339d8

The script was seen to fail on bad inputs in a scratch copy of the
repository. With core_reset_late.patch replaced by a patch that changes only
a comment of lir_reset_sync.sv, both reset_core runs ended with ``BENCH
PASS`` and were reported as not caught. With the expected error of
default_subif_early.patch changed to C7, both commands runs were reported as
not caught although they failed. The script exited 1 in both cases. A
missing patch was reported as not applying, and a simulator that does not
start gave exit 2. With ring_state_from_retime.patch replaced by a comment
change, and request_sync_late.patch by a copy of ring_state_from_retime.patch,
the first was reported as not caught and the second as failing. A late patch
that does not build and a missing one were reported as failing. The script
exited 1 each time.

The testbench with the earlier windows passed the commands and random runs
on both DEFAULT_SUBIF faults and the reset_core and reset_both runs on
core_reset_early.patch. It failed on core_reset_late.patch, since it already
allowed no result after the third edge.

1.5 Directed rules and the seed sweep
-------------------------------------

The directed steps of a run place their rules after the random
configuration, which may already have filled the row of a directed frame.
A directed rule is therefore written through a step that clears the row
first when both of its ways are taken, and the write keeps the model in
step. The ecc run also empties way 0 of its row when that way is taken,
because its checks require the rule in way 0. The directed rules that a run
checks later lie in rows of their own, so a clear removes only rules that no
later step expects. Each clear is reported in a NOTE line with its bank and
row. Before this correction, a directed rule that met a full row was
dropped, and the run failed where the test states a result.

scripts/bench_seeds.sh builds the testbench once for each speed grade, from
design.json and designs/segrel_lir_900ps.json, and runs seeds 1 to 20 of
every run named in the plusargs of design.json at the core period of the
grade, four runs at a time. It also builds the four-profile derivative from
designs/segrel_lir_p4.json, with that file's sources and its defines passed
to Verilator, and runs seeds 1 to 20 of every run named in that file
(section 5). It writes the configuration, run, period, seed and result of
each run to build/bench_seeds/summary.txt and exits 1 when a run fails. A
build failure, a run without a verdict line, a run longer than the time
limit of its design file (40 s), a design file that cannot be read, a
define that is not a name with an optional value, or a derivative design
file without defines makes it exit 2. The derivative's testbench is the
ECO 1 copy, so ``make eco1-sources`` must have written it, and a missing
file also gives exit 2. With ``--patch``, the patch is applied to the copy
of each testbench.

The seed sweep of 2026-12-26, scripts/bench_seeds.sh, gave the results below
for the testbench before and after the correction. Each sweep took less
than two minutes.

=================  ======  ======  ============================================
Testbench          Runs    Failed  Failed runs
=================  ======  ======  ============================================
Before             440     2       overflow seed 8 at 1.0 ns, lookup seed 7 at
                                   0.9 ns
After              440     0       None
=================  ======  ======  ============================================

After the correction, three runs cleared a row. Overflow with seed 8 at
1.0 ns cleared row 138 of bank 1 for rule R, and lookup with seed 7 at
0.9 ns cleared row 122 of bank 1 for the rule of the double-tag profile.
Rehash with seed 20 at 1.0 ns cleared row 0 of bank 2 for the second rule of
a lone profile, which had been dropped before without a failing check. The
other 437 runs printed the same lines as before, so the runs of design.json
and the counts of section 1.2 are unchanged.

The sweep was seen to fail on a bad input. The patch
tests/cases/bench_seeds_collision.patch adds rule R of the overflow run
again without the clear, and the command below reported overflow with seed 8
at 1.0 ns as failed and exited 1.

.. code-block:: text

   scripts/bench_seeds.sh --patch tests/cases/bench_seeds_collision.patch

A simulator that does not start, a patch file that is missing and a patch
that ends the rehash run without a verdict line each gave exit 2.


1.6 ECO 1
---------

ECO 1 changes the merge rule, so that a lookup with an uncorrectable way of
an applying profile is a miss (interface document, section 2.7). Its
reference model and testbench are the base ones with eco/eco1_model.patch
and eco/eco1_bench.patch applied, in the copy under build/eco_sources/eco1/
that ``make eco1-sources`` writes with the RTL patch. The model drops the
winner of such a lookup and takes DEFAULT_SUBIF. The bench adds to every
run the assertion that no result carries res_error bit 0 with res_hit high,
and the run eco_miss. That run works the cases of the change's review
(design review, section 5.2) each as a directed lookup stated in full,
checked against the model and judged at the ports exactly 11 cycles later,
and prints a count for each case. A run in which a case was not exercised
fails. The cases are listed below.

=====  ====================================================================
Case   Lookups
=====  ====================================================================
1      An uncorrectable way beside a hitting way of the same profile, both
       ways bad, and the ways swapped
2      The same beside a winning overflow entry of rank 2, 9, and 5 with
       home 1
3      The same beside a winning bank of another profile, the bad way in
       profile 1 (rank 5), 2 (rank 1) and 3 (rank 3, as the winner) in turn
4      A bad way in a profile that does not apply (no outer tag, disabled),
       and a profile disabled between two lookups of its damaged row
5      Single errors, alone and beside a bad way
6      A DEFAULT_SUBIF write at ten ring phases under forced misses, old
       value at C8 and new from C9
7      A row write in the idle slot between two lookups of the row, in both
       directions
8      Four core resets under forced misses, and lookups after release
9      A read of the damaged row in an idle slot
10     Every bank and an overflow entry hitting together
11     Forced misses back to back with hits, and a random-error phase
12     The DEFAULT_SUBIF record with two errors, then one
13     A hit whose own record is uncorrectable (res_error 2'b10)
14     BANK_UNCORRECTABLE counts lookups, not ways
15     An invalid way that is uncorrectable
16     A raw-clear read, edit and write-back of a row with a bad way
19     The bad way in the highest profile
=====  ====================================================================

ECO 1 changes two expectations of the base bench, both in the ecc run. The
double error in way 1 beside a hitting way 0 now expects a miss on
DEFAULT_SUBIF with res_error 2'b01, where the base expected the hit. The
single-error position sweep first clears the rows that earlier steps left
with an uncorrectable way under another profile, since such a row now
turns that profile's lookups into misses and hides the corrections that the
sweep judges (ecc seed 15 at 1.0 ns and seed 20 at 0.9 ns without it).

The ECO's configurations run every base run name with its seed and
eco_miss with seed 13. The sign-off takes twelve runs at most, so the
second random run (seed 12) gives way to eco_miss there; the seed sweep
runs random with seeds 1 to 20. On the ECO RTL, every run with seeds 1 to 20 at both periods
passed (480 runs), and eco_miss with seeds 21 to 200 as well. On the base
RTL the patched bench failed 86 of the 480 runs: eco_miss and ecc in all
40, and random with the seeds whose configuration draws an uncorrectable
way. The ECO's configurations plant that fault themselves
(base_merge_rule, the frozen merge stage put back in the copy). Five
faults planted in copies of the ECO RTL also failed eco_miss at both
periods: the overflow hit left ungated, profile 5 left out of the flag,
DEFAULT_SUBIF taken at GATHER, the flag one cycle late, and the flag not
qualified by the profile applying. Four of them pass the ecc and commands
runs, so eco_miss alone catches them. These runs were made in a build folder
of their own with the scripts' build commands, not with
scripts/bench_seeds.sh, which then read only the frozen bench. The five
faults are now the patches of section 5.7, which scripts/eco1_faults.sh
builds and runs for a design file.

The figures of this section were taken before the cases of the patch that
named profiles 4 and 5 moved onto profiles 0 to 3 for the four-profile
derivative. Section 5.3 lists the moves and the runs made since.


2 Runs
======

Each run below names the sections of the interface document that it covers
and the cases of the design review findings that it answers. Every run
checks all results and ring words by the rules of section 1.2.

============  ====================================================  ==========  ========
Run           Cases                                                 Interface   Review
============  ====================================================  ==========  ========
workload      Six profiles, 48 frames, rules in every bank and      2, 3.2, 4
              four overflow entries, then a descriptor in every
              cycle for 20,000 cycles with ring traffic. Hits,
              misses and all tag combinations. Gives the rate and
              the activity for power.
random        Random profiles (masks, tag tests, ranks with ties,   2, 4, 5
              polynomials, enables), full buckets moved to the
              overflow table and random entries, then 250 table
              operations under traffic with random gaps. The
              operations add and remove rules, rewrite profiles,
              overflow entries, DEFAULT_SUBIF and records, inject
              raw single errors, and read tables, registers,
              counters and bad addresses.
overflow      Ties to the lowest entry. Rank, then home, then       2.5, 2.7,   DR-5,
              entry number. Tag test and mask of an entry. One      5.3         DR-13
              frame resolved with its rule in bank 1 and with the
              rule in the overflow table with home 1, against bank
              3 at equal rank. A bank and an entry at the same
              rank and home. Home 7. Unused bits read as zero.
              Each entry against a neighbour by rank and by home,
              read back among the others, and random tables.
ecc           Single errors in key and check bits, double errors    2.4, 2.6,   DR-11,
              in either way, syndrome 63 in both codes, res_error   2.8, 4,     DR-12
              bits, the four counters and CMD_STATUS. Reads with    5.3
              raw set and clear, and a read, edit of way 1 and
              write that leaves way 0 correct. Profiles that do
              not apply over random or uncorrectable rows give no
              error and no count. Every single error position in
              both ways of all six probes and in a record.
commands      Bank row, record, profile and overflow writes and a   3.3, 4,
              read command waiting under full load, each acting in  5.1, 5.2,
              one idle slot, with lookups before it old and after   5.3
              it new. Register and counter reads under full load.
              DEFAULT_SUBIF and a counter clear under load. Row
              writes against lookups of the row with gaps.
              Commands out of range. CMD read back. Every table
              written and read back, and commands of other targets
              with every bank field leaving bank rows alone.
              Each overflow entry rewritten in one idle slot at
              full load, with the lookup just before it old and
              the one just after it new. DEFAULT_SUBIF written
              twice at each of ten ring phases under a steady
              stream of misses, with R from 20 ps before C1 to
              30 ps after the edge before, two phases within
              50 ps.
ring          Forwarding with every slot full and hop counting      3.1, 3.2,   DR-3
              both ways. A response waiting for an empty slot. A    3.3
              second request in the next slot answered busy
              without loss of the first response. Requests during
              an open command answered busy and ignored. Addresses
              outside the register map.
reset_core    Core reset of minimum length in mid-traffic, with a   6.1, 6.3    DR-6,
              descriptor at every edge around release.                          DR-9
              Configuration cleared without a write, macros kept.
              Requests answered in reset, and an open command
              answered in reset and dropped. Core reset swept
              across a register read, and across row and record
              writes, which keep the whole old or new contents.
              A read completed before a core reset and held by a
              full ring answered done with its data, and a held
              command open at the reset answered in reset. Nine
              core resets at full load with the pin falling from
              20 ps before a core edge to 30 ps after the edge
              before, two within 50 ps, each after a
              DEFAULT_SUBIF write under misses.
reset_ring    Ring reset of minimum length in mid-traffic with      3.2, 6.2,   DR-10
              every ring slot full around release, a request at     6.3
              the fifth edge, and a request during the reset,
              which is not taken. A command waiting under full
              load across a ring reset acts unchanged, its
              response is dropped, and the node answers busy until
              it has acted. The next request is then answered.
              A write of CMD_DATA0 and a CMD write of an overflow
              entry with valid low, each three times at E1 and at
              E2, the first and second ring edges after the pin
              falls at a random phase. Each leaves an empty slot,
              acts, has its response dropped, and is read back
              from the fifth edge after release.
reset_both    Both resets of minimum length swept in 3.3 ns steps   6.3, 6.4    DR-9
              across a request's handshake, with the pins up to
              1.2 core periods apart. Both resets from a
              configured state at full load.
              Test mode with each reset following its pin, and
              shift enable during reset. Normal operation after.
              Each reset alone in test mode at full load, with
              outputs silent from the first edge after the pin
              falls.
rehash        Three keys in one row under one polynomial, with the  2.3, 2.7    DR-4
              third rule in the overflow table. The rules are
              written to their new rows and the profile is moved
              to another polynomial, which separates the keys.
              Every profile alone under every polynomial.
lookup        One subinterface won by two frames back to back and   2.1, 2.2,   DR-7
              with gaps between, two keys of one bank row back to   2.4, 2.7,
              back, and misses back to back. Tag tests, including   2.8
              a value outside the tested bits. VIDs of absent tags
              left out of the key. Way selection. Equal ranks in
              two banks. Repeats at full rate.
============  ====================================================  ==========  ========


The runs above start from zero, the simulator's initial value. The
sign-off's gate-level simulation repeats every run on the synthesized
netlist and on the final netlist from three random starts and from all ones,
which fill the registers, the macro contents and the testbench's
uninitialised variables, so reset_core, reset_ring and reset_both are also
run from random register contents. In run 005 each of those 24 items read
"passes from seed1, seed2, seed3, ones". The four-state reset simulation
(make reset-four-state) starts every register and memory of the RTL
unknown and checks that every output is known once the resets have acted.
No RTL-level run starts from random contents.

3 Figures
=========

Each run prints the figures below as ``FIGURE NAME VALUE`` lines.

==================  ==========  ============================================
Figure              Run         Meaning
==================  ==========  ============================================
latency_cycles      every run   Largest distance in core cycles between a
                                descriptor and its result (11 expected)
lookup_rate_mps     workload    Results per microsecond over the steady
                                window, in millions per second
cycles              workload    Core cycles of the whole run
==================  ==========  ============================================


4 Limits
========

The items below are not checked by the testbench.

- Counter saturation at 2^32 - 1 is not reached by this testbench. The unit
  testbench tb_counter_saturation presets each of the four counters near the
  top and checks the increments below it, the hold at 2^32 - 1 under single
  results and bursts, a clear from the top, and a clear that meets a count at
  and below the top, which must end at zero. tests/unit/run.sh also applies
  two planted faults from tests/cases, a counter that wraps and a count that
  wins over a clear, and fails unless the testbench catches both.
- The scan chains are checked by the scan shift simulation, not here. In
  test mode only the reset path is exercised, and the release is checked
  loosely (eight edges).
- The slot in which a table command acts is checked within the window of
  section 1.2, because the interface document gives it as a slot after the
  write of CMD and not as an edge at the ports.
- A DEFAULT_SUBIF write that the node may not take at once, near a reset or
  while a command is held, is checked only within that window.
- When R lies less than 50 ps before C1, or core_rst_n falls less than 50 ps
  before the first edge, either outcome is accepted at C9 or at the fourth
  edge. In the RTL runs the new value showed at C9 and no result at the
  fourth edge in every such case.
- Outputs are sampled at the falling edge of core_clk before the edge that
  they belong to. When core_rst_n falls in the half cycle before the first
  edge, a clear of the outputs within that half cycle is not seen.
- Seeds above 20 are not run. Seeds 1 to 20 of every run pass at both
  periods (section 1.5).
- Three errors in one bank way can decode as a corrected valid entry with no
  error flag, and then hit silently. A raw-clear read, edit and write-back
  of a row with an uncorrectable way seals the damage under new check bits,
  and the way can then hit silently (eco_miss case 16, as the interface
  document's section 5.3 specifies). ECO 1 covers neither.
- After a core reset, forced misses take subinterface 0 until DEFAULT_SUBIF
  is written, as specified.
- The random run draws every overflow home that a command may write, 0 to
  5 and 7, at either count. At four profiles its random draws alone decided
  a lookup on home 4 or 5 in 12 of 20 seeds, and its closing steps do so in
  every seed (section 5.2). Home 6 is used by no run.
- The order check of section 5.2 takes the model's helpers for the applying
  profiles, the rows, the CRC and the SEC-DED decode, so it checks the
  model's merge alone, and it leaves out lookups with an uncorrectable way,
  whose rule ECO 1 changes.
- Three of ECO 1's five planted faults of section 5.7 are caught by the
  eco_miss run alone.
- The interface document counts edges as they reach the registers. The
  testbench counts them at the clock pins, which is the same in the runs
  without delays that it is used for, the RTL runs and the sign-off's
  gate-level runs. In a simulation with delays, the insertion delays of the
  two clock trees would shift R and the reset pin against the
  synchronizer's clock, and the testbench would report a miss.


5 Four-profile derivative
=========================

The derivative ``segrel_lir_p4`` is the released block with ECO 1 at four
profiles. Its design file, designs/segrel_lir_p4.json, names the ECO 1 copy
of the RTL with the two-macro bank wrapper and sets the define
``LIR_PROFILES=4``, which the sign-off passes to the RTL build and to the
testbench build. The reference model takes PROFILES from that define, and
six when it is not set, and the testbench takes it from the model's
package. The count has no other copy, and the testbench fails a run when it
lies outside 4 to 6. The released configurations set no define and run at
six profiles. The derivative runs the twelve runs of its design file, those
of ECO 1, at 1.0 ns.

5.1 Banks and profiles beyond the count
---------------------------------------

A command with a bank or profile number of PROFILES or more completes with
status bad address and acts on nothing (interface document, sections 5.1
and 7).
The testbench keeps the six words of its standard profile table, and a
configuration that enables profile 4 or 5 writes that word at four profiles
too, where it must be refused. A rule for a bank beyond the count is sent
as its row write, which must also be refused, and such a bank has no rows
to cover. The commands
run writes rows of banks 4 and 5 raw and with check bits, reads them,
writes and reads profiles 4 and 5, and then reads the same row of every
bank and every profile, raw, to show that no short decode of the number
reached another bank or profile. The random run draws the bank of its
out-of-range row writes from PROFILES to 7, which at six profiles is the
former 6 or 7 with the same draws.

Below six profiles, every run prints a line ``REFUSED N commands naming a
bank or profile from 4 to 5`` with the refusals that the testbench checked,
and the commands run fails when it has none. The counts of the bench check
in build/tb_p4/so_bench are listed below. The ecc, ring, reset_both and
rehash runs name no such bank or profile.

==========  =======  ==========  =======
Run         Refused  Run         Refused
==========  =======  ==========  =======
workload    2        reset_core  2
random      8        reset_ring  1
overflow    1        lookup      6
commands    17       eco_miss    2
==========  =======  ==========  =======

5.2 Tests whose outcome changes
-------------------------------

The tests below expect another outcome at four profiles than at six. Every
result is still judged against the model, and each test states its changed
expectation, so a lookup whose stated result and the model's differ fails.

=======================  ==============================================  ==========================
Test                     Change at four profiles                         Reason
=======================  ==============================================  ==========================
Standard configuration   The words of profiles 4 and 5 are refused,      Only banks 0 to 3 exist
(workload, overflow,     and lookups resolve over banks 0 to 3 and the
commands, reset_core,    overflow table. The workload run configures
reset_ring, lookup,      four profiles instead of six.
eco_miss)
random                   Profiles, rules, reads, error injection and     Draws take PROFILES,
                         the home of a rule moved to the overflow        overflow homes take the
                         table use profiles 0 to 3. Random overflow      values of interface
                         entries draw homes 0 to 5 or 7, as at six       section 2.5
                         profiles. Out-of-range row writes name banks
                         4 to 7. In the closing steps bank 3 wins
                         over an entry of home 4 at equal rank.
ecc                      The position sweep covers four probes. The      Profiles 4 and 5 are
                         random bad rows that no applying profile        absent. Eco_miss case 4
                         reads lie only under profiles 0 and 1, which    covers a disabled
                         the frame's tags exclude, with no disabled      profile at four.
                         profile among them.
commands, out of range   Rows of banks 4 and 5 and profiles 4 and 5,     Interface document,
                         written and read, complete with bad address,    section 5.1
                         and every bank row and profile reads back as
                         before.
commands, read-back      Profile commands at index 5 (writes and a       Index 5 is PROFILES or
                         read) complete with bad address and leave the   more
                         data registers as they were.
reset_core               Bank rows read after the reset come from        Profile 4 is absent
                         profiles 0 to 3, and the writes met by a reset
                         go to banks 0 to 3.
rehash                   Every profile alone under every polynomial      Four profiles
                         covers four profiles.
lookup, tag tests        Profile 5, the inner-tag profile, is refused,   Profile 5 is absent
                         and the inner-tag frame resolves on the port
                         profile (subinterface 42). The case is then
                         repeated with the inner-tag profile on
                         profile 3 and gives 43.
lookup, absent tags      Profile 4 is refused and all four frames miss.  Profile 4 is absent
                         The case is then repeated on profile 3 with
                         the six-profile outcomes.
lookup, equal ranks      The rule in bank 5 is refused, and once bank    Profile 5 is absent
                         0's rule is removed the frame misses. The case
                         is then repeated with profiles 0 and 3 at rank
                         4, and profile 0 wins.
eco_miss                 Unchanged outcomes, since its cases now use     Section 5.3
                         profiles 0 to 3 and the highest profile at
                         every count.
=======================  ==============================================  ==========================

The overflow entries of home 4 and 5 keep their outcomes. Home is a
priority compared as a number (interface document, sections 2.7 and 7), so
such an entry still ranks between homes 3 and 7. The directed steps of the
overflow run with such entries are entry 14 (home 5, which wins over home
7), entry 11 (home 4, read back) and the entry sweep's home 4 against home
3. At four profiles no bank candidate has home 4 or 5, and at six none of
these steps had one either, since banks 4 and 5 hold no rule for their
frames.

Random overflow entries draw their home from 0 to 5 and 7 at every count,
in the random run and in the random table of the overflow run's last
traffic phase. The draw takes six values below home 7 at both counts, so
at six profiles it gives the same homes as before.

Every judged lookup is also checked against the order of the interface
document's section 2.7. The testbench lists the candidates from the
model's tables, apart from the model's own merge, takes the lowest by
{rank, home, source} and then entry number, and fails the run when the
model's result is another. A wrong order in the model therefore shows as
an error and does not become the expected result. Lookups with an
uncorrectable way of an applying profile are left to the model, because
ECO 1 changes their rule. Every run prints a line ``ORDER`` with the
judged lookups of two candidates or more, counted by the field that
decided between the two lowest (rank, home, source or entry number), and
the lookups decided on home with home 4 or 5 on either side.

The random draws alone do not give such a lookup at every seed, so the
random run ends with the directed steps below on a frame of its pool.
Every profile is disabled first, so that the overflow table alone
resolves the frame, and the highest profile is then enabled with a rule of
rank 4. The random run fails when no judged lookup was decided on home 4
or 5.

=============================================  =================  =================
Step, all at rank 4 unless stated              Winner at four     Winner at six
=============================================  =================  =================
Entry 2 with home 5, entry 9 with home 4       Entry 9            Entry 9
Entry 9 moved to home 7                        Entry 2            Entry 2
Entry 12 with home 3 added                     Entry 12           Entry 12
Entry 12 removed, entry 9 back at home 4, and  Bank 3             Entry 9
the bank of the highest profile
Entry 9 moved to rank 3                        Entry 9            Entry 9
=============================================  =================  =================

At six profiles the released configurations' random runs gain only these
steps, a second counter check and the ``ORDER`` line. Random seeds 2 and 12
and overflow seed 3 at 1.0 ns printed the same lines as before the change
apart from these, with five more results checked in each random run.

The checks were seen to fail on bad inputs. Built without the closing
steps (tests/cases/random_no_closing.patch), the derivative's random run
failed with seeds 1, 4, 5, 7, 12, 15, 18 and 19 of 20, with the line below
(seed 1).

.. code-block:: text

   ERROR 71576.50 ns [random]: no lookup was decided by an overflow or bank
     home of 4 or 5

With a copy of the ECO 1 model that orders an overflow entry of home
PROFILES or more as home 7 (tests/cases/model_home_order.patch), the
derivative's random run with seed 1 failed at the first closing step.
Both patches apply to the ECO 1 copy of the testbench, and both failures
were seen again with the committed patches (seed 1). The stated result, the
order check and the result at the ports each gave an error, with the
descriptor fields shortened below.

.. code-block:: text

   ERROR 74709.50 ns [random]: home 4 in entry 9 before home 5 in entry 2:
     model gives hit=1 subif=960, test expects hit=1 subif=961
   ERROR 74721.00 ns [random]: model result hit=1 subif=960 for handle=272
     ... against the order of candidates, which gives subif=961 (rank 4,
     home 4, entry 9)
   ERROR 74721.00 ns [random]: result of descriptor taken at cycle 74710
     (...): seen handle=272 hit=1 subif=961 ..., expected hit=1 subif=960 ...

5.3 ECO 1 cases on profiles 0 to 3
----------------------------------

The ECO 1 bench patch builds its tables for any count. The subinterface of
profile p's rules comes from a function of p, and the profiles of the
eco_miss run are fixed for profiles 0 to 3 and set by a loop above them,
enabled, on the whole key, at rank 7 below every rule of profiles 0 to 3.
The cases that named profiles 4 and 5 moved as listed below, so that the
same patch serves the ECO's configurations at six profiles and the
derivative at four. The model patch changed only in its line numbers.

======  ==========================================  ==========================================
Case    Before                                      Now
======  ==========================================  ==========================================
3       Bad way in profile 4 (rank 3, home 4)       Bad way in profile 3, whose rank is now 3
                                                    (it was 6), with a frame with both tags so
                                                    that profile 3 applies
4       Bad way in profile 5, disabled since the    Bad way in profile 2, disabled by a write
        start of the run                            for the case and enabled again after it
10      Profile 5 enabled for the case, six banks   Every bank hitting, profiles above 3
        hitting                                     enabled from the start
11      Random errors in profiles 0, 1, 2 and 4,    Random errors in profiles 0 to 3, frames
        frames with the inner tag only              with both tags
19      Bad way in profile 5                        Bad way in the highest profile, 5 at six
                                                    profiles and 3 at four
======  ==========================================  ==========================================

Case 19 stays on the highest profile because it is the case that catches
the highest profile left out of the flag. The random-error phase of case 11
could also lose the rules of its frames. A step that took back its last
change could pop a rule that the phase had written, and in the ECO's
configuration at 1.0 ns (seed 13) the moved phase ended with no dropped
winner. A step now takes back only the changes of earlier steps.

The phase's draws alone could still end it with no dropped winner, as
seed 4 of the derivative did in the sweep of build/tb_p4/bench_seeds. The
phase now holds an uncorrectable way beside the rule of its frame 0 from
before its first step to its end. Entry 4 matches frame 0, so the frame
always has a winner, and every lookup of it in the phase is a forced miss
that drops the winner. No step picks the held row and no restore reaches
it, and the phase ends with a lookup of frame 0 queued among its traffic,
so every run of the case judges a dropped winner by construction. A phase
that judged none now fails the run with the error ``case 11: no result of
the random-error phase had its winner dropped``. Before, the case was then
counted from its directed lookups alone. The held way takes draws of its
own, so the steps of the phase and the cases after it draw other values
than before, at every count.

The patch tests/cases/eco_miss_no_drop.patch leaves the held way out, which
gives the phase its earlier draws. It was applied with ``patch -p1`` to a
copy of the ECO 1 testbench in build/tb_p4b/nodrop_run, built for the
derivative as scripts/bench_seeds.sh builds it, and run as below. The run
failed with the lines shown.

.. code-block:: text

   build/tb_p4b/nodrop_run/build/obj/Vsegrel_lir_tb +test=eco_miss +seed=4

   NOTE 67939.50 ns [eco_miss]: case 11 at full load: 0 results with a winner
     dropped
   ERROR 67939.50 ns [eco_miss]: case 11: no result of the random-error
     phase had its winner dropped
   BENCH FAIL (1 errors in run eco_miss)

5.4 Results
-----------

The runs below were made on the present testbench, with the order check and
closing steps of section 5.2 and the held way of case 11, each with its own
output folder under build/tb_p4b. The bench checks ran ``signoff run
signoff/NAME.toml --only lock,design,bench -j 4`` with ``--out`` set to the
folder listed, one at a time, and the seed sweep ran scripts/bench_seeds.sh
with WORK set to its folder.

=======================  ===========================  ========================================
Run                      Folder under build/tb_p4b    Result
=======================  ===========================  ========================================
segrel_lir_p4 bench      so_segrel_lir_p4             Lock 2 of 2, design 14 of 14 and bench
                                                      16 of 16 items passed, 1,000 M
                                                      lookups/s, latency 11 cycles
segrel_lir bench         so_segrel_lir                Lock 2 of 2, design 14 of 14 and bench
                                                      16 of 16 items passed, 1,000 M
                                                      lookups/s
segrel_lir_900ps bench   so_segrel_lir_900ps          Lock 2 of 2, design 14 of 14 and bench
                                                      16 of 16 items passed, 1,111 M
                                                      lookups/s
segrel_lir_eco1 bench    so_segrel_lir_eco1           Lock 1 of 1, design 14 of 14 and bench
                                                      16 of 16 items passed
segrel_lir_900ps_eco1    so_segrel_lir_900ps_eco1     Lock 1 of 1, design 14 of 14 and bench
bench                                                 16 of 16 items passed
Seed sweep               bench_seeds                  680 of 680 runs passed (220 at 1.0 ns,
                                                      220 at 0.9 ns, 240 of the derivative)
                                                      in 108 s
Derivative's faults      so_faults                    3 of 3 faults caught (section 5.7)
(``--only faults``)
=======================  ===========================  ========================================

The simulator's runs of every run of the five design files (build/tb_p4/poppy,
60 of 60 passed) were made on the testbench before these changes and were
not repeated.

In the seed sweep the random-error phase of case 11 judged a dropped winner
in each of the 20 seeds of the derivative, from 2,426 results (seed 13) to
8,950 (seed 5). The random run's count of lookups decided on home 4 or 5
came from its closing steps alone (4 lookups) in 8 of the 20 seeds of the
derivative, and in one seed of each released grade (seed 18 at 1.0 ns and
seed 3 at 0.9 ns).

The sweep was seen to fail on bad inputs. With
tests/cases/bench_seeds_collision.patch, applied to both copies of the
testbench, it reported overflow with seed 8 at 1.0 ns as failed and exited
1, as in section 1.5. The derivative's runs all passed with that patch,
since at four profiles no seed filled the row of rule R. In a scratch copy
of the design files, a define with a space in it, defines given as a
string, a derivative design file without defines, a missing or truncated
derivative design file, and a missing ECO 1 copy of the testbench each
gave exit 2 before any build.

5.5 Planted faults of the bank wrapper
--------------------------------------

The derivative's bank wrapper joins two 256x64 macros, one for each way.
Two wiring faults of the split are planted by the patches below, which the
derivative's sign-off configuration lists as faults that the bench must
catch. Built in a scratch folder with the patch applied to a copy of the
wrapper, each failed the runs listed, and the sign-off's fault check
(``--only faults``) reported both caught.

============================  ==============================  ===========================
Patch in tests/cases          Fault                           Runs that failed
============================  ==============================  ===========================
sram_ways_write_data.patch    Way 0's write data drive both   8 of 12: random, ecc,
                              macros                          commands, reset_core,
                                                              reset_ring, rehash, lookup,
                                                              eco_miss
sram_ways_read_swap.patch     The two ways' read data are     10 of 12: all but ring and
                              crossed                         rehash
============================  ==============================  ===========================

The first mutant run on the derivative (``--only coverage,mutants``) left
one survivor, an address bit of one way's macro stuck at 0 (bit 5 of way 0
in bank 0). Rows that differ in that bit share the way, and no run wrote
and read back two such rows of that bank. The commands run now ends with an
address walk, which writes
row 0 and each row with a single address bit set in every bank, raw with
random contents in each way, and reads them all back raw. The mutant is
then caught by the commands run.

5.6 Coverage and mutants
------------------------

The coverage and mutant checks of the derivative's configuration
(``--only coverage,mutants``, build/tb_p4/so_mut) gave the figures below,
with no exclusion. They were taken on the testbench before the order check
of section 5.2 and the held way of case 11, and were not repeated.

=====================  ==============================  ========
Item                   Figure                          Bar
=====================  ==============================  ========
Lines                  401 of 401 (100 %)              90 %
Branches               161 of 161 (100 %)              90 %
Mutants, all           30 of 30 caught, 1 set aside    85 %
Mutants, control       20 of 20 caught, 1 proved       70 %
                       equivalent, 1 set aside
=====================  ==============================  ========

5.7 Planted faults of ECO 1
---------------------------

Five faults of the ECO 1 merge rule are planted by the patches below, each
applying with ``patch -p1`` to the ECO 1 copy of the RTL. They are the ad hoc
faults of section 1.6. The highest profile is bit PROFILES-1 of the flag, 3
in the derivative and 5 at six profiles.

scripts/eco1_faults.sh takes a design file that names the ECO 1 copy, the
derivative's by default. It builds the present copy and one copy for each
patch under build/eco1_faults/NAME (WORK sets the folder above NAME), with
the design file's sources and defines as scripts/bench_seeds.sh builds
them, and runs every run of the design file with its seed and core period,
four at a time. For each fault it lists the runs that failed with the first
error, and it exits 1 when a fault passes every run or the present copy
fails a run. A missing tool, design file, ECO 1 copy or patch, a patch that
does not apply, a failed build or a run without a verdict gives exit 2.

The script was run for the derivative and for the ECO's configurations at
both periods (build/tb_p4b/eco1_faults). The same runs failed in all three,
as listed below, and the present copy passed its 12 runs in each.

=====================================  ==========================================  ===================
Patch in tests/cases                   Fault                                       Runs that failed
=====================================  ==========================================  ===================
eco1_fault_overflow_ungated.patch      Overflow candidate left ungated             eco_miss
eco1_fault_highest_profile.patch       Highest profile left out of the flag        eco_miss
eco1_fault_default_at_gather.patch     DEFAULT_SUBIF of a forced miss taken at     eco_miss
                                       GATHER
eco1_fault_flag_late.patch             Flag one cycle late                         ecc, eco_miss
eco1_fault_flag_unqualified.patch      Flag not qualified by the profile applying  reset_both,
                                                                                   eco_miss
=====================================  ==========================================  ===================

Three faults are caught by the eco_miss run alone. With the builds of the
derivative, eco_miss with seeds 1 to 20 failed on every fault at every seed
(build/tb_p4b/eco1_faults/segrel_lir_p4/seeds). At four profiles the
highest profile, 3, also takes the bad ways of cases 3 and 11, so case 19
is not the only case that can catch its fault there. The first errors of
the derivative's runs are below, with the descriptor fields shortened.

.. code-block:: text

   overflow_ungated   ERROR 26416.00 ns [eco_miss]: ... seen handle=5 hit=1
                        subif=576 attr=ec010000000240 error=01, expected ...
   highest_profile    ERROR 29266.00 ns [eco_miss]: ... seen handle=12 hit=1
                        subif=529 attr=ec010000000211 error=01, expected ...
   default_at_gather  ERROR 73480.00 ns [eco_miss]: ... seen handle=285 hit=0
                        subif=1008 attr=ec0100000003f0 error=01
   flag_late          ERROR 14284.00 ns [ecc]: ... seen handle=9 hit=1
                        subif=960 attr=0ee699fd314e55 error=01, expected ...
   flag_unqualified   ERROR 40023.00 ns [reset_both]: ... seen handle=824
                        hit=0 subif=1000 attr=31a5c58712c1e9 error=00

The derivative's sign-off configuration also lists ECO 1's own fault,
base_merge_rule, which puts the frozen merge stage back in the ECO 1 copy.
Its fault check (``--only faults``, build/tb_p4b/so_faults) reported all
three faults caught, base_merge_rule by the ecc run (seed 4).

The script was seen to fail on bad inputs in a scratch copy of the
repository (build/tb_p4b/scratch_repo). With
eco1_fault_highest_profile.patch replaced by a patch that changes only a
comment, the fault was reported as ``NOT CAUGHT, every run passed`` and the
script exited 1. A missing patch, and a patch that breaks the build, each
gave exit 2.
