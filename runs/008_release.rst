.. ============================================================================
.. 008_release.rst
.. Release 1.0 sign-off run
.. ============================================================================

=============================
Run 008: release 1.0
=============================

1 Run
=====

Run 008 is the release run of commit cfba7c8, which adds the committed
views, their ``rebuilt`` entries, the min-delay models, the timing model
check and the integration notes to the design of run 007. The flow up to
the routed database is that of run 007. It ran on a fresh clone of the
commit, with an empty build folder and an empty HOME, as follows:

::

    env -i HOME=<empty> PATH=$PATH TMPDIR=/tmp TERM=xterm PDK_ROOT=$PDK_ROOT \
      make signoff THREADS=8 SIGNOFF_ARGS=--release

``--release`` applies the release bars of the sign-off command, under which
nothing may be open. It compares the figures with ``runs/signoff.csv``
rather than writing them, so the run was not made with ``--record``. The
command refuses the two together ("CI and releases compare figures with the
record; write it in a run of your own"), which is how run 008a ended.

The whole target took 74.0 minutes (4,438 s) on 8 threads: the rebuild
from synthesis to GDS and views, the sign-off command with its faults, and
the project's own checks. Every stage summary, view and sign-off figure
equalled run 007's, apart from the run time of the RTL simulation.

2 Sign-off
==========

The sign-off command ended as follows:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 1 s
    ...
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       9 of 9 items passed, 120 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS thebe_tce: 31 passed; not applicable: frozen, antenna, levels

``rebuilt`` found every committed view equal to the one just built: the
LEF abstract, the four Liberty files, the three SDC files and the pin
order. ``record`` found the 19 recorded figures equal to run 007's, and the
figures of this run are those of run 007 throughout. ``faults`` caught the
nine planted faults, three of them new in this run:

::

    pass scaled_model_arc: the command exited with 1 and printed 'FAIL model SS'
    pass obstructed_keepout: the command exited with 1 and printed 'FAIL abstract: M1 obstructs the keep-out'
    pass swapped_scan_flops: the command exited with 1 and printed 'FAIL chain  7 flop'

The main figures are given in the following table.

=========================  =======================
Figure                     Run 008
=========================  =======================
setup slack, worst         +9.7 ps (func, SS)
hold slack, worst          +7.1 ps (FF)
clock skew                 35.0 ps
clock pin slew at TT       31.0 ps
port skew                  21.0 ps
DRC and router markers     0 and 0
static IR drop             0.93% (VSS), 0.86% (VDD)
power, workload            49.0 mW
cell area                  7,156 um2
wire length                287,218 um
SLVT share                 0.18%
die                        177.12 x 112.32 um
=========================  =======================

3 Own checks
============

The project's own checks ran in the same ``make signoff`` after the
sign-off command, and each passed, as the following table shows.

======================  ==========================================================
Check                   Result
======================  ==========================================================
timing model, SS        1,629 figures of 600 ports agree, largest difference
                        -6.51 ps on ``tile_ready`` (tolerance 12.32 ps)
timing model, FF        1,629 figures of 600 ports agree, largest difference
                        -6.29 ps on ``tile_ready`` (tolerance 11.41 ps)
abstract                650 pins, keep-out open on 10 layers, M5 to M9
                        obstructed over the whole block
scan description        16 chains traced, equal to the stitching record
floorplan               0 failing, 648 pins on their edges and layers, SLVT
                        0.18%
scan shift              16 of 16 chains on the final netlist
four-state reset        5 of 5 control outputs known after reset
code latency            5 cycles on all 40 codes, limit 8
macro corner estimate   func +48.3 ps setup at SS and +21.3 ps hold at FF,
                        bist +222.0 ps and +26.0 ps
======================  ==========================================================

The model check's tables are in section 4 of the integration notes. Its
results, the chain description and the two model check tables were equal,
byte for byte, to those built from run 007's database.

4 Attempts
==========

Run 008a, on a fresh clone of the same commit with ``SIGNOFF_ARGS="--record
--release"``, built the block from synthesis to views in 57.9 minutes and
stopped at the sign-off command, which refused the two options together.
Run 008b then ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in the
same clone, on the build that 008a had left, and ended with the same
closing line, 31 passed, in 20.9 minutes. Run 008 repeated the whole
release run in one command on another fresh clone, so that the release
rests on a single run from an empty build folder.

CI (``bash .ci/run``) passed on a clean clone of the commit with an empty
HOME: "ci: 11 passed, 0 failed" in 14.6 minutes.

5 Not run
=========

No ATPG was run. The macros have no corner views, so their corner margins
rest on the estimate above. The chip-level flat timing that the integration
notes ask for was not run here.
