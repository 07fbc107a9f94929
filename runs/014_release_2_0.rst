.. ============================================================================
.. 014_release_2_0.rst
.. Release 2.0: the release run of all three levels at commit b40021f
.. ============================================================================

==================================
Run 014: release 2.0
==================================

1 Run
=====

Run 014 is the release run of commit b40021f, the commit that recorded run
013's figures, views and empty pending list for the L=8 derivative. CI
passed on that commit first: ``bash .ci/run`` on a clean clone with an empty
HOME ended with ``ci: 26 passed, 0 failed`` in 34.8 minutes. The release
run then ran on a fresh clone of the commit, with an empty build folder and
an empty HOME, as follows, the command of runs 008, 010 and 012:

::

    env -i HOME=<empty> PATH=$PATH TMPDIR=/tmp TERM=xterm PDK_ROOT=$PDK_ROOT \
      make signoff THREADS=8 SIGNOFF_ARGS=--release

``make signoff`` builds and signs off releases 1.0 and 1.1 in turn and,
beside them in a second make process, the derivative (``make
signoff-derivatives``, log ``build/signoff-derivatives.log``). Every
OpenROAD stage of each level ran with ``-threads 8``, on the 15 cores of
the machine, and the two levels' routing stages took turns on one lock
(``build/.route.lock``), since each routing run takes 19 to 30 GB. The
whole target started at 06:21 UTC and ended with ``make signoff exit 0
after 8452 s``, 140.9 minutes.

The times of its parts, from the files' creation and change dates, are
given in the following table. The two columns ran at the same time; the
rows are in order within each column and are not aligned across them. The
derivative's part ended at 08:32, ten minutes before the releases' part.

==================================================  =======  ==================================================  =======
Release 1.0, then release 1.1                       Minutes  Derivative                                          Minutes
==================================================  =======  ==================================================  =======
1.0 synthesis                                       0.7      synthesis, with both patches                        1.0
1.0 floorplan, grid, placement                      5.1      floorplan, grid, placement                          8.0
1.0 clock tree                                      1.3      clock tree                                          2.1
1.0 routing                                         31.7     waiting for the routing lock                        27.3
1.0 closing stage, waiting for the routing lock     41.2     routing                                             41.3
1.0 closing stage                                   1.2      waiting for the routing lock                        1.2
1.0 fill, GDS, views, model check                   6.2      closing stage (swaps, hold repair)                  18.8
1.0 sign-off command                                13.1     fill, GDS, views, model check                       8.3
1.0 own checks                                      2.3      sign-off command                                    19.1
1.1 patched synthesis                               0.6      own checks                                          3.4
1.1 ECO stage (one attempt)                         13.1
1.1 fill, GDS, views, model check                   6.4
1.1 sign-off command                                15.6
1.1 own checks                                      2.5
==================================================  =======  ==================================================  =======

Release 1.0's closing stage only swaps thresholds and does not route, but
at this commit it still took the routing lock, and waited 41 minutes for
the derivative's routing. Commit 968ab7f, after the release, let it run
without the lock. Run 014b (section 6) measured that change, which made
the run slower, and it was reverted.

2 Comparison
============

Every output of releases 1.0 and 1.1 was compared with run 010's, and every
output of the derivative with run 013's; both are kept outside the
repository. GDS files were compared with ``scripts/gds_compare.py``, which
masks the date stamps of the library and structure records, and SPEF files
without their ``*DATE`` line. Every output compared was equal, as follows.

- Release 1.0 against run 010: ``1_synth.v``, the databases of every stage
  from ``2_floorplan.odb`` to ``6_final.odb``, ``4_place.scan``,
  ``5_3_eco.summary``, ``6_final.v`` and ``6_final.def`` byte for byte;
  ``5_2_route.spef`` and ``6_final.spef`` but the ``*DATE`` line;
  ``6_final.gds`` but the date stamps (9,157,470 records, 135 stamps
  masked).
- Release 1.1 against run 010: ``1_synth.v``, ``5_3_eco.odb``,
  ``5_3_eco.scan``, ``5_3_eco.cells``, ``5_3_eco.summary``,
  ``6_final.odb``, ``6_final.v`` and ``6_final.def`` byte for byte;
  ``6_final.spef`` but the ``*DATE`` line; ``6_final.gds`` but the date
  stamps (9,162,367 records, 135 stamps masked).
- Views of both releases against run 010: LEF, Liberty and min-delay
  Liberty at SS and FF, the SDC of the three modes, pins, netlist and scan
  chain description byte for byte; SPEF at SS and FF but the ``*DATE``
  line; the GDS copy as its level's ``6_final.gds``.
- The derivative against run 013: ``1_synth.v``, the databases of every
  stage from ``2_floorplan.odb`` to ``6_final.odb``, ``4_place.scan``,
  ``5_3_eco.summary``, ``6_final.v`` and ``6_final.def`` byte for byte;
  ``5_2_route.spef`` and ``6_final.spef`` but the ``*DATE`` line;
  ``6_final.gds`` but the date stamps (12,587,969 records, 174 stamps
  masked).
