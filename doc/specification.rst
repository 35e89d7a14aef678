.. ----------------------------------------------------------------------------
.. specification.rst    Design specification of the resolver
.. ----------------------------------------------------------------------------

============================
Segrel-LIR specification
============================

Segrel-LIR resolves the logical interface of every frame in one 400G ingress
pipeline of a carrier Ethernet switch. Each core cycle it can take one
descriptor from the header parser, looks its key up in six hashed
exact-match banks and a 16-entry ternary overflow table, picks the winner by
programmable rank, reads the winner's attribute record and presents the
result to the forwarding block exactly 11 cycles later. Configuration and
table writes arrive over the chip's register ring and use idle descriptor
slots.

The block is one flat level, ``segrel_lir``, on ASAP7, with ten SRAM macros.
Ports, registers and every behaviour seen from outside are given in the
interface document. This document gives the structure, the floorplan, the
clocking and the budgets from which the layout is built.


1 Targets
=========

The targets below are the specification's. The locked sign-off limits hold
the ones that the sign-off command measures.

=====================================  ======================================
Item                                   Target
=====================================  ======================================
Core clock                             1.0 GHz at SS, 0.63 V, 100 C, 5% OCV
Setup and hold uncertainty             30 ps and 8 ps, hold also at FF
Ring clock                             100 MHz, asynchronous to core_clk
Modes                                  func, and shift and capture at 100 MHz
Descriptor input delay                 400 ps
Result output delay                    450 ps
Ring port delays                       4 ns each way
Latency                                Fixed, at most 12 cycles (11 used)
Rate                                   One lookup per cycle, 1,000 M/s
Outline                                4:1, long edges north and south
Starting utilization                   52%
Signal layers                          M1 to M7, M8 and M9 for power only
SLVT share                             At most 25% of cells
Static IR drop                         At most 2% per rail
Macro power                            2.5 mW per 256x128, 1.5 mW per 256x64
Pre-route RC against extraction        Within 10% on each of M2 to M7
Post-CTS slack with margin             Within 25 ps of signed-off slack
=====================================  ======================================

The rate needed is 595 Mpps, the rate of minimum-size frames at 400GbE, so
one lookup per cycle at 1.0 GHz leaves 68% headroom for table commands in
idle slots.


2 Pipeline
==========

The pipeline has eleven register stages. A descriptor taken at edge n gives
its result after edge n+11. The twelfth cycle that the requirements allow is
not used and stays in reserve.

The table below gives the register at the end of each stage, the work in the
cycle before it and the estimated path at SS with LVT cells. The estimates
take the flop clock-to-output as 71 ps, an XOR2 as 36 ps, the macros' 218 ps
read and 50 ps setup raised by the 10% derate of their typical-only view,
5% OCV, 30 ps uncertainty and 30 ps of skew, which leaves about 900 ps of
each cycle for logic and wire.

=======  ======  =================================================  ========
Stage    Cycle   Work in the cycle before                           Est. ps
=======  ======  =================================================  ========
IN       1       Descriptor pins into the input register             550
KEY      2       VID zeroing, one key copy at each probe             320
HASH     3       Tag test, mask, four CRC-8, address into the bank   410
READ     4       Bank read data, syndromes of both ways              510
CHECK    5       Correction, compare, way select, candidate          450
GATHER   6       Six probe candidates to the strip centre, each      400
                 hit cleared by an uncorrectable way (ECO 1)
MERGE    7       Seven-way {rank, home, source} select               500
FETCH    8       Winner row into the four attribute macros           280
ATTR     9       Attribute read data, 4:1 macro select               420
ECC      10      Attribute syndrome and correction                   450
OUT      11      Result register, then 450 ps to the next block      600
=======  ======  =================================================  ========

The overflow table compares in the HASH cycle and selects its lowest
candidate over the READ and CHECK cycles, so its candidate reaches GATHER
with the bank candidates.

ECO 1 clears every candidate's hit at the GATHER register inputs when any
probe flags an uncorrectable way of an applying profile. The OR over six
flags and the gate in front of each hit take five spare x1 gates and their
wires, about 520 ps at SS, in a cycle that had over 500 ps in hand
(runs/016 and 017, stage slack). Gating the winner in front of the MERGE
registers instead would have put the same gates on paths with 50 to 80 ps
in hand.


3 Units
=======

The RTL has one module per file. The units and where each is placed are
listed below.

====================  ======================================================
Unit                  Contents
====================  ======================================================
segrel_lir            Top, wiring only
lir_desc_in           IN and KEY stages
lir_bank_probe        One per profile: profile registers, mask, CRC, bank
                      wrapper, READ and CHECK
lir_overflow_table    Overflow entries in flip-flops, compare and select
lir_merge             GATHER and MERGE
lir_attr_fetch        Four attribute wrappers, FETCH, ATTR, ECC
lir_result_out        OUT stage
lir_table_engine      Register file, command staging, slot scheduling,
                      check-bit generation, counters, core side of the ring
                      handshake
lir_ring_node         Ring domain: forwarding, request capture, responses
lir_secded_encode     SEC-DED check bits for 57 or 56 data bits
lir_secded_decode     Syndrome and correction for 57 or 56 data bits
lir_crc8              CRC-8 over 46 bits, polynomial as a parameter
lir_sync              Two-flop synchronizer
lir_reset_sync        Reset synchronizer with test bypass
lir_clock_gate        Integrated clock gate
lir_sram_256x128      Bank macro wrapper
lir_sram_256x64       Attribute macro wrapper
====================  ======================================================

