.. ----------------------------------------------------------------------------
.. 008_final_signoff.rst    Sign-off of the closure layout, with its paths
.. ----------------------------------------------------------------------------

=======================================
Run 008: sign-off of the closure layout
=======================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 8929b16 in 19.6
minutes. It rebuilt the layout with the outline fixed in the settings and
the 15 um clock leaves of run 007, which is the layout of commit 44e5f2b,
wrote the views, ran the whole sign-off and every project check, and
renewed runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS segrel_lir: 29 passed; not applicable: frozen, antenna, levels, faults, record
   MAKE SIGNOFF PASS

The record check was not applicable because ``--record`` wrote its figures.
The release run (run 009) compares against them.

Report lines
============

The sign-off report's lines for the timing checks and the goals are below,
with the items that carry the worst figures.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 336 s
           pass setup/func/SS: 0.072159 ns (at least 0), g_probe[3].u_probe.profile[43]$_SDFF_PP0_/QN
                to g_probe[3].u_probe.u_bank.u_macro/addr_in[4]
           pass hold/func/FF: 0.009261 ns (at least 0), u_table_engine.count[0][0]$_SDFFE_PP0P_/QN
                to g_probe[2].u_probe.read_row[64]$_DFF_P_/SI
           pass setup/shift/SS: 0.1816 ns (at least 0), u_ring_node.request_address[4]$_DFFE_PP_/QN
                to u_table_engine.response_data[5]$_DFFE_PP_/D
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views
                 are typical only
   PASS  clocks       16 of 16 items passed, 571 s
           pass port_skew/func/SS/core_clk: 0.0084028 ns (at most 0.05), 0 of 139 port registers over
           pass slew/func/TT: 24.467 ps (at most 60), u_overflow_table.hash_match[12]$_DFF_P_/CLK
   PASS  sdc          21 of 21 items passed, 572 s
           pass target/core_clk: 1 ns (at most 1), the shortest period of any mode
   PASS  exceptions   3 of 3 items passed, 571 s
           pass reasons: 0 of 16 exceptions have no reason
           pass paths: 0 of 16 exceptions match no path in any mode
           pass blanket: none
   PASS  goals        3 of 3 items passed, 0 s
           pass bench_lookup_rate_mps: 1000 (at least 1000)
           pass bench_latency_cycles: 11 (at most 12)
           pass die_area_um2: 32413 (at most 32413)

Goals
=====

The locked limits were copied again before this run. The latency goal now
names bench_latency_cycles, the figure that the bench prints, and the
outline joins the goals as die_area_um2. Run with its own output folder,
``signoff run ... --only goals`` measured nothing and failed, since goals
only judge the figures of other checks. ``--only bench,placement,goals``
then listed all three goals with their figures.

.. code-block:: text

   ERROR goals        0 of 3 items passed, 0 s
           error bench_latency_cycles: this run measured no figure bench_latency_cycles; it has none
   PASS  goals        3 of 3 items passed, 0 s
           pass bench_lookup_rate_mps: 1000 (at least 1000)
           pass bench_latency_cycles: 11 (at most 12)
           pass die_area_um2: 32413 (at most 32413)

The earlier limits named bench_max_latency_cycles, the largest latency over
the bench runs, which the sign-off derives from the runs. The reports of
runs 004 and 005 judged it, so latency was judged before, by another figure
of equal value. Run 005's report read as follows.

.. code-block:: text

   "name": "bench_max_latency_cycles", "status": "pass", "text": "11 (at most 12)"

The floorplan's stop on the fixed outline was seen once on a bad input, a
core narrowed to 330.048 um in a copy of the settings.

.. code-block:: text

   STOP: starting utilization 54.1% on the fixed outline is outside 52% +/- 1

Worst paths
===========

The five worst setup paths in func at SS, the worst in shift, and the five
worst hold paths at FF are listed below, from the sign-off's timing reports.
The stage is that of the specification's pipeline table (section 2) whose
register or macro pin ends the path.

=====  ========  ==========================================  ==========================================  ======  ========
Mode   Corner    Start                                       End                                         Stage   Slack
=====  ========  ==========================================  ==========================================  ======  ========
func   SS setup  g_probe[3].u_probe.profile[43]              g_probe[3].u_probe.u_bank.u_macro           HASH    +72.2 ps
                                                             /addr_in[4]
func   SS setup  g_probe[3].u_probe.profile[43]              ...u_bank.u_macro/addr_in[1]                HASH    +74.3 ps
func   SS setup  g_probe[3].u_probe.key[42]                  ...u_bank.u_macro/addr_in[3]                HASH    +78.9 ps
func   SS setup  g_probe[3].u_probe.key[42]                  ...u_bank.u_macro/addr_in[2]                HASH    +80.0 ps
func   SS setup  u_overflow_table.read_quarter[2][11]        u_overflow_table.candidate[7]/D             CHECK   +80.4 ps
shift  SS setup  u_ring_node.request_address[4]              u_table_engine.response_data[5]/D           CDC     +181.6 ps
func   FF hold   u_table_engine.count[0][0]                  g_probe[2].u_probe.read_row[64]/SI          Scan    +9.3 ps
func   FF hold   g_probe[4].u_probe.key[28]                  g_probe[4].u_probe.key[30]/SI               Scan    +9.4 ps
func   FF hold   g_probe[5].u_probe.key[27]                  g_probe[5].u_probe.key[30]/SI               Scan    +9.7 ps
func   FF hold   g_probe[0].u_probe.key[36]                  g_probe[0].u_probe.key[34]/SI               Scan    +9.8 ps
func   FF hold   g_probe[2].u_probe.key[45]                  g_probe[2].u_probe.key[37]/SI               Scan    +10.0 ps
=====  ========  ==========================================  ==========================================  ======  ========

