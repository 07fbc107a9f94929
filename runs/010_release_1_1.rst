.. ============================================================================
.. 010_release_1_1.rst
.. Release 1.1: the rebuilt ECO, its record run and the release run
.. ============================================================================

======================================
Run 010: release 1.1
======================================

1 Rebuild of the ECO
====================

Run 010 first rebuilt the release 1.1 ECO, listed as run 010a in the runs
table, with the flow of commit 70a1277,
in which the copied cones read each input port behind its port buffer. The
start was the routed database of release 1.0 as make rebuilds it, equal to
run 008's, whose stages make found up to date by their content signatures.
``make ECO=eco1 gds views THREADS=8`` ran the ECO stage in 15 minutes
(13 of them in the detailed router, in one attempt with no DRT-1231 stop)
and fill, GDS and views in 9 more.

The ECO stage's summary (``build/thebe_tce_eco1/5_3_eco.summary``) is
excerpted below.

::

    eco_cells_added              45
    eco_cells_removed            4
    eco_fillers_removed          150
    eco_fillers_added            39
    eco_nets_changed             82
    eco_hold_buffers             0
    eco_nets_reopened            1
    eco_setup_ss_ps              191.3
    eco_hold_ff_ps               48.0
    drc_markers                  0

The changed paths had +191.3 ps of setup at SS and +48.0 ps of hold at FF
on global-route parasitics, so the repair round changed nothing. Hold on
them was +33.3 ps in run 009; the copied reset bypass now reads the buffered
``core_rst_n``. The LEF and the three SDC views equalled those committed
from run 009. The four Liberty views differed from run 009's on 7 ports
by more than 0.5 ps at SS and on 2 at FF, most on ``reg_rdata[1]``
(clock-to-output, 3.1 ps at SS, 1.3 ps at FF; its cause was not traced),
and on ``core_rst_n``'s constraint (2.4 ps at SS), whose port buffer now
also drives the copied reset bypass. They were committed
again with ``make ECO=eco1 views-update`` in commit eadc258.

The ECO's cells are marked in the following picture, made by
``make ECO=eco1 pictures`` from this build
(``build/thebe_tce_eco1/pictures/eco.png``). The HOLD flop (78.5, 15.4 um)
sits 1.1 um from the ready gate, just below candidate bank CB4. Most copied
gates lie between x = 85 and 103 um near the south edge, around the four
removed gates (84 to 88 um, 6 to 9 um).

.. image:: 010_eco1_cells.png
   :alt: routed block with the ECO's added and removed cells marked

2 Sign-off of the rebuild and the record
========================================

``signoff run signoff/thebe_tce_eco1.toml -j 8 --record`` on this build took
23 minutes. The working tree then equalled commit eadc258 in every file
that sign-off reads, the views of section 1 included. An excerpt of its
log, in the order the checks ended, follows.

::

    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 186 s
    PASS  crossings    10 of 10 items passed, 256 s
    PASS  electrical   19 of 19 items passed, 258 s
    PASS  slack        63 of 63 items passed, 261 s
    PASS  lvs          7 of 7 items passed, 297 s
    PASS  clocks       24 of 24 items passed, 609 s
    PASS  drc          3 of 3 items passed, 914 s
    PASS  gatesim      24 of 24 items passed, 976 s
    PASS  ir           2 of 2 items passed, 992 s
    PASS  equiv        6 of 6 items passed, 1036 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       11 of 11 items passed, 120 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS thebe_tce_eco1: 31 passed; not applicable: antenna, levels, record

The three rows of run 009 in ``signoff/pending`` were cleared by it:
``frozen`` now lists only the HOLD flop and the four removed gates, each of
which matched a change, and ``electrical`` found no port that meets logic
without its buffer. The 17 figures went into ``runs/signoff.csv`` in commit
eadc258.

The project's own checks ran on the same build and passed: the timing
model check at SS and FF (1,629 figures of 600 ports), the floorplan check
on the final database, scan shift (16 of 16 chains, chain 14 with 498 flops,
true), four-state reset (5 of 5), code latency (5 cycles) and the macro
corner estimate.

3 Release run
=============

Run 010 proper is the release run of commit eadc258. It ran on a fresh
clone of the commit, with an empty build folder and an empty HOME, as
follows, the same command as run 008's:

::

    env -i HOME=<empty> PATH=$PATH TMPDIR=/tmp TERM=xterm PDK_ROOT=$PDK_ROOT \
      make signoff THREADS=8 SIGNOFF_ARGS=--release

The whole target took 125.3 minutes (7,515 s) on 8 threads, pinned to 8
cores. The times of its parts, from the files' dates, are given in the
following table.

=============================================================  ===========
Part                                                           Minutes
=============================================================  ===========
release 1.0: synthesis to routed database, GDS and views       54
release 1.0: sign-off command                                  18
release 1.0: own checks                                        4
ECO: patched synthesis                                         1
ECO: ECO stage (one attempt)                                   17
ECO: fill, GDS and views                                       8
ECO: sign-off command                                          19
ECO: own checks                                                4
=============================================================  ===========