PROFILES in the package sets the number of profiles, from 4 to 6. It is 6.


4 Memories
==========

Each profile owns one fakeram_256x128 of 256 rows of 128 bits, and the
attribute table uses four fakeram_256x64, so there are ten macros. Attribute
macro k holds the records of subinterfaces 256k to 256k+255, and only the
addressed macro is enabled on a fetch.

The kit's behavioural models OR a write into the old data. The project's
own models of both macros, made from their Liberty pins, store the written
word and drive random data after an edge with the chip enable low, so that
a read that relies on a disabled cycle fails in simulation. Chip enables are
driven only by stage valids and table commands, so no macro is enabled with
an unknown address.

The macros have only a typical timing view, so every timing figure that
involves them is an estimate. The sign-off derates them by 10%.


5 Clocks, resets and modes
==========================

5.1 Clocks and modes
--------------------

There are two clocks, core_clk and ring_clk, asynchronous to each other. The
three modes are listed below.

=======  ========  ========  =======  =========  ========================
Mode     core_clk  ring_clk  scan_en  test_mode  Resets
=======  ========  ========  =======  =========  ========================
func     1.0 ns    10 ns     0        0          Functional
shift    10 ns     10 ns     1        1          Held inactive
capture  10 ns     10 ns     0        1          Free
=======  ========  ========  =======  =========  ========================

In capture the scan flops take their functional data between two shifts.
scan_en is low, so every flop reads its functional input and every clock
gate follows its own enable, while test_mode stays high, so each
lir_reset_sync passes its pin straight through (section 5.3). Both clocks
run at 10 ns and stay asynchronous, as in shift. The tester drives the
resets, so each reset pin is free and timed as a port of its own clock.

Through the ring reset's bypass, ring_rst_n reaches only ring_clk
registers in capture: the ring node's registers, which take it as their
synchronous reset and capture times as an input on ring_clk, and the clear
of the ring side's own synchronizer. The ring reset state reaches the core
from the ring node's register in every mode (section 5.2). The sign-off
takes the pin as asynchronous, so it lists the path to the clear as a reset
and the paths into the ring node as a test-mode crossing.

The layout holds test_mode free, so that the repair sees its nets (the
timer computes no transition on a net under case analysis), times no path
from it, and blocks each reset pin's path through the bypass, which func
holds closed.

Each reset pin also reaches the asynchronous clear of its synchronizer's
flops through little more than its input buffer, a path of 10 to 15 ps at
FF against a removal time of about 19 ps and 8 ps of uncertainty. The
layout's constraints therefore keep the removal check at the reset
synchronizers, and the flow repairs it in every configuration.

5.2 Crossings
-------------

The only crossings are the ring node's request and response handshake and
the resets. Request and response data are held in registers and qualified by
synchronized levels (request from the node, acknowledge and done from the
core). Each side's reset state is passed to the other through a two-flop
synchronizer, so that a reset of one side never looks like a request or an
acknowledge on the other. The core keeps a command that was opened before a
ring reset until it has acted, and the node answers busy until then.

The ring side's state comes from a register of the ring node that follows
the node's internal reset one ring edge later. It falls at the edge at which
the reset clears the request level, so the request is never high while the
state is low, and a request opened at the last edge before the reset stays
high for a whole ring cycle before the state falls. The core opens a
request only while it sees the ring running. With the core period under
half the ring period, as in func, a request opened at either of the two
ring edges before the reset is therefore captured however each synchronizer
resolves, and it acts.

5.3 Resets
----------

Each reset pin enters a lir_reset_sync in its own domain: two flops with
asynchronous clear, followed by two plain flops. Every other register resets
synchronously from the last flop, so both edges of the internal reset are
synchronous and timed, and no flop or clock gate sees the reset pin between
clock edges. A write in flight to a macro therefore either completes or is
dropped whole when a core reset arrives. test_mode selects the pin directly
so that scan controls the reset. ASAP7 scan flops have no asynchronous
reset, which is why only the synchronizers use one. Those flops stay out of
the scan chains.

The minimum assertion of each reset follows from the longest path that it
must clear, which is the transfer of the core reset state to the ring node.

===========================================================  ============
Step                                                          Time
===========================================================  ============
Core internal reset asserted after the pin falls             2 core cycles
Core reset state through the ring-side synchronizer          2 ring cycles
Ring node answers the open request in reset                  1 ring cycle
Ring internal reset asserted after the pin falls             2 ring cycles
Ring reset state through the ring node's register            1 ring cycle
Ring reset state through the core-side synchronizer          2 core cycles
===========================================================  ============

Three ring cycles after the core reset pin falls, the node has seen it, so an
assertion of four ring cycles (40 ns) covers every step with a ring cycle to
spare. The same length is required of ring_rst_n. Release takes four edges
of each clock (interface document, section 6.3).

5.4 Clock gates
---------------

Clock gates sit on each profile's registers, each overflow entry and the
wide data registers of each stage. Each gate is a lir_clock_gate around the
kit's ICGx1 cell, whose test enable is scan_en. A gate whose registers have a
reset has the synchronized reset in its enable, so a core reset clears gated
configuration with no write.

