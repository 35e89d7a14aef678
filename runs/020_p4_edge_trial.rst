.. ----------------------------------------------------------------------------
.. 020_p4_edge_trial.rst    Trial of the derivative's macro row on each edge
.. ----------------------------------------------------------------------------

=====================================================
Run 020: the derivative's macro row, south or north
=====================================================

The derivative's twelve macros stand in one row along one long edge
(specification, section 10.2), and which edge was left to a placement
trial of both. ``make DERIVATIVE=p4 trial-edges`` on commit baf4221 took
run 019's netlist through the floorplan, power grid, scan, placement, clock
tree and global routing with the row on each edge, in build/p4/trial_south
and build/p4/trial_north, at eight threads. Both layouts had the same core,
gaps of 12.153 um, a centre spacing of 17.6 um and the same spare grid,
and both started at 51.9%.

Each edge had its own pin plan. With the row on the south edge, the 80
result pins stand at 0.144 um in the centre spacing and the descriptor
over the band at 0.576 um. With the row on the north edge, the macros are
turned (R180 and MX) so that their address pins still face the band, the
61 descriptor pins and core_clk stand at 0.144 um in the centre spacing,
and the result pins stand over the band at 0.576 um. The side pins follow
the band in both.

.. code-block:: text

   south  Macro row: 6 pairs on the south edge, gaps 12.153 um, centre spacing 17.600 um
          Pins: north  61 slots on M5 at 0.576 um, 140.940 to 175.500 um
          Pins: south  80 slots on M5 at 0.144 um, 152.508 to 163.884 um
          Pins: west   72 slots on M4 at 0.384 um, 47.196 to 74.460 um
   north  Macro row: 6 pairs on the north edge, gaps 12.153 um, centre spacing 17.600 um
          Pins: north  61 slots on M5 at 0.144 um, 153.900 to 162.540 um
          Pins: south  80 slots on M5 at 0.576 um, 135.468 to 180.972 um
          Pins: west   72 slots on M4 at 0.384 um, 4.668 to 31.932 um

First trial at a 19.6 um spacing
================================

The first trial, on the working tree before commit baf4221, had a centre
spacing of 19.6 um with the pins of the row's edge at 0.192 um, and gaps of
11.82 um. The spacing left 15.6 um of row between the keep-outs, over the
14 um shortest row of the tap rule, so it held rows, and the placer put
logic into it among the macros. The plan holds all logic in the band. The
spacing was narrowed to 17.6 um, which leaves 13.6 um of row, so the tap
rule drops those rows, and the pins went to 0.144 um so that the 80 result
pins fit between the keep-outs. The gaps widened to 12.153 um.

The table gives both trials at each edge. Slacks are at SS from the flow's
timing, with 30 ps of uncertainty and the stage's margin.

===================================  ==========  ==========  ==========  ==========
Figure                               South,      South,      North,      North,
                                     19.6 um     17.6 um     19.6 um     17.6 um
===================================  ==========  ==========  ==========  ==========
Setup, placed (ps)                   +55.1       +77.3       +72.3       +77.2
Setup, after the tree (ps)           +24.6       +38.2       +44.2       +46.3
Setup, global routes, repaired (ps)  +19.7       +23.0       +37.5       +80.7
HPWL, detailed placement (um)        305,070     327,341     307,946     336,809
Wire, global routes (um)             390,626     429,190     401,050     446,534
First-route overflow (tracks)        15,434      29,048      18,393      38,364
===================================  ==========  ==========  ==========  ==========

Holding every cell in the band cost 10 to 11% of wire and about twice the
first routes' overflow, since the cells that had stood in the spacing now
share the band. Every slack rose, and the router still ended with no gcell
edge short of tracks. The figures below are all from the 17.6 um layouts.

Placement
=========

Both edges placed at the same worst slack. The stage slacks below were read
by scripts/stage_slack.tcl on each placed database, with the placement
estimate and 60 ps of uncertainty (build/p4/trial_*/stage_slack_place.log).

=======  ========  ========
Stage    South     North
=======  ========  ========
IN       +388.6    +209.7
KEY      +471.6    +399.4
HASH     +74.0     +141.6
READ     +83.8     +120.3
CHECK    +72.1     +141.4
GATHER   +541.7    +533.2
MERGE    +52.1     +146.9
FETCH    +274.3    +313.2
ATTR     +362.3    +264.6
ECC      +88.8     +174.0
OUT      +232.3    +283.1
=======  ========  ========

The worst paths at placement are listed below, from the same logs. Delays
are in ps.

=====  ======  =====  =====  =====  ======  ==================================================
Edge   Slack   Start  Cells  Wires  Levels  Path
=====  ======  =====  =====  =====  ======  ==================================================
South  +48.2   139.4  710.0  11.7   18      u_attr_fetch.attr_record[44] to
                                            u_table_engine.g_data[0].data_word[12]
South  +52.1   85.5   754.4  5.5    19      u_merge.gather_bank_rank[9] to
                                            u_merge.merge_subif[2]