The worst shift path is the ring-to-core crossing (CDC) under its 1 ns bound,
since every scan path has more than 5 ns in hand at the 10 ns shift clock.
The hold paths are scan hops into SI pins, which stay timed in func with
scan_en held low. Shift mode has the same five hold paths at FF.

HASH sets the worst negative slack. The worst setup slack into each stage,
read by ``make stage-slack`` with this run's SS parasitics, is listed
below. It gives 71.9 ps for HASH against the sign-off's 72.2 ps.

=======  ========  =====================================================
Stage    Slack     Worst path
=======  ========  =====================================================
HASH     +71.9 ps  Profile register to a bank's address pins
CHECK    +78.5 ps  Overflow table quarter register to its candidate
MERGE    +94.4 ps  Gathered bank rank to the merged subinterface
READ     +103.1    Overflow entry to its quarter register
ECC      +147.8    Attribute record to the uncorrectable flag
ATTR     +267.9    Fetch select to the attribute record
FETCH    +344.7    Table engine state to an attribute macro's address
IN       +368.7    desc_valid to the input register
OUT      +384.1    ECC valid to the result register
GATHER   +453.4    Core reset state to the gather valid
KEY      +465.8    Input tag flag to the overflow table's key copy
=======  ========  =====================================================

The requirements expected the merge and fetch paths to set WNS. They do
not. The merge is local to the centre channel, because GATHER takes a whole
cycle to bring the six candidates there, and with every probe in the centre
(run 006) that cycle has 453 ps to spare, so MERGE is only the seven-way
rank select (94.4 ps). FETCH drives the four attribute macros, whose pins
face the centre channel, and keeps 344.7 ps. The SLVT cap does not bind
either, with 12.2% of the cells SLVT against 25%. HASH holds the mask, four
CRC-8 trees, the hash and command selection, the wire across the strip to
the bank's pins and the macro's address setup, which its typical-only view
gives with a 10% derate.

Exceptions
==========

The sign-off counts 16 exceptions: the 12 set_max_delay and set_false_path
statements of the two modes and the 4 set_case_analysis statements (func
holds scan_en, test_mode and scan_in low, shift holds scan_en, test_mode and
both resets high). The case analysis covers no endpoint of its own. ``make
exception-endpoints`` lists the endpoints under each of the 12 path
exceptions below, counted by their setup paths. They add up to the 1,470
excepted endpoints of the report (742 in func, 728 in shift).

=====  ======================================  =========  ================================================
Mode   Exception                               Endpoints  Where they are
=====  ======================================  =========  ================================================
func   set_max_delay 1000 from core_rst_n      3          The two reset flops of u_core_reset and its
                                                          bypass AO22
func   set_false_path -hold from core_rst_n    3          The same
func   set_max_delay 10000 from ring_rst_n     3          The two reset flops of u_ring_reset and its
                                                          bypass AO22
func   set_false_path -hold from ring_rst_n    3          The same
func   set_max_delay 1000, core crossing to    37         32 held_data and 2 held_status of the ring node,
       ring_clk                                           3 first stages of its core synchronizer
func   set_false_path -hold, the same          37         The same
func   set_max_delay 1000, ring crossing to    328        The table engine registers that the request word
       core_clk                                           and the ring reset state reach (response, counters,
                                                          data words, command fields, state, default index,
                                                          4 data clock gates), and the first stages of its
                                                          request and ring reset synchronizers
func   set_false_path -hold, the same          328        The same
shift  set_max_delay 1000, core crossing       37         As in func
shift  set_false_path -hold, the same          37         As in func
shift  set_max_delay 1000, ring crossing       327        As in func, less the first stage of the ring
                                                          reset synchronizer, which shift's held reset
                                                          leaves without a path
shift  set_false_path -hold, the same          327        The same
=====  ======================================  =========  ================================================

None is wider than its reason. Each reset exception reaches only its
synchronizer, and each crossing exception starts only at the registers that
the other side holds stable, through the handshake, and ends in the
receiving domain's registers that read them after the synchronized level.

Project checks
==============

Every project check passed. Their figures are below.

==========================  ===========================================
Check                       Figure
==========================  ===========================================
Clock skew, macros in       22.1 ps at SS, 20.0 ps at FF (limit 30 ps)
Starting utilization        51.99% (target 52% +/- 1), final 54.02%
RC against OpenRCX          R within 0.1%, C within 7.7% (M5) on M2 to M7
Post-CTS against sign-off   56.3 ps against 72.2 ps, -15.9 ps (limit 25)
SLVT share                  12.16% (cap 25%)
Four-state reset            Pass
Scan shift, floorplan       Pass, 9 chains
==========================  ===========================================

Other figures of the report are the IR drop, 0.88% on VDD and 1.06%
(7.4 mV) on VSS, and the workload power of 56.7 mW at TT, of which 50.7 mW
are the macros: 29.7 mW from their typical-only Liberty and the
specification's 21.0 mW, which the sign-off adds to each instance. The IR
analysis runs at the same power. Both are estimates. The IR drop rose from
0.91% in run 005. Both runs read their worst point at the north edge of the
centre channel, among the clock leaf buffers there, and the 15 um leaves
added 262 clock buffers, which is the likely cause. It was not examined
further.