5.5 Scan
--------

Full scan uses eight core_clk chains and one ring_clk chain, balanced and
stitched by location from west to east after the first global placement.
The kit's flow marks every scan flop and clock gate as don't-use, and its
scan replacement finds no scan cell in these libraries. The project's
generated don't-use list therefore keeps SDFHx* and ICGx* usable, and a
project script swaps each DFFHQNx* for the SDFHx* of the same drive and Vt,
pin for pin, after the power grid. SDFH has only QN, so each chain inverts
at every stage. Chain outputs pass an AND with scan_en, so scan_out is low
in functional operation.


6 Floorplan
===========

6.1 Outline
-----------

The outline is 4:1 with the long edges north and south. Its area comes from
the starting utilization of 52%, counted as the sign-off command counts it
(standard cells, taps and macros over the core) on the database at the start
of global placement, with scan flops and taps in. The ten macros take
6 x 16.72 x 84.0 + 4 x 16.72 x 42.0 = 11,236 um2.

The core area is (cell area + tap area + 11,236) / 0.52, and the core
height is the square root of a quarter of it. The outline was fixed at RTL
freeze from the figures below, which run 004 (commit 0830cca) measured. The
flow settings now hold the core and die as fixed figures, so that a netlist
change cannot move them, and the floorplan stops if the starting utilization
on that outline leaves 52% by more than 1 point. The sign-off goals hold the
die to 32,413 um2.

=====================================  ==================
Figure, at RTL freeze                  Value
=====================================  ==================
Standard cells at scan size            3,890.6 um2
Taps                                   148.0 um2
Macros                                 11,235.8 um2
Starting utilization                   52.0%
Core                                   343.22 x 85.59 um
Die                                    360.50 x 89.91 um
=====================================  ==================

The die keeps the core's 4:1, with margins of 8.64 um to the east and west
and 2.16 um to the north and south.

6.2 Arrangement
---------------

Arrangement A, for a core of 86 um or more, puts the macros flush with the
south core edge in upright columns (R0 or MY), in mirrored pairs whose pin
edges face shared logic channels. Arrangement B, for a shorter core, lays
the six banks down (R90 and its mirror) in a north and a south row of three
with their pins facing the middle band, and keeps the four attribute macros
upright in the centre. B needs a one-bank trial first, which shows that the
router reaches every rotated M4 pin from M5 and that the grid joins the
macro's M4 stripes.

The plan set the limit between the two at a core of 86 um, which allowed
about 1 um at each edge of a bank. The measured core is 85.59 um. The
one-bank trial of B failed, with 2,078 router markers at the rotated pin
edges, because the macro's own M4 supply stripes end 0.024 um from each
pin. A needs only the bank's 84.0 um and a few rows above it, since the
banks sit flush with the south core edge, so A is taken for any core of
85.0 um or more. Strips of 16.2 um at the west and east ends hold rows wide
enough for taps, the logic of the side pins and the full width of the core.
The run record of the first floorplan gives the trial's figures.

6.3 Data flow
-------------

The descriptor pins and the clock lie at the centre of the north edge, the
result pins at the centre of the south edge. The ring, scan and test inputs
enter on the west edge, and the ring and scan outputs leave on the east
edge.

The probe logic of all six banks lies in the centre channel and in the
channels W2 and E2 beside it, with the descriptor input, the merge, the
overflow table and the table engine. Each bank's address, controls and
write data cross the strip to the bank's pins on M6 over the macros, and its
128 read-data bits cross back to the probe's READ registers. The outer
channels W1 and E1 and the end strips hold only a few buffers, taps and
fill. The attribute records are read in the centre channel, which both
attribute pairs face.

Holding each probe in its bank's channel was tried in run 006 and
rejected. The profile registers and the readback row, which the register
ring writes and reads, and the key copy then cross the strip in place of the
read data, and global routing needed 2.4 times the wire and overflowed by
9,632 tracks. The bank address path gained 1 ps at placement and lost
11 ps after the clock tree, because its delay lies in the mask, the CRC and
the macro's address setup rather than in the wire across the strip.

6.4 Power grid
--------------

The grid has M1 and M2 rails, M5 straps that also meet each macro's M4
stripes, M6 and M7 straps, and M8 and M9 straps with the block's supply pins
on M9. The four M8 pairs are centred on the core, 8.3 um from its north and
south edges, because with the first pair at the south edge the rows under
the north pins had the block's worst drop (runs/010). The M6 pairs are
0.160 um wide, because signals cross the full-height attribute macro stacks
on M6 alone, and wider pairs left too few tracks over the west stack
(runs/014). The IR budget is 2% of the supply on each rail, with 2.5 mW for each
bank macro and 1.5 mW for each attribute macro. A chip that places this
block under its own grid shares the 2% between the levels, since their drops
add.

6.5 Pin plan
------------

Every grade and every ECO of the block has the same pins, so that the
abutting blocks, which take their pin order from this one, and the chip
route to one abstract whichever grade or ECO they take. The floorplan script
places each port from a written plan (flow/2_floorplan.tcl, "Pins"), which
gives the order along each edge by bus and bit, the layer and the pitch.
Each edge's pins stand at that pitch in one span centred on the middle of
the core edge, and every slot lies on a track of its layer. The plan is
shown below. Buses run from bit 0, west to east on the north and south
edges and south to north on the west and east edges.

