.. ----------------------------------------------------------------------------
.. 006_probe_regions.rst    Trial of probe logic held beside its bank
.. ----------------------------------------------------------------------------

=========================================
Run 006: probe logic held beside its bank
=========================================

The specification's planned data flow (section 6.3 before this run) kept
each bank probe's logic in the channel that its bank's pins face, with only
the key copy and the candidate crossing the strip. The signed-off layout of
run 005 does not follow it. Every probe's key copy, CRC, address logic and
READ and CHECK registers sit in the centre channel, so each bank's address
and its 128 read-data bits cross up to about 140 um over the macros on M6,
and the worst setup path at sign-off ended at a bank's address pins.

This run tried the planned flow once. ``make trial-regions`` (commit
b9a7780, flow/probe_regions.tcl) gives each channel an inclusive placement
region for global placement and puts each probe's cells in its bank's
channel: every register named for the probe, its clock gates, and every gate
whose output reaches only that probe's registers and bank pins. W1 holds
probes 0 and 1, W2 probe 2, E2 probe 3 and E1 probes 4 and 5. The regions
guide global placement only and are removed before legalization. The trial
then ran through scan stitching, detailed placement, the clock tree and
global routing in build/trial_regions/, against the present flow's
``make layout`` on the same netlist and settings (commit 44e5f2b, 15 um
clock leaves).

Result
======

Global placement held every grouped cell in its channel, at 17 to 25% of
each channel's area.

.. code-block:: text

   Placement: probes 0, 1 in x 43.6 to 71.9 um, 597.6 um2 of cells, 25% of the channel
   Placement: probes 2 in x 111.4 to 131.6 um, 303.3 um2 of cells, 17% of the channel
   Placement: probes 3 in x 228.9 to 249.1 um, 304.5 um2 of cells, 18% of the channel
   Placement: probes 4, 5 in x 288.6 to 317.0 um, 601.0 um2 of cells, 25% of the channel

Global routing did not converge and stopped.

.. code-block:: text

   [INFO GRT-9038] Overflow: 9632 tracks on 7984 gcell edges, 500 edges short of tracks.
   [INFO GRT-9011] Tightest area (147.1, 22.8) (149.3, 25.1) um: 144% of what detailed
                   routing can fill; 39.5% of the die is above 100%.
   [ERROR GRT-0116] Global routing finished with congestion.

The table compares the two layouts. Slacks are the flow's own estimates at
SS from placement parasitics, with the 30 ps uncertainty and no stage
margin, and paths from scan_en are left out, since sign-off holds scan_en
low in func mode. Power is the flow's vectorless estimate at SS after the
clock tree, because the trial never reached a routed layout that the
workload power analysis could read.

==================================  ===========================  ===========================
Figure                              Present layout               Trial
==================================  ===========================  ===========================
Placement, worst setup slack        +76.4 ps, overflow CHECK     +86.2 ps, HASH (bank
                                    (read_quarter to candidate)  address)
Placement, worst bank address path  +85.2 ps                     +86.2 ps
Clock tree, worst setup slack       +61.3 ps, overflow CHECK     +54.4 ps, HASH (bank
                                                                 address)
Clock tree, worst bank address      +65.2 ps                     +54.4 ps
Clock tree, skew with macros (SS)   15.9 ps                      13.9 ps
Clock tree, mean insertion (SS)     216.9 ps                     249.4 ps
Global route, M6 usage              32.9%                        57.2%
Global route, overflow              52 tracks, 0 edges short     9,632 tracks, 500 edges
                                                                 short, stopped
Global route, wire length           482,230 um                   1,160,193 um
Power after the tree (vectorless)   132 mW                       134 mW
==================================  ===========================  ===========================

The first picture is the present layout's placement and the second the
trial's. In the trial the centre logic packs into the south two thirds of
the centre channel, and the probe logic in the side channels lies low beside
the banks' read-data pins.

.. image:: figures/006_present_placed.png
   :width: 720

.. image:: figures/006_trial_placed.png
   :width: 720

Diagnosis
=========

The probe is not only a lookup pipeline. Its 57-bit profile register is
written and read back over the register ring, and its READ row returns 128
bits to the table engine for every readback. With the probe in its channel,
those paths cross the strip in place of the read data, and the key copy
fans out from the centre to all four channels. Global routing needed 2.4
times the wire, and the vertical layers in the centre's south half, where
the crossings end at the table engine and the merge, overflowed first.

The wire over the strip was not what limited the bank address path. The
address path gained only 1 ps at placement and lost 11 ps after the clock
tree, whose insertion delay grew by 32 ps to reach the channels at both
ends. Its delay is the mask, the CRC tree, the hash and command selection
and the macro's address setup, which do not shrink with the wire.

Decision
========

The trial loses setup slack after the clock tree and adds a miss (global
route overflow), so the present layout is kept. The specification's section
6.3 now describes the data flow of the signed-off layout, with this run's
figures as the reason. Neither the floorplan nor the pipeline changed, so
no review of the specification was needed.