The routed database of release 1.0 (``build/thebe_tce/6_final.odb``) was
byte for byte equal to run 008's, and its GDS was of the same size and
differed only in 810 bytes of the library and structure date fields. The
ECO's databases (``5_3_eco.odb`` and ``6_final.odb``), its stage summary and
its cell list were byte for byte equal to those of section 1.

The sign-off command, under its release bars, ended as follows for the two
levels.

::

    signoff 1.6d: thebe_tce (block, asap7); logs in build/signoff/thebe_tce
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS thebe_tce: 31 passed; not applicable: frozen, antenna, levels

    signoff 1.6d: thebe_tce_eco1 (block, asap7); logs in build/signoff/thebe_tce_eco1
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 202 s
    PASS  slack        63 of 63 items passed, 238 s
    PASS  lvs          7 of 7 items passed, 295 s
    PASS  ir           2 of 2 items passed, 864 s
    PASS  equiv        6 of 6 items passed, 885 s
    PASS  gatesim      24 of 24 items passed, 889 s
    PASS  drc          3 of 3 items passed, 900 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       11 of 11 items passed, 127 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS thebe_tce_eco1: 32 passed; not applicable: antenna, levels

The project's own checks passed on both levels in the same run, as the
following table shows for the ECO. Release 1.0's results equalled run 008's.

======================  ==========================================================
Check                   ECO result
======================  ==========================================================
timing model, SS        1,629 figures of 600 ports agree, largest difference
                        -6.51 ps (tolerance 12.32 ps)
timing model, FF        1,629 figures of 600 ports agree, largest difference
                        -6.29 ps (tolerance 11.41 ps)
abstract                650 pins, keep-out open on 10 layers, 5 metal layers
                        obstructed
scan description        16 of 16 chains traced, equal to the stitching record
floorplan               0 failing, on the ECO's final database
scan shift              16 of 16 chains on the final netlist, chain 14 with 498
                        flops, true
four-state reset        5 of 5 control outputs known after reset
code latency            5 cycles, limit 8
macro corner estimate   no macro path fails (func setup +48.3 ps, hold +21.3 ps)
======================  ==========================================================

CI (``bash .ci/run`` on a clean clone of commit eadc258 with an empty HOME,
pinned to the other 7 cores) ran alongside and ended with
``ci: 15 passed, 0 failed`` in 19.9 minutes.

4 Figures
=========

The main figures against run 008 (release 1.0) and run 009 (the first build
of the ECO) are given in the following table. Slack figures are
sign-off's, port paths from ``make ECO=eco1 worst-paths`` with sign-off's
parasitics, in func. The run 010 column comes from the build of run 010a,
which the release run's ECO databases equalled byte for byte.

===============================================  ==========  ==========  ==========
Figure                                           Run 008     Run 009     Run 010
===============================================  ==========  ==========  ==========
setup slack, worst (func, SS)                    +9.7 ps     +9.7 ps     +9.7 ps
hold slack, worst (FF)                           +7.1 ps     +7.1 ps     +7.1 ps
``tile_ready`` output setup at SS                +91.4 ps    +45.5 ps    +46.4 ps
``tile_valid`` to ``occupancy[6]_reg`` at SS     +144.7 ps   +144.6 ps   +144.3 ps
``code_ready`` to ``occupancy[6]_reg`` at SS     +32.9 ps    +31.9 ps    +32.3 ps
``tile_ready`` output hold at FF                 +144.8 ps   +157.5 ps   +157.4 ps
cell area (sign-off)                             7,156 um2   7,159 um2   7,159 um2
power at the workload (TT)                       49.0 mW     -           49.0 mW
static IR drop, VDD and VSS                      0.86, 0.93  -           0.86, 0.93
clock skew, port skew (SS)                       35.0, 21.0  -           34.8, 20.8
scan flops, chain 14                             497         498         498
DRC and router markers                           0           0           0
===============================================  ==========  ==========  ==========

The worst ``tile_ready`` path starts at the core reset synchronizer's last
stage and passes the ECO's ready gate: it lost 45.0 ps to the gate and its
wire against release 1.0, and keeps +46.4 ps inside its budget. The ECO
moved no start cell, added 45 cells, removed 4 and rerouted 108 nets, within
the ECO targets of 0, 150, 150 and 150.

The block's timing models changed on these arcs only, by more than 0.5 ps,
as ``make ECO=eco1 model-check`` gives them.

======================================  =========  =========  =========  =========
Model figure                            1.0 SS     1.1 SS     1.0 FF     1.1 FF
======================================  =========  =========  =========  =========
``tile_ready`` clock-to-output, long    654.2 ps   697.5 ps   374.8 ps   396.6 ps
``tile_ready`` clock-to-output, short   490.6 ps   518.8 ps   281.0 ps   294.6 ps
``bist_*`` clock-to-output, short       361.8 ps   367.2 ps   202.4 ps   204.3 ps
======================================  =========  =========  =========  =========

The clock tree figures of the models moved by less than 0.2 ps.

5 Not run
=========

No ATPG was run on the ECO, as for release 1.0. The ECO's views were not
read into a chip-level run here.