=====  =====  =====================  ==============================================
Edge   Layer  Pitch, span (um)       Order
=====  =====  =====================  ==============================================
North  M5     0.576, x 162.97 to     desc_valid, desc_handle, desc_port,
              197.53                 desc_outer_vid, core_rst_n, core_clk,
                                     desc_inner_vid, desc_tag_present,
                                     desc_ethertype (61)
South  M5     0.576, x 157.50 to     res_valid, res_handle, res_hit, res_subif,
              203.00                 res_error, res_attr (80)
West   M4     1.056, y 7.45 to       scan_in, scan_en, test_mode, ring_rst_n,
              82.43                  ring_clk, ring_in_valid, ring_in_data (72)
East   M4     1.056, y 7.45 to       scan_out, four free slots, ring_out_valid,
              82.43                  ring_out_data (68)
=====  =====  =====================  ==============================================

The order and the spans follow from the data flow of section 6.3 and the
arrangement of section 6.2:

- The descriptor enters the key and hash logic in the centre channel, and
  the result leaves from the result stage beside the attribute macros, which
  face that channel. The north and south spans are therefore centred on the
  core and lie within the centre channel, between the attribute stacks at
  x 150.35 and 210.19 um. The descriptor fields stand in the order of the
  descriptor bus, and the result fields in the order of the result bus.
- core_clk stands at the centre of the north edge (x 180.252 um), above the
  root of the tree, which runs east and west along the strip. The
  descriptor bus is split around it, the fields up to desc_outer_vid to the
  west and the rest to the east, with core_rst_n beside the clock.
- The 0.576 um pitch (12 M5 tracks) holds the 80 result pins within 45.5 um
  of the 59.8 um channel and leaves the abutting blocks 11 tracks between
  pins for their own routing.
- The register ring and the scan chains pass from block to block along a
  row. The east edge therefore repeats the west edge's slots, so that
  ring_out_data[k], ring_out_valid and scan_out[k] stand at the heights of
  ring_in_data[k], ring_in_valid and scan_in[k], and the next block in the
  row joins by abutment. Four slots of the east edge stay free opposite the
  west edge's scan_en, test_mode, ring_rst_n and ring_clk.
- The west and east spans fill the core height at 1.056 um (22 M4 tracks),
  clear of the corners.

6.6 Spare cells
---------------

Spare cells are laid out across the block, so that a later fix can be made
in metal alone on the same base layers. They are placed after global
placement, in clusters of one mix. Each cluster has its own tie-low cell,
which holds every input of the cluster, and the outputs stay open. The
cells are kept out of repair and legalization moves them only onto legal
sites. Their clocks are tied, so spare flops are neither in a scan chain nor
on the clock tree. Their names (spare_cNN_KIND_K, the tie spare_cNN_tie and
its net spare_cNN_tie_lo) let every check set them apart.

The mix is chosen for the small control fixes that a pipeline block takes:
gating or forcing a signal (an AND or OR is a NAND2 or NOR2 with an
inverter), selecting between two signals, comparing two bits, restoring a
polarity or a drive, and adding a cycle. The kit has no two-input
multiplexer, and its XOR2 and XNOR2 cells are barred because their timing
arcs differ between corners, so AO22 with an inverter serves as a
multiplexer and NOR2 with AOI21 as an XOR. NAND2, NOR2 and inverters come
twice, since a gating fix mostly covers several bits. The cells are RVT,
the gates of drive x1 and the buffer x4.

=====================  =====  ==================================================
Cell                   Count  Use
=====================  =====  ==================================================
NAND2x1                2      AND with an inverter, NAND, OR of inverted inputs
NOR2x1                 2      OR with an inverter, NOR, XOR with AOI21
INVx1                  2      Polarity, and the second half of AND and OR
AOI21x1                1      AND-OR, XOR with NOR2
OAI21x1                1      OR-AND, XNOR with NAND2
AO22x1                 1      Two-input multiplexer with an inverter
BUFx4                  2      Drive of a longer new net, or of a tap
DFFHQNx1               1      A new pipeline or state bit
TIELOx1                1      Tie of the cluster's inputs
=====================  =====  ==================================================

A cluster stands in each column and row of a grid over the free stretches
of the core. Each stretch between macros (with their keep-outs) along the
core's middle row gets one column for every 30 um of its width, spread
evenly, and each column five clusters spread over the core height. The
middle row passes through the 0.96 um gap between the stacked attribute
macros, so W2, the centre channel and E2 form one stretch of 137.8 um with
five columns at x 125.1, 152.7, 180.3, 207.8 and 235.4 um, three of them
in the centre channel. That gives nine columns
and 45 clusters of 12 spares and a tie, 540 spares in all, about 1.9% of
the standard cells: one column in each edge strip and in W1, W2, E2 and E1,
and three in the centre channel, which holds the merge and result stages. No point of a standard-cell row
lies more than 25 um (Manhattan) from the centre of a cluster, which the
floorplan check measures on each layout. A 25 um wire on M2 to M4 adds
about 5 fF, a few picoseconds at SS.

