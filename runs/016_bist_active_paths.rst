..  ============================================================================
..  016_bist_active_paths.rst
..  Run 016: paths from the BIST active flop timed in sign-off
..  ============================================================================

=====================================================
Run 016: paths from the BIST active flop
=====================================================

1 Cause
=======

Both at-speed sign-off modes held the output of ``bist_active_reg`` by case
analysis, at 1 in func ("BIST is idle") and at 0 in bist ("BIST is
running"). The flop is not a mode pin. It rises at the core edge after the
synchronized start of a run and falls at the edge that ends it, both at
1.0 GHz with tiles flowing, so neither reason was true of it. Every path
that it launches was therefore untimed in func and bist, and timed only
against the 10 ns clock of shift: the paths to ``tile_ready`` and the
ingress accept logic, to STATUS bit 9, to the enables of the 28 macro clock
gates and to every macro wrapper's enable, address and write data
multiplexers. The func and bist SDC views of releases 1.0, 1.1 and the
derivative carried the same line. The flow's merged constraints leave the
flop free, so placement and repair had seen these paths.

2 Change
========

The functional constraints now leave the flop free, so func times its
edges and both inputs of each wrapper multiplexer at 1.0 GHz with the
functional derates and uncertainty. The BIST constraints keep the flop at
its running value, with the reason that they time a run between its first
and last edge and that func times the edges. ``make named-paths`` gained a
table of the worst setup and hold path from the flop to each kind of load
(``tile_ready``, the occupancy flops, STATUS bit 9 of the register read
data, the macro clock gate enables, the macro input pins and any endpoint)
at one corner, and fails on a row that no path reaches.
``make named-paths-fails`` runs it with the flop held again
(``tests/cases/bist_active_held.sdc``) and requires that failure. CI runs
both at placement for L=4 and L=8, and ``make signoff`` runs the report at
SS and FF on every final database.

3 Runs
======

The machine was new, so every level was built from an empty build folder
with the constraints of commit 1ed5ea4: ``make gds views THREADS=8``,
``make ECO=eco1 gds views THREADS=8`` and ``make LANES=8 gds views
THREADS=8``, the routing and closing stages taking turns on one lock, then
``make signoff-level`` for each level at 8 threads.

Release 1.0's closing stage (``flow/eco.tcl``) and its finishing stage were
also run on the same routed database with the constraints of commit
ddf6652, which hold the flop. The two results were equal byte for byte:
``5_3_eco.odb``, ``6_final.odb``, ``6_final.v``, ``6_final.def`` and both
summaries. Those stages read only the flow constraints for the database,
and the mode constraints only for reports. Release 1.1's ECO starts from
that database and reads only the flow constraints, and the derivative's
closing stage runs with its hold repair off, so it reads no mode
constraints either. Every figure in the following table equals the one
recorded for run 010 (releases 1.0 and 1.1, ``runs/signoff.csv``) and run
015 (the derivative). The databases of runs 010 and 015 were not
at hand to compare byte for byte.

=================================  ============  ============  ============
Figure                             1.0           1.1           L=8, 2.1
=================================  ============  ============  ============
cells after synthesis              50,807        50,679        61,697
cell area at sign-off (um2)        7,155.8       7,159.3       9,402.8
wire length (um)                   287,218       287,668       368,560
setup, worst (ps)                  +9.7          +9.7          +5.7
hold, worst (ps)                   +7.1          +7.1          -1.96
power at the workload (mW)         49.0          49.0          52.04
=================================  ============  ============  ============

4 Paths from the flop
=====================

Under the constraints of commit ddf6652 the report found no path from the
flop at either corner, on every level, and failed::

    BIST active flop, mode func, corner SS
    path             setup_ps    hold_ps  worst setup end; worst hold end
    bist_ready        untimed    untimed  -; -
    bist_accept       untimed    untimed  -; -
    bist_status       untimed    untimed  -; -
    bist_gates        untimed    untimed  -; -
    bist_macros       untimed    untimed  -; -
    bist_any          untimed    untimed  -; -
    FAIL 12 BIST active flop rows untimed: bist_ready max, bist_ready min, ...

Under the new constraints every row is timed and met, on every level. The
worst slack of each row, with sign-off's parasitics of this run, is given
in the following table in ps, setup at SS and hold at FF.

===============  ========  ========  ========  ========  ========  ========
Row              1.0       1.0       1.1       1.1       L=8       L=8
                 setup     hold      setup     hold      setup     hold
===============  ========  ========  ========  ========  ========  ========
bist_ready       +246.2    +145.5    +217.0    +157.9    +188.2    +164.3
bist_accept      +413.1    +120.1    +383.6    +132.6    +271.7    +202.5
bist_status      +630.8    +91.3     +630.9    +91.3     +704.1    +63.9
bist_gates       +177.1    +156.9    +177.2    +156.9    +291.7    +137.7
bist_macros      +169.4    +47.6     +169.3    +47.7     +82.3     +23.4
bist_any         +169.4    +28.4     +169.3    +28.3     +82.3     +23.4
===============  ========  ========  ========  ========  ========  ========

The worst setup path at SS runs from the flop through the write data
multiplexer of input buffer bank 2 to the macro (bit 8 at L=4, bit 60 at
L=8). The worst hold path at L=4 runs from the flop's scan output to the
scan input of the next flop in its chain, ``cand_h[122]_reg``, and at L=8
to read address bit 2 of candidate bank 7. No path missed, so no level
needed a repair. The rows that end at the macros rest on the macros'
typical timing views and are estimates, like every macro path.

The worst setup path at L=8 passes the flop's buffer tree, which the flow
built from the merged constraints, and a hold buffer at the macro pin. Its
report at SS, shortened, reads::

    Startpoint: bist_active_reg
                          352.7  352.7   clock network delay (propagated)
        16   22.0   88.8  118.1  470.9 v bist_active_reg/QN (SDFHx4_ASAP7_75t_R)
        42   42.0  142.6   71.6  552.9 v place5637/Y (BUFx3_ASAP7_75t_L)
        39   32.5   69.8   61.7  736.6 v place5635/Y (BUFx5_ASAP7_75t_L)
        65   46.2   76.4   49.5  803.7 v place5634/Y (BUFx6f_ASAP7_75t_L)
        86   60.9  129.9   93.7  946.1 v place5633/Y (BUFx5_ASAP7_75t_L)
         1    1.9   31.1   73.8 1063.9 v _094788_/Y (AO21x1_ASAP7_75t_R)
         1    6.0  116.5  164.3 1228.6 v hold5962/Y (HB4xp67_ASAP7_75t_R)
                    87.4    1.2 1229.8 v u_tile_buffer.g_bank[2].u_sram.u_macro/wdata_in[60] (fakeregfile_64x64)
                                1312.1   data required time
                                  82.3   slack (MET)

Release 2.0 was rebuilt from a clone of its commit b40021f with ``make
LANES=8 gds THREADS=8``, after the other levels, to the figures of run 013
(setup +5.1 ps, hold +7.5 ps in its closing stage, whose hold repair added
nothing). Its own constraints hold the flop, so its database was timed with
the functional constraints of main in place of its own: ``signoff run
--only parasitics`` and ``--only slack`` in that clone, with main's
``constraints/thebe_tce_func.sdc`` copied over its own, then the report
from main at each corner. Under its own constraints the report failed with
all 12 rows untimed, as on the other levels. Under main's every row met, as
the following table shows in ps.

===============  ========  ========
Row              Setup     Hold
===============  ========  ========
bist_ready       +230.8    +155.9
bist_accept      +238.6    +229.4
bist_status      +713.1    +57.7
bist_gates       +171.1    +170.5
bist_macros      +111.7    +58.5
bist_any         +111.7    +32.9
===============  ========  ========

Sign-off's slack check on that database passed, 63 of 63 items, with
setup +5.1 ps and hold +7.5 ps, the figures of its release::

    PASS  slack        63 of 63 items passed, 351 s
    figures: period_ns=1 setup_slack_ns=0.005072 hold_slack_ns=0.007479

5 Sign-off
==========

The sign-off runs ended as follows::

    SIGNOFF PASS thebe_tce: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS thebe_tce_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF OPEN thebe_tce_l8 (not signed off): 28 passed; open: slack, faults, record; not applicable: frozen, antenna, levels

Release 1.0's first run failed its ``record`` check on one figure: the
exception count fell from 27 to 26, since the case analysis is counted as
an exception. ``runs/signoff.csv`` now records 26 for releases 1.0 and 1.1,
and the run repeated with the new record passed. The derivative's open
items are run 015's, with the same figures: hold -1.96 ps at FF on two
macro inputs, the two floorplan faults that cannot fail while the clean
database fails the utilization check, and the recorded figures. Its
floorplan check failed on utilization (47.81%) as before, which stops
``make signoff-level``, so the own checks after it were run by hand with
the same targets: scan shift, four-state reset, code latency, the macro
corner estimate, the named-path report at SS and FF, the clock gate check,
the power split, the gate duty check and the idle power. Each passed.

The own checks passed on releases 1.0 and 1.1: the timing model check at
SS and FF, the floorplan check, scan shift, four-state reset, code latency,
the macro corner estimate and the named-path report at SS and FF.

6 Views
=======

The func SDC view of each level lost the case analysis line. The Liberty
models at SS and FF are unchanged, because no longest clock-to-output arc
starts at the flop. The min-delay model at SS of each level changed on
``tile_ready``, whose shortest path at SS now starts at the flop, as the
following table shows. The FF min-delay models are unchanged.

==============================  ============  ============
Shortest ``tile_ready``, SS     Before        Run 016
==============================  ============  ============
release 1.0, model              490.6 ps      475.7 ps
release 1.1, model              518.8 ps      503.5 ps
L=8, release 2.1, model         616.6 ps      616.6 ps
==============================  ============  ============

At L=8 only the rising edge's table moved, by 3.7 ps, and the falling
edge still gives the shortest figure.
The model check passed at both corners on every level.

7 Not run
=========

- Release 2.0 was timed with main's functional constraints, but not signed
  off again in full, and no views were built for it. Its views at b40021f
  keep the case analysis line.
- No ATPG was run.