- The derivative's views against run 013: as for the releases' views.
- The committed views under ``views/``, ``views/eco1/`` and ``views/l8/``
  against those the run built: LEF, Liberty, min-delay Liberty and SDC byte
  for byte (sign-off's ``rebuilt`` check compared them too).

Run 013 had brought the signatures of its stages before the closing stage
up to a new settings file by hand, since only the closing stage reads the
line that was added (run 013's record, section 1). This run built every
stage from an empty folder and matched run 013 at each, so that step hid no
difference. The derivative's closing stage summary is the same as run
013's: 19 threshold swaps, 28 swaps after the hold repair, no hold cell
added, hold at FF +7.5 ps in every mode.

3 Sign-off
==========

The sign-off command, under its release bars, ended as follows for the
three levels. The ``rebuilt`` check found every committed view equal to the
one just built, and ``record`` every recorded figure within its bound of
``runs/signoff.csv``.

::

    signoff 1.6d: thebe_tce (block, asap7); logs in build/signoff/thebe_tce
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  slack        63 of 63 items passed, 236 s
    PASS  drc          3 of 3 items passed, 602 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS thebe_tce: 31 passed; not applicable: frozen, antenna, levels

    signoff 1.6d: thebe_tce_eco1 (block, asap7); logs in build/signoff/thebe_tce_eco1
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 114 s
    PASS  slack        63 of 63 items passed, 249 s
    PASS  drc          3 of 3 items passed, 693 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS thebe_tce_eco1: 32 passed; not applicable: antenna, levels

    signoff 1.6d: thebe_tce_l8 (block, asap7); logs in build/signoff/thebe_tce_l8
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        63 of 63 items passed, 376 s
    PASS  drc          3 of 3 items passed, 848 s
    PASS  mutants      2 of 2 items passed, 1015 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS thebe_tce_l8: 31 passed; not applicable: frozen, antenna, levels

The derivative passes one check more than in run 013, whose record run
wrote the figures (``record`` not applicable) where this one compares
them. ``signoff/pending`` was empty at the commit.

4 Own checks
============

The project's own checks ran on each level in the same run and passed, as
given in the following table. Releases 1.0 and 1.1 gave the results of run
010, and the derivative those of run 013.

======================  ==========================  ==========================  ==========================
Check                   Release 1.0                 Release 1.1                 Derivative
======================  ==========================  ==========================  ==========================
timing model, SS        1,629 figures of 600 ports  1,629 figures of 600 ports  1,629 figures of 600 ports
                        agree, largest -6.51 ps     agree, largest -6.51 ps     agree, largest -7.92 ps
                        (tolerance 12.32)           (tolerance 12.32)           (tolerance 41.41)
timing model, FF        largest -6.29 ps            largest -6.29 ps            largest -12.10 ps
                        (tolerance 11.41)           (tolerance 11.41)           (tolerance 39.57)
abstract                650 pins, keep-out open     650 pins, keep-out open     650 pins, keep-out open
                        on 10 layers                on 10 layers                on 10 layers
scan description        16 of 16 chains             16 of 16 chains             16 of 16 chains
floorplan               0 failing                   0 failing                   0 failing
SLVT share              0.18%                       0.18%                       0.53%
scan shift              16 of 16, chain 14 with     16 of 16, chain 14 with     16 of 16 at 636 clocks,
                        497 flops                   498 flops                   chains 0 to 13 with 636
four-state reset        5 of 5                      5 of 5                      5 of 5
code latency            5 cycles, limit 8           5 cycles, limit 8           5 cycles, limit 8
macro corner estimate   no macro path fails         no macro path fails         no macro path fails
                        (func setup +48.3 ps,       (func setup +48.3 ps,       (func setup +41.1 ps,
                        hold +21.3 ps)              hold +21.3 ps)              hold +21.7 ps)
======================  ==========================  ==========================  ==========================

``make LANES=8 scan-port-hold``, which reads sign-off's ``sta.tsv`` of
shift mode and is not part of ``make signoff``, was run afterwards on this
run's sign-off folder and printed the table of run 013 line for line:
``PASS scan port hold in shift: worst 7.9 ps at TT and FF``.

5 Not run
=========

No ATPG was run on any level. The run's memory was not logged.

6 Run 014b: the lock change measured
====================================

Commit 968ab7f, made after the release, let release 1.0's closing stage
run without the routing lock. Run 014b ran the release run's command on a
fresh clone of commit bd20a29, which holds that change and otherwise only
documents over b40021f, after CI had passed on it (``ci: 26 passed, 0
failed``, 38.8 minutes). It is not a release run of release 2.0.

It ended with ``make signoff exit 0 after 10866 s``, 181.1 minutes against
run 014's 140.9, with the same three closing lines:

::

    SIGNOFF PASS thebe_tce: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS thebe_tce_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS thebe_tce_l8: 31 passed; not applicable: frozen, antenna, levels

Every own check passed with run 014's results. Every output compared in
section 2 was equal to run 014's in the same way: databases, netlists,
scan records, summaries and text views byte for byte, GDS but the date
stamps (the same record counts), SPEF but the ``*DATE`` line. The outputs
do not depend on the order in which the levels' stages ran.

The derivative's part is the longer one, and its stages waited and ran
slower, as the following table shows from the files' dates.

=============================================  ============  ============
Derivative part                                Run 014       Run 014b
=============================================  ============  ============
waiting for release 1.0's routing              27.3 min      33.4 min
routing                                        41.3 min      58.3 min
waiting for the lock before the closing stage  1.2 min       16.3 min
closing stage                                  18.8 min      25.0 min
sign-off command                               19.1 min      21.4 min
=============================================  ============  ============

Without the lock, release 1.0's closing stage ran at once, so its GDS,
views and 20-minute sign-off run (``-j 8``) fell beside the derivative's
routing on 8 threads, more threads than the machine's 15 cores. Release
1.0's own routing, with only the derivative's first stages beside it in
both runs, also took longer (37.9 minutes against 31.7), so part of the
difference comes from the machine's speed on the day, which was not
measured. The release 1.1 ECO stage
then reached the lock first, so the derivative's closing stage waited for
it, and ran beside release 1.1's sign-off. Commit 968ab7f was reverted, so
that ``make signoff`` on main schedules the stages as release 2.0's
commit does.