A metal-only change can neither resize a spare nor add one, so the mix must
meet the transition limit of section 7.3 as it stands. At SS, with a 40 ps
input, the x1 gates of the mix reach 150 ps at 9.8 to 10.3 fF (NAND2x1
9.8 fF, OAI21x1 9.9 fF, NOR2x1 and INVx1 10.3 fF), a BUFx2 at 20.5 fF and a
BUFx4 at 39.8 fF. With about 0.18 fF per um of wire on M2 to M5 and
0.6 fF per load, an x1 spare can drive 30 um of new wire and five loads
(8.4 fF, within 90% of its limit). An ECO therefore drives a new net that
spans more than 30 um (half the perimeter of its pins' box) through the
free spare buffer nearest its driver. The BUFx4 reaches ECO 1's longest new
net, the entry-clearing net of 62 to 73 um with seven loads (about 17 fF),
with more than half of its load in hand, where a BUFx2 would have had 10%.
A base net that the new logic reads cannot have its driver resized, so a
spare load of it that lies beyond the same span is driven through the free
spare buffer nearest that driver, and the base loads keep their wire. ECO 1
takes seven buffers in the three centre columns, so each cluster has two.


7 Timing margins and wire models
================================

7.1 Setup margin by stage
-------------------------

Each stage of the flow before routing times setup against a tighter clock,
so that the slack it reports predicts the routed slack. The margin is
removed at routing. The figures are fitted on this block so that post-CTS
worst setup slack with its margin lands within 25 ps of the signed-off worst
setup slack.

==========  =============
Stage       Setup margin
==========  =============
Synthesis   50 ps
Placement   30 ps
Clock tree  5 ps
Routing     None
==========  =============

The clock-tree margin is small because the estimate after the tree, with the
fitted wire RC, already reads below the signed-off slack. The correlation
record gives the runs that set it.

7.2 Per-layer R and C
---------------------

The per-layer resistance and capacitance used before routing start from the
platform's values and are fitted to OpenRCX extraction of the routed block,
within 10% on each of M2 to M7. The fitted values and the extraction they
came from are in the correlation record.

7.3 Design-rule limits
----------------------

The kit's delay and transition tables are characterized at input
transitions of 5, 10, 20, 40, 80, 160 and 320 ps, and at loads up to
46 fF for x1 cells. A transition above 160 ps is therefore read between two
points a factor of two apart, and the flow runs no crosstalk analysis, for
which a transition limit is the usual stand-in. Without limits of its own,
every net is held only to the kit's default of 320 ps. The 1000 ps base of
release 1.4 had, at SS on the flow's extraction, 3,978 data pins over
150 ps, 294 over 200 ps and 13 over 250 ps, the worst at 358 ps, with bank
write data up to 276 ps at the macros and a hold buffer's input at 286 ps.

The limits below are set in the constraints of every mode
(``constraints/limits.sdc``) and hold at every corner. The flow repairs to
them at placement, after the clock tree, on global routes and in the ECO
round on the routed database, after hold repair too. Synthesis builds the
netlist without them.

=======================  ========  =============================================
Limit                    Value     Reason
=======================  ========  =============================================
Data transition          150 ps    Below the tables' 160 ps point, with 10 ps for
                                   coupling. 15% of the period at 1000 ps and
                                   17% at 900 ps.
Clock-path transition    60 ps     The sign-off's limit on clock pins at TT, held
                                   at SS, so the TT figure stays well under it.
                                   The tree is built to 50 ps.
Capacitance              60 fF     A macro clock pin with its leaf wire (about
                                   40 fF) with half again in hand. Above x4 the
                                   transition limit alone would let one buffer
                                   drive a net across the strip.
Fanout                   32        Each spare cluster's tie net (24 inputs) and
                                   the tree's leaf clusters, which the tree
                                   builder fills up to the fanout limit.
=======================  ========  =============================================

Release 1.4 had its worst clock pin at 51.9 ps at SS, and its widest data
nets, apart from the spare ties, drove up to 60 inputs. The figures before
and after the limits, for each configuration, are in the release 1.5 run's
record.


8 Size
======

The plan's estimate for six profiles was about 5,100 flip-flops and 25,000
synthesized cells, and about 34,000 placed instances once buffering, the
clock tree and hold repair are in. The requirements plan about 50,000.
PROFILES stays at its top value of 6, which comes nearest. The planned size
is therefore corrected to the measured one below. No logic is added to reach
a size.

=====================================  ==========
Count, at RTL freeze                   Value
=====================================  ==========
Flip-flops                             5,225
Synthesized cells                      21,343
Placed cells, without taps and fill    about 28,000, 540 spare cells
                                       and ties among them
Taps                                   5,075
Placed instances, without fill         about 33,000
Fill and decap cells                   about 60,000
=====================================  ==========

The placed counts move by some hundred cells from one layout to the next.
The README gives those of the last signed-off run.


9 RTL freeze
============

The RTL was frozen at commit adb6ce5. The outline of section 6.1 follows
from it. The 900 ps grade was closed on the same RTL (runs/013 to 015),
since its routed reports called for no RTL change. From then on an RTL change needs a reason from a report, a review
or a failing test, written in its commit.

Release 1.3 keeps the frozen RTL for its base layouts, with the pin plan
and spare cells of sections 6.5 and 6.6. Its one functional change, ECO 1
(interface document, section 2.7), was reviewed before it was written
(design review, section 5.2) and is made as a patch to a copy of the RTL
(eco/eco1_rtl.patch, the module lir_error_miss in front of the GATHER
registers) and as a metal-only change of each grade's base layout on spare
cells (runs/017). The reason is the specification's change of the rule: a
lost rule may have outranked the winner, so a lookup with an uncorrectable
way must not forward on a lower-ranked rule.


10 Four-profile derivative
==========================

The derivative ``segrel_lir_p4`` serves pipelines that need only four
profiles, at lower area and power. It is the block of release 1.3 with ECO
1's merge rule, built with PROFILES = 4 on its own outline at the 1000 ps
grade. ``make DERIVATIVE=p4`` builds it in build/p4 with the flow settings
that differ from the base's in flow/settings_p4.tcl, and
signoff/segrel_lir_p4.toml signs it off against the locked limits of
signoff/segrel_lir_p4.limits.toml. It is built and signed off under the top
name segrel_lir, and its views step hands it off as segrel_lir_p4: GDS top
cell, netlist module, LEF macro, Liberty cell and libraries, with the
renamed GDS proved equal to the signed-off one by XOR and the renamed
netlist by equivalence, so that one chip can hold it beside the base.

10.1 Function and memories
--------------------------

The design file designs/segrel_lir_p4.json sets PROFILES to 4 through the
define LIR_PROFILES, which the package reads. Without the define PROFILES
stays 6. The design file takes the frozen RTL with ECO 1's patch applied,
and names rtl/lir_sram_256x128_ways.sv in place of the bank wrapper.
Everything else is the released block's with ECO 1's rule (interface
document, section 2.7). Ports and their names, pin sides and order, the
latency of exactly 11 cycles, the rate of one lookup per cycle, the clocks,
modes and resets, the register map and the scan interface are unchanged. A
table command that names profile or bank 4 or 5 behaves as the interface
document (section 5.1) specifies for a number of PROFILES or more, so it
completes with status bad address and acts on nothing.

A 256x128 macro is 84.0 um high and cannot stand upright in a 74.79 um
core, and laid-down banks failed their pin-access trial (section 6.2). Each
bank is therefore built from two fakeram_256x64 behind the same 256x128
wrapper, one macro for each way. The same address, chip enable and write
enable drive both macros, way 0 holds bits 63:0 and way 1 bits 127:64, and
the read returns way 1 over way 0. The bank keeps its 256 rows of 128 bits
and its read and write cycles, so neither the lookup nor the table commands
change.

The derivative has the twelve macros below, all of one master.

===================  =====  ==============  ===========
Macros               Count  Size (um)       Area (um2)
===================  =====  ==============  ===========
Bank ways            8      16.72 x 42.0    5,617.9
Attribute records    4      16.72 x 42.0    2,809.0
Total                12                     8,426.9
===================  =====  ==============  ===========

The IR-drop analysis takes each macro at the specification's 1.5 mW, 18 mW
in all against the base's 21 mW. As in the base, every timing and power
figure that involves a macro rests on its typical view and is an estimate.

10.2 Floorplan
--------------

The outline follows the rule of section 6.1 from the derivative's first
synthesis (run 019). The floorplan counted 3,163.1 um2 of standard cells
with the 4,451 flops at scan size, 26.3 um2 of taps and 8,426.9 um2 of
macros, so the core area is (3,163.1 + 26.3 + 8,426.9) / 0.52 = 22,339 um2.
At 4:1 the height is 74.73 um, which rounds up to 277 whole rows of 0.27 um
(74.79 um), and the width is 4 x 74.79 = 299.16 um (5,540 sites of
0.054 um). The core is 299.160 x 74.790 um = 22,374.2 um2. With the base's
margins of 8.64 um east and west and 2.16 um north and south the die is
316.44 x 79.11 um. The starting utilization on that core, counted as in
section 6.1 at the start of global placement, is 51.9% (11,616.3 of
22,374.2 um2).

The twelve macros stand upright in one row, flush with the south core
edge. Each macro has all its pins on one edge, on M4: the read data from
0.05 to 18.2 um above the macro's lower edge, the write data from 19.1 to
37.3 um, the address from 38.2 to 40.2 um, and the write enable, chip enable
and clock at 41.1, 41.4 and 41.7 um. Upright on the south edge, the address
and controls therefore lie nearest the rows above the macros, and the read
data lowest, up to 42 um below them. The macros stand in mirrored pairs,
R0 with its pins on the west edge and MY with its pins on the east edge,
whose pin edges face one pin-access gap. There is one pair for the two ways
of each bank and one for each two attribute macros, so the row has six
gaps. The other edges of neighbouring pairs stand back to back, 2.0 um
apart (bank_gap), at four joints. The two attribute pairs stand either side
of a centre spacing of 17.6 um, which holds the south pins. The end macros
are flush with the west and east core edges.

The row is listed below from west to east, with the x of each macro's
lower-left corner in the block's coordinates, as the floorplan of run 021
placed it. Every x is snapped down to the 0.048 um grid.

=================  ===========  ========
Macro              Orientation  x (um)
=================  ===========  ========
Bank 0, way 0      MY           8.640
Bank 0, way 1      R0           37.488
Bank 1, way 0      MY           56.208
Bank 1, way 1      R0           85.104
Attribute 0        MY           103.824
Attribute 1        R0           132.672
Attribute 2        MY           166.992
Attribute 3        R0           195.888
Bank 2, way 0      MY           214.608
Bank 2, way 1      R0           243.456
Bank 3, way 0      MY           262.176
Bank 3, way 1      R0           291.072
=================  ===========  ========

The core width is shared by the twelve macros, the four back-to-back
joints, the centre spacing and the six gaps of width g, as
299.16 = 12 x 16.72 + 4 x 2.0 + 17.6 + 6 g, so g = 12.153 um. After the
snap to the grid the gaps are 12.128 and 12.176 um wide.

The keep-out around each macro is 2.0 um at its sides and 0.54 um above
it. A gap therefore leaves 12.153 - 4.0 = 8.15 um for rows, and the centre
spacing 17.6 - 4.0 = 13.6 um. Both are under the 14 um shortest row that
the tap rule fills, so neither holds rows, and all logic stands in the band
above the macro row. The band runs from y 44.70 um (the macro tops at
44.16 um and the 0.54 um keep-out) to the core top at 76.95 um. It is
32.25 um tall (119 rows) and spans the full core width.

The row has no end strips. Every side pin stands beside the band (see the
pin plan below), so no logic needs to stand beside the macros. A strip
would hold a row only from 16 um of width (a 14 um row and the 2 um
keep-out), and two such strips would narrow every gap to about 6.8 um. A
narrower strip would hold no row at all.

A gap carries its bank pair's nets up to the band on the vertical layers.
A 12.15 um gap has about 337 M3 tracks at 0.036 um, 253 M5 tracks at
0.048 um and 189 M7 tracks at 0.064 um, about 780 before the straps. A bank
pair has 278 pins (64 read data, 64 write data, 8 address, write enable,
chip enable and clock on each macro), and since the two ways share the
address, enables and clock, 268 nets.

The attribute pairs 0/1 and 2/3 face the gaps centred at x 126.6 and
189.8 um, 63.2 um apart and each 31.6 um from the core centre at
x 158.2 um. The fetch, ECC and result logic stands above them in the middle
of the band. A 4:1 select placed between the two gaps takes each pair's
64-bit read data about 32 um, and a select above either gap takes the
other pair's data about 63 um. The derivative's plan allowed about 37 um
and 15 ps for this crossing within the FETCH and ATTR budgets of
section 2. ATTR kept +362.3 ps at placement in run 020.

Which long edge holds the macro row was decided by run 020, which placed
and globally routed the row on each edge with its own pin plan. The south
edge was taken. At the same placed worst slack (+48.2 ps on both edges) it
gave 4% less wire and less congestion, the clock entered the band directly
with 19 ps less insertion delay, and the descriptor kept its IN slack
(388.6 ps against 209.7 ps). The north row kept more slack in READ, CHECK
and MERGE, which the design does not need.

Left to itself, global placement draws the outer probes' logic towards the
key, merge and table engine in the middle of the band, and their read data
then runs over the macros (run 021). During global placement each probe's
logic is therefore held to a column of the band 40 um wide, centred on the
gap that its bank's two ways face (probe_region_width). The four columns
take about 300 um2 of cells each, 23% of their area, and the column is
released before legalization. Run 022 gives the effect.

The pin plan keeps the base's order by bus and bit and its sides
(section 6.5), re-centred on the derivative's edges. The plan is shown
below in the block's coordinates, 281 signal pins in all.

=====  =====  =====================  ==============================================
Edge   Layer  Pitch, span (um)       Order
=====  =====  =====================  ==============================================
North  M5     0.576, x 140.94 to     desc_valid, desc_handle, desc_port,
              175.50                 desc_outer_vid, core_rst_n, core_clk,
                                     desc_inner_vid, desc_tag_present,
                                     desc_ethertype (61)
South  M5     0.144, x 152.51 to     res_valid, res_handle, res_hit, res_subif,
              163.88                 res_error, res_attr (80)
West   M4     0.384, y 47.20 to      scan_in, scan_en, test_mode, ring_rst_n,
              74.46                  ring_clk, ring_in_valid, ring_in_data (72)
East   M4     0.384, y 47.20 to      scan_out, four free slots, ring_out_valid,
              74.46                  ring_out_data (68)
=====  =====  =====================  ==============================================

The pitches and spans follow from the macro row and the band:

- The descriptor enters the band directly from the north edge. It keeps
  the base's 0.576 um (12 M5 tracks), so the parser keeps 11 tracks between
  pins for its own routing, and its 34.56 um span is centred on the core
  centre, with core_clk at x 158.22 um.
- The result pins must stand in the centre spacing, clear of both
  keep-outs, which leave 13.6 um between x 151.39 and 164.99 um. At
  0.192 um (4 tracks) the 80 pins would span 79 x 0.192 = 15.2 um and do
  not fit. At 0.144 um (3 tracks) they span 11.4 um, with about 1.1 um to
  spare at each end.
- The side pins must stand beside the band, because the end macros are
  flush with the west and east core edges. At the base's 1.056 um the 72
  slots would need 75 um. At 0.384 um (8 M4 tracks) they span 27.26 um,
  centred on the band with about 2.5 um to spare at each end.
- The east edge repeats the west edge's slots, as in the base, so ring and
  scan pins meet by abutment between two derivatives in a row. Four east
  slots stay free opposite scan_en, test_mode, ring_rst_n and ring_clk. The
  slots differ from the base's, so a derivative does not abut a base.

The floorplan stops on a pin that faces a macro keep-out closer than 14 um
to the core edge (pin_clearance), and on a pin of the macro row's edge
outside the centre spacing.

Spare cells keep the base's mix and rule (section 6.6) on a grid over the
band, which holds every row of the derivative. Ten columns stand about
29.9 um apart across the core, one for each 30 um of its width, and two
rows of clusters over the band's height. That gives 20 clusters with 220
spares and 20 ties. The farthest row point lies 23.3 um from a cluster,
within the 25 um reach, in the floorplan check of run 021.

The power grid keeps the base's layers, widths and pitches (section 6.4).
The M5 straps cross each macro's M4 stripes as on the base's upright
macros. The M8 pairs stand at an 18.0 um pitch from 8.16 um, four pairs
centred on the 74.79 um core, where the base has 21.6 um from 9.1 um on
85.59 um. The finish stage's drop estimate at TT (activity 0.086, 1.5 mW
for each macro) reads 7.97 mV (1.14%) on VDD and 7.80 mV (1.11%) on VSS in
run 021. The sign-off's static IR drop on the released layout is
7.17 mV (1.02%) on VDD (run 025).