South  +55.2   70.4   744.2  20.2   19      g_probe[3].u_probe.profile[39] to bank 3,
                                            way 1, addr_in[2]
North  +48.2   66.8   752.0  23.0   19      g_probe[3].u_probe.profile[44] to bank 3,
                                            way 1, addr_in[0]
North  +50.4   66.8   752.0  20.8   19      g_probe[3].u_probe.profile[44] to bank 3,
                                            way 0, addr_in[0]
North  +55.9   46.5   733.2  54.4   21      g_probe[0].u_probe.profile[41] to bank 0,
                                            way 0, addr_in[3]
=====  ======  =====  =====  =====  ======  ==================================================

The south row's worst path reads an attribute record back into the table
engine's data word for a table read, and its next ones are the merge and
bank 3's address. The north row's worst are the bank addresses of probes 3
and 0. Cells take 93 to 99% of each path's delay at both edges.

The placer's routing estimate was much the same at both edges. It put the
top 1% of gcells at 1.146 and 1.144 of the target, and the top 5% at 1.109
and 1.113 horizontally and 0.486 and 0.480 vertically. After detailed placement the
north row had 2.9% more HPWL (336,809 against 327,341 um). The repair left
13.4% of the cells SLVT on the south row and 16.4% on the north row.

Clock tree and global routes
============================

The north row's clock enters in the centre spacing among the macros and
runs past them before it reaches the band, which added 19 ps of insertion
delay.

.. code-block:: text

   south  Clock: core_clk ss  registers  4301 mean  222.1 min  216.6 max  227.8 skew  11.2   macros 12 min  219.8 max  228.7   all skew  12.0
          Slack: ss  setup worst     38.2 tns        0.0   hold worst     25.6 tns        0.0
   north  Clock: core_clk ss  registers  4301 mean  241.3 min  236.4 max  247.1 skew  10.7   macros 12 min  234.8 max  243.2   all skew  12.3
          Slack: ss  setup worst     46.3 tns        0.0   hold worst     14.5 tns        0.0

The first global routes overflowed by a third more on the north row, and
the router's passes brought both to one or two gcell edges over the
adjusted capacity, with free tracks on each:

.. code-block:: text

   south  [INFO GRT-9038] Overflow of the first routes: 29048 tracks on 14817 gcell edges, 4036 edges short of tracks.
          [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
          [INFO GRT-0018] Total wirelength: 429190 um
   north  [INFO GRT-9038] Overflow of the first routes: 38364 tracks on 17346 gcell edges, 5612 edges short of tracks.
          [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
          [INFO GRT-0018] Total wirelength: 446534 um

The table gives the two edges after the tree and on the global routes.

===========================================  ============  ============
Figure                                       South         North
===========================================  ============  ============
Insertion delay, core_clk, SS, mean          222.1 ps      241.3 ps
Skew with the macros, SS, after the tree     12.0 ps       12.3 ps
Setup after the tree, SS                     +38.2 ps      +46.3 ps
Hold after the tree, SS and FF               +25.6,        +14.5,
                                             +10.0 ps      +10.0 ps
Wire on global routes                        429,190 um    446,534 um
Setup on global routes, before repair        -13.1 ps      +28.9 ps
Setup on global routes, after repair         +23.0 ps      +80.7 ps
Hold on global routes after repair, FF       +10.3 ps      +10.4 ps
Gcell edges over capacity, last              7             16
Cells after repair                           3,693.8 um2   3,749.4 um2
===========================================  ============  ============

The last count of gcell edges is taken after the repair's incremental
route, and each edge is over the adjusted capacity by one track, with free
tracks left.

Choice
======

The row stands on the south edge. At the same placed worst slack
(+48.2 ps) it needs 4% less wire and less congestion, its clock enters the
band directly with 19 ps less insertion delay, and the descriptor keeps its
IN slack (+388.6 against +209.7 ps). The north row kept more slack in
READ, CHECK and MERGE and after its global-route repair. That margin is
recorded here and is not needed, since the south row meets every stage.
flow/settings_p4.tcl sets macro_row_edge to south.

Pictures
========

build/p4/trial_south/placed.png and build/p4/trial_north/placed.png show
the two placed layouts. They stay in the build folders and are not
committed. In both, the cells fill the band over the middle of the strip
and thin out over the outer bank pairs.

Not checked
===========

Congestion was judged from the global router's counts and the placer's
estimate alone. No congestion map was drawn. Each edge was run once, with
one seed, so the spread of these figures between runs is not known, and
the equal worst slacks at placement do not separate the edges.

Whether each probe's READ and CHECK logic stands above its own gap, as
the plan intends, was not measured. The pictures show the outer bank
pairs' gaps with few cells above them.

On the global routes the flow's clock figures read a core_clk skew at SS of
34.6 ps on the south row and 29.4 ps on the north row, against 12.0 and
12.3 ps after the tree. The trial did not look into it. The skew limit is
judged on the routed layout.

Neither layout was routed in detail, extracted or signed off, and every
figure here is the flow's estimate.
