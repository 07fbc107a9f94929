.. ============================================================================
.. 009_eco1.rst
.. Release 1.1 HOLD ECO on the release 1.0 database
.. ============================================================================

=====================================
Run 009: release 1.1 ECO
=====================================

1 Run
=====

Run 009 built the release 1.1 ECO with ``make ECO=eco1 gds views THREADS=8``
on the routed database of run 008 (release 1.0, commit cfba7c8). That
build folder was copied from run 008's clone, and make found every stage up
to date for the current sources. The flow is that of commit 687149a and the
sign-off configuration that of commit bc47c20. The patched RTL was
synthesized with the release 1.0 settings in 34 s, and the ECO stage took
14 minutes on 8 threads, most of it in the detailed router. It ended with
no router marker.

The ECO's cell list (``build/thebe_tce_eco1/5_3_eco.cells``) gives the
changes, as the following table shows.

=======================================  =======
Change                                   Cells
=======================================  =======
HOLD flop ``ctrl_hold_reg`` (SDFHx1)     1
AND gate on the ready net                1
copied gates, HOLD and read-data cones   43
removed gates of the old read-data cone  4
start fillers covered by new cells       150
fillers added in their rows              39
=======================================  =======

The HOLD flop hangs on ``clknet_leaf_341_core_clk_regs``, whose buffer is
5.8 um away, and joins chain 14 after its flop 178, which adds 177 um of
scan wire. The stage marked 82 nets as changed. The repair round on the changed paths
changed nothing, since they had +191.3 ps of setup at SS and +33.3 ps of
hold at FF on global-route parasitics.

2 Failures on the way
=====================

Four faults stopped earlier attempts, each fixed in ``flow/eco1.tcl``.

- A non-greedy regular expression over the 30 MB patched netlist ran for
  minutes. The netlist is now read line by line, in under a second.
- Pin access before the incremental global route crashed in
  ``updateDirtyPAData`` once the ECO destroyed cells. Pin access is now
  left to the detailed router.
- The detailed router stopped twice with
  ``[ERROR DRT-1231] Pin u_planar.channel\[2\].work\[20\]_reg/D does not have
  access point``, on a start net that it ripped up near a changed one. A
  second route in the same session gave 15,243 violations. That net is now
  rerouted with the changed nets, and a run that stops on another such
  net lists it and runs again in a fresh session.
- ``filler_placement`` filled every row afresh, over the restored start
  fillers, and ``finish.tcl`` stopped on 252,489 overlaps. The start
  fillers now go back by name and place, and only the gaps in the new
  cells' rows take new fillers.

3 Sign-off
==========

``signoff run signoff/thebe_tce_eco1.toml -j 8`` ran on this build in
23 minutes and ended as follows.

::

    PASS  equiv        6 of 6 items passed, 1136 s
    PASS  gatesim      24 of 24 items passed, 1026 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       11 of 11 items passed, 199 s
    SIGNOFF FAIL thebe_tce_eco1 (not signed off): 29 passed; failed: frozen, electrical, record; not applicable: antenna, levels

Equivalence with the patched netlist, the bench on the final netlist with
the ``hold`` run, DRC, LVS, IR drop, timing in every mode and corner, the
nine rebuilt views and the eleven faults passed, the two ECO faults among
them (HOLD flop bypassed in chain 14, and the ready gate removed, which
``equiv`` caught). The ECO's targets passed: 0 cells moved, 45 added,
4 removed and 107 nets rerouted. ``record`` failed because no figure of the
ECO is recorded yet. The other two failures are as follows.

::

    fail listed: 150 frozen.except names that match no change: FILLER_4_1760, ...
    fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

The frozen check counts no filler, so the 150 listed fillers matched no
change. Ports, pins, pin order, outline, placement and clock tree had no
change outside the excepted HOLD flop and four removed gates. The copied
cones read ``core_rst_n`` straight from the port net, through a copy of
the reset bypass mux. Commit 70a1277 takes every input port of a copied
cone behind its port buffer and drops the fillers from the exceptions. A
rebuild of the ECO with that commit was started and is not recorded here.

4 Figures
=========

The main figures against run 008 are given in the following table. Port
paths are the worst of their interface, from ``scripts/worst_paths.tcl``
with sign-off's parasitics, in func.

===============================================  ==========  ==========
Figure                                           Run 008     Run 009
===============================================  ==========  ==========
setup slack, worst (func, SS)                    +9.7 ps     +9.7 ps
hold slack, worst (FF)                           +7.1 ps     +7.1 ps
``tile_ready`` output setup at SS                +91.4 ps    +45.5 ps
``tile_valid`` to ``occupancy[6]_reg`` at SS     +144.7 ps   +144.6 ps
``code_ready`` to ``occupancy[6]_reg`` at SS     +32.9 ps    +31.9 ps
``tile_ready`` output hold at FF                 +144.8 ps   +157.5 ps
scan flops, chain 14                             497         498
DRC and router markers                           0           0
===============================================  ==========  ==========

``tile_ready`` lost 45.9 ps to the AND gate and its wire, and keeps
+45.5 ps inside its 400 ps budget. The ``tile_valid`` and ``code_ready``
paths keep their buffering and their slack within 1 ps.

5 Not run
=========

The full sign-off of the rebuilt ECO, the release run of ``make signoff``
on a fresh clone, and ``--record`` for ``thebe_tce_eco1`` were not run, so
release 1.1 is not cut.