10.3 Size
---------

The derivative's plan estimated about 3,700 flip-flops, 16,000 synthesized
cells, 3,100 to 3,500 um2 of cells and taps, and about 23,000 placed cells
with about 4,000 taps. The table compares these with the first synthesis
(run 019) and with the signed-off layout (run 024, released in run 025).

=====================================  ================  ===================
Count                                  Plan              Measured
=====================================  ================  ===================
Registers                              about 3,700       4,455 (run 019)
Synthesized cells                      about 16,000      17,363 (run 019)
Cells at scan size and taps            3,100 to          3,189.4 um2
                                       3,500 um2         (run 019)
Placed cells, without taps and fill    about 23,000      22,772 (run 024)
Taps                                   about 4,000       903 (run 024)
Fill and decap cells                   Not estimated     37,659 (run 024)
Macros                                 12                12
=====================================  ================  ===================

The registers exceed the estimate by 755, while the area of cells and
taps lies within the planned range. The taps are far fewer than planned, because only the band's
119 rows hold cells. The 22,772 placed cells include the 220 spare cells
and their 20 ties, and take 3,690.3 um2 for a final utilization of 54.3%.
With taps and macros the layout has 23,687 placed instances without fill.

10.4 RTL freeze
---------------

The derivative's outline was fixed from the RTL of commit cad1735 by the
figures below. The flow settings (flow/settings_p4.tcl) hold the core as
fixed figures, and the floorplan stops if the starting utilization on that
core leaves 52% by more than 1 point. From then on an RTL change of the
derivative needs a reason, as in section 9.

