.. ----------------------------------------------------------------------------
.. 002_first_signoff.rst    First layout to GDS and sign-off
.. ----------------------------------------------------------------------------

====================================
Run 002: first full pass to sign-off
====================================

The first ``make signoff`` ran on commit 7a560a9: the flow to a routed and
filled GDS, the whole sign-off in both modes, and the project's own checks.
The router ended with no marker, and 27 sign-off checks passed. Two failed,
as the report's lines show.

.. code-block:: text

   FAIL  crossings    5 of 9 items passed, 177 s
           fail reset/core_rst_n: core_rst_n reaches g_probe[0].u_probe.u_profile_gate.u_gate.ENA,
                which is no flip-flop, ... and 467 more
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_table_engine.core_in_reset
                (core_clk) to u_ring_node.u_core_sync.first_stage[0] (ring_clk)
   ERROR record       runs/signoff.csv has no row for segrel_lir

Diagnosis
=========

In the final netlist, synthesis had formed the test_mode bypass of each
reset synchronizer as a hazard-free multiplexer, spread over an OA222 and
its neighbours. The consensus term (rst_n_in | retime) stays sensitive to the
pin even with test_mode held at 0, so the crossing search traced core_rst_n
into every synchronous reset and clock-gate enable of the core domain. The
unlisted crossing was the core reset state register, which the crossing list
had named by the wrong register. The record was missing because no run had
been made with ``--record``.

Fix
===

Commit adb6ce5 forms the bypass from one kit AO22 inside lir_reset_sync, so
that case analysis blocks the pin within one cell. The crossing list names
``u_table_engine.core_in_reset`` and drops the entry for shift mode, which
the search does not cover. ``--only crossings`` then passed 8 of 8 items.

Figures
=======

The table compares this run with the next one (run 003).

=========================  ===============  ===============
Figure                     Run 002          Run 003
=========================  ===============  ===============
Verdict                    FAIL             PASS
Worst setup slack (SS)     +50.4 ps         +68.2 ps
Worst hold slack (FF)      +8.0 ps          +6.7 ps
Router markers             0                0
DRC beyond stock rules     0                0
Synthesized cells          22,994           21,343
Cell area                  4,464.1 um2      4,443.5 um2
Power (workload)           56.2 mW          56.3 mW
=========================  ===============  ===============
