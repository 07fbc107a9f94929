.. ============================================================================
.. 012_rebuild.rst
.. Releases 1.0 and 1.1 rebuilt after the derivative's changes
.. ============================================================================

===========================================
Run 012: releases 1.0 and 1.1 rebuilt
===========================================

1 Run
=====

The derivative changed scripts and settings that releases 1.0 and 1.1 share
with it: ``Makefile``, ``flow/settings.tcl`` (which now reads a
derivative's own settings file when one is given), ``flow/common.tcl`` (the
pin view takes its header from the pin order source), ``flow/backend.mk``,
``flow/sim.mk`` and ``scripts/scan_shift.sh``. Run 012 shows that the
releases still rebuild as released. A fresh clone of commit 09b7bdd, with
an empty build folder and an empty HOME, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--release``, as run 010 did for release 1.1 at commit eadc258.
It took 136.6 minutes on 8 threads and exited 0, sharing the machine with
the derivative's run 011 on the other cores.

Every output was compared with run 010's, which is kept outside the
repository. GDS files were compared with ``scripts/gds_compare.py``, which
masks the date stamps of the library and structure records, and SPEF files
without their ``*DATE`` line. The comparison is given in the following
table.

============================================  ================================================
Output                                        Against run 010
============================================  ================================================
release 1.0 ``1_synth.v`` to ``6_final.odb``  equal, byte for byte, at every stage
release 1.0 ``4_place.scan``                  equal
release 1.0 ``6_final.gds``                   equal but the date stamps, 9,157,470 records
release 1.1 ``1_synth.v``, ``5_3_eco.odb``,   equal, byte for byte
``5_3_eco.scan``, ``5_3_eco.cells``,
``6_final.odb``
release 1.1 ``6_final.gds``                   equal but the date stamps, 9,162,367 records
views of both releases: LEF, Liberty,         equal, byte for byte
min-delay Liberty, SDC, pins, netlist, scan
SPEF of both releases at SS and FF            equal but the ``*DATE`` line
============================================  ================================================

The gds comparison was seen to fail on a copy of the release 1.0 GDS with
one byte changed inside a shape record (``FAIL record 491583 differs``) and
on a copy cut short (``bad record length``).

2 Sign-off
==========

The release run ended as follows for the two levels, as run 010 did.

::

    SIGNOFF PASS thebe_tce: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS thebe_tce_eco1: 32 passed; not applicable: antenna, levels

The project's own checks passed on both levels as in run 010: the timing
model check at SS and FF, the floorplan check, scan shift with 16 of 16
chains, four-state reset, code latency 5 and the macro corner estimate.
The scan shift simulation of the releases runs without a shift count, as
before, because their 500-clock procedure is given in the integration
notes and not as a view.

Commits after 09b7bdd change no input of a release 1.0 or 1.1 stage. They
add make targets, the derivative's tests and reports, and documents.