=====================================  ========================================
Figure, at RTL freeze                  Value
=====================================  ========================================
Synthesized cells                      17,363
Registers                              4,455
Standard cells at scan size            3,163.1 um2
Taps                                   26.3 um2 at the floorplan, 903 tap
                                       cells in the final layout (run 021)
Macros                                 12 x fakeram_256x64, 8,426.9 um2
Starting utilization                   51.9%
Core                                   299.160 x 74.790 um
Die                                    316.44 x 79.11 um = 25,033.6 um2
=====================================  ========================================

The die area becomes a goal on die_area_um2 of at most 25,034 um2, which
the locked limits of the derivative hold from release 1.4.

10.5 Against the released block
-------------------------------

The derivative saves area, but not power. The table compares it with the
released 1000 ps block, from the sign-off power reports of run 018 (the
released block with ECO 1) and run 023 (the derivative's layout of run
022), both on the workload run at TT. The macro figures rest on the kit's
typical-only macro views and on the specification's fixed figure for each
macro, so they are estimates.

======================================  ==========  ==========  ==========
Figure                                  Released    Derivative  Change
======================================  ==========  ==========  ==========
Die area, um2                           32,413      25,034      -22.8%
Macros                                  10          12          +2
Power at the workload, mW               57.0        57.9        +0.9
Macros, kit's views, mW                 29.8        34.6        +4.8
Macros, specification's figure, mW      21.0        18.0        -3.0
Standard cells and clock tree, mW       6.2         5.2         -0.9
======================================  ==========  ==========  ==========

The kit's view gives every macro about 2.69 mW of internal power and
0.13 mW of leakage whether it is read or not, since its internal power is
booked on the clock pin, which toggles every cycle. Between 0.01 and
0.33 mW more per macro follows its pins' activity. Four banks of two
256x64 macros, against six banks of one 256x128, therefore add two clocked
macros, about 5.6 mW, and the pins' switching falls by about 0.8 mW. The
specification's own figures fall by 3.0 mW (twelve at 1.5 mW against six
at 2.5 mW and four at 1.5 mW), and the logic falls by 0.9 mW with 20% fewer
combinational cells, of which 0.8 mW in those and 0.2 mW in the
registers. The rise thus comes from the macro count under the kit's macro
model. With macro views whose power follows reads and writes, the
comparison could come out otherwise, and it has not been made.
