.. ----------------------------------------------------------------------------
.. 021_p4_first_pass.rst    First full pass of the four-profile derivative
.. ----------------------------------------------------------------------------

==============================================
Run 021: first full pass of the derivative
==============================================

The derivative went through the whole flow once with the south macro row
of run 020: synthesis, floorplan, grid, scan swap (eight core chains and
the ring chain on the same scan ports), placement and stitching, the tree,
routing, the ECO stage, the finish stage and the GDS, and then ``make
DERIVATIVE=p4 signoff-grade``, which runs ``signoff run
signoff/segrel_lir_p4.toml`` in both modes and every project check on the
derivative's layout. The flow was that of commit baf4221. The testbench was
the working copy then in progress (its commit is aa87a6e), and the views
were copied to views/p4/ before the run, so the rebuilt check compared
them with themselves.

Sign-off
========

The sign-off command failed only the record check, which fails without
``--record`` by design. Every other check that applies passed, the
planted-fault check had no fault yet, and frozen, antenna and levels do
not apply.

.. code-block:: text

   SIGNOFF FAIL segrel_lir_p4 (not signed off): 29 passed; failed: record;
     not applicable: frozen, antenna, levels, faults
   setup/func/SS  0.031354 ns, g_probe[3].u_probe.profile[38]$_SDFF_PP0_/QN
                  to g_probe[3].u_probe.u_bank.u_way1/addr_in[3]
   setup/shift/SS 0.15037 ns, u_ring_node.request_address[4]$_DFFE_PP_/QN
                  to u_table_engine.g_data[1].data_word[10]$_SDFF_PP0_/D
   hold/func/FF   0.008204 ns, g_probe[2].u_probe.key_tag_present[0]$_DFF_P_/QN
                  to g_probe[0].u_probe.key[13]$_DFF_P_/SI
   drop/VDD       1.0334 % (at most 2), 7.23 mV at g_probe[3].u_probe.u_bank.u_way1
   all mutants    96.667 % (at least 85), 29 of 30 caught (1 set aside)

The one surviving mutant held address bit 5 of bank 0's way 0 at 0, in the
new wrapper. The testbench gained an address walk in the commands run that
catches it (doc/verification.rst, section 5), and run 022 caught all 30.

The sign-off command counts the core over the rows. Beside the macro row
there are none, so its figures give a core of 9,612 um2 (the band alone)
and a utilisation of 126%. No limit judges that figure, and the project's
utilization check counts the core over rows and macros (below).

Project checks
==============

The own checks gave the results below. Three of them failed.

=================  ======  =====================================================
Check              Result  Figure
=================  ======  =====================================================
reset_four_state   PASS    426 cycles, 6 results, from the design file's sources
clock_tree         FAIL    Expected 10 macro clock pins and found 12
slvt_share         PASS    11.02%
utilization        FAIL    120.84%, the core counted over the band alone
rc_correlation     FAIL    C over 10% on every layer, M7 +83.8%
slack_correlation  PASS    Post-CTS +6.8 ps from sign-off (38.2 against 31.4 ps)
scan_shift         PASS    Eight core chains of 536 to 537 flops, ring chain 144
floorplan_check    PASS    9 of 9 items, pins equal to views/p4/segrel_lir.lef
views_readback     PASS    6 views in views/p4
=================  ======  =====================================================

The clock tree and utilization failures were in the checks' counting, not
in the layout. The clock tree report held the macro count at the base's
ten, and the utilization script took the core from the rows as the sign-off
command does. Both now count what the layout holds: the report expects
every macro of the layout among the sinks (26.9 ps at SS with all 12), and
the core spans rows and macros (51.91% at the start of global placement).
The released layouts read the same 51.99% and 54.33% as before.

The RC correlation is a finding on the template and is taken up in run 022.

Layout
======

The routed layout had no router violations, 370,357 um of wire and 22,391
placed cells. The picture (runs/figures/021_routed_p4.png) showed the outer
probes' logic 40 to 60 um towards the centre of the band, with their read
data running over the macros on M6, so each probe did not yet stand over
its own gap as the plan asks. Run 022 changes that.

Not checked
===========

The first pass ran once, with one seed. No bench of the derivative was
part of CI yet, and the planted faults of the wrapper were added after it.
