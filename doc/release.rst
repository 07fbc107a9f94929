.. ============================================================================
.. release.rst
.. Thebe-TCE release notes, releases 1.0, 1.1 and 2.0
.. ============================================================================

==========================
Thebe-TCE releases
==========================

Release 1.0 of Thebe-TCE is commit cfba7c8. It is the
ETC2 T, H and planar block encoder of the specification, signed off as one
flat ASAP7 block at 1.0 GHz with 14 register-file macros. The release run,
run 008, rebuilt it from a fresh clone of that commit and ended in
``SIGNOFF PASS``. Sections 1 to 6 describe it.

Release 1.1 is commit eadc258. It adds the HOLD register by a functional
ECO on the routed database of release 1.0, whose RTL, constraints and stage
scripts it leaves as they are. Its release run, run 010, rebuilt release
1.0's routed database byte for byte equal to run 008's, built the ECO on it
and ended in ``SIGNOFF PASS`` for both. Section 7 describes it. The commits
after eadc258 add only these notes, the README's status, the run's record
and one make rule outside the build and sign-off (``make worst-paths`` reads
the parasitics of its own level's sign-off run).

Release 2.0 is commit b40021f. It is the L=8 derivative ``thebe_tce_l8``,
closed to ``SIGNOFF PASS`` in run 013. Its release run, run 014, built
releases 1.0 and 1.1 and the derivative from a fresh clone of that commit,
each equal to its closing run, and ended in ``SIGNOFF PASS`` for all three
levels. Section 8 describes it. The commits after b40021f add only these
notes, the README's status, the records of runs 013 and 014, the
specification's and integration notes' figures, and a change to the order
in which ``make signoff`` runs the levels' stages (commit 968ab7f), which
run 014b found slower and which was reverted; no stage's inputs changed.

Releases are named by their commit on main, which holds no tags. They
are listed in the following table.

=======  ========  ======  ==========================================
Release  Commit    Run     Sign-off
=======  ========  ======  ==========================================
1.0      cfba7c8   008     ``SIGNOFF PASS thebe_tce: 31 passed``
1.1      eadc258   010     ``SIGNOFF PASS thebe_tce_eco1: 32 passed``
2.0      b40021f   014     ``SIGNOFF PASS thebe_tce_l8: 31 passed``
=======  ========  ======  ==========================================

The constraints of all three release commits hold the BIST active flop by
case analysis, so their sign-off left the paths that the flop launches at
the start and end of a BIST run untimed at 1.0 GHz. The functional
constraints on main leave it free. Run 016 rebuilt releases 1.0 and 1.1
from main, each database equal to the one its release commit's constraints
give, and signed them off again with ``SIGNOFF PASS thebe_tce: 31 passed``
and ``SIGNOFF PASS thebe_tce_eco1: 32 passed``. Every path from the flop
met. Their func SDC and SS min-delay Liberty views on main replace those of
the release commits, and the other views are unchanged. Run 016 also
rebuilt release 2.0 from b40021f and timed its database with main's
functional constraints. Sign-off's slack check passed and every path from
the flop met. Release 2.0 was not signed off again in full, and its views
stay those of its commit.

1 Contents
==========

The release holds the sources and the committed views listed in the
following table. Everything else is built from them with the installed
tools.

==================  ==================================================
Folder              Contents
==================  ==================================================
``rtl/``            SystemVerilog RTL, one module per file
``tb/``             testbench, macro models, scan, reset and latency
                    benches
``model/``          reference model and vector generator
``constraints/``    SDC of the func, bist and shift modes, pin order
``flow/``           Yosys and OpenROAD scripts by stage, make rules
``scripts/``        the project's own checks, estimates and pictures
``signoff/``        sign-off configuration and the specification's
                    locked limits
``views/``          LEF abstract, Liberty models and min-delay models at
                    SS and FF, SDC by mode, pin order
``doc/``            specification, interface, integration notes, review
``runs/``           runs table and run records
==================  ==================================================

2 Views
=======

Each hand-off view is a make target of its own, as the following table
shows. ``make views`` builds them all, and each builds the routed database
first when it is missing or out of date.

===============================  ====================================================
View                             Command
===============================  ====================================================
GDS                              ``make build/views/thebe_tce.gds``
LEF abstract                     ``make build/views/thebe_tce.lef``
Liberty at SS, at FF             ``make build/views/thebe_tce_SS.lib``, ``_FF.lib``
min-delay Liberty at SS, at FF   ``make build/views/thebe_tce_SS_min.lib``,
                                 ``_FF_min.lib``
scan-inserted netlist            ``make build/views/thebe_tce.v``
scan chain description           ``make build/views/thebe_tce.scan``
SPEF at SS, at FF                ``make build/views/thebe_tce_SS.spef``, ``_FF.spef``
SDC of func, bist, shift         ``make build/views/thebe_tce_func.sdc`` and the
                                 others by mode
pin order                        ``make build/views/thebe_tce.pins``
committed copies in ``views/``   ``make views-update``
===============================  ====================================================

The BIST and scan procedures are sections 8 and 9 of the integration notes.

3 Sign-off
==========

The release run, run 008, ran the following on a fresh clone of commit
cfba7c8, with an empty build folder and an empty HOME, on 8 threads:

::

    make signoff THREADS=8 SIGNOFF_ARGS=--release

It rebuilt the block from synthesis to GDS and views and ran every check
in 74.0 minutes. The sign-off command, under its release bars, ended with:

::

    SIGNOFF PASS thebe_tce: 31 passed; not applicable: frozen, antenna, levels

Its ``rebuilt`` check found all nine committed views equal to the ones just
built, and its ``record`` check found the 19 recorded figures equal to
``runs/signoff.csv``. The project's own checks passed in the same run, as
the following table shows.

======================  ==========================================================
Check                   Result
======================  ==========================================================
timing model, SS        1,629 figures of 600 ports agree, largest difference
                        -6.51 ps (tolerance 12.32 ps)
timing model, FF        1,629 figures of 600 ports agree, largest difference
                        -6.29 ps (tolerance 11.41 ps)
abstract                keep-out open below M5, M5 to M9 obstructed
scan description        16 chains traced, equal to the stitching record
floorplan               0 failing
scan shift              16 of 16 chains on the final netlist
four-state reset        5 of 5 control outputs known after reset
code latency            5 cycles, limit 8
macro corner estimate   no macro path fails
======================  ==========================================================

The run is recorded in ``runs/008_release.rst``. ``runs/signoff.csv`` holds
its recorded figures, which are those of run 007.

4 Targets
=========

The targets of the specification against the figures of run 008 are given
in the following table.

====================================  ========================  ============================
Target                                Limit                     Run 008
====================================  ========================  ============================
throughput, L x cycles per block      at most 1,024             4 x 256 = 1,024
BIST, start to done                   under 2,000 cycles        647
bench on the final netlist            every run passes          11 of 11, four start states
cells, buffers and ties aside         nearest 50,000            46,078
utilization                           52%                       50.8% floorplan, 51.3%
                                                                routed
die area at 1.6:1                     at most 19,900 um2        19,894 um2
setup slack, every mode and corner    at least 0                +9.7 ps
hold slack, every mode and corner     at least 0                +7.1 ps
static IR drop per rail               at most 2.5%              0.93%
SLVT share                            at most 25%               0.18%
scan chains                           16, at most 800 flops     16, at most 500
DRC and router markers                none beyond stock         0 and 0
clock pin slew at TT                  at most 60 ps             31.0 ps
code latency                          at most 8 cycles          5
power at the workload                 none given                49.0 mW
====================================  ========================  ============================

The plan also sets a flow checkpoint, setup WNS at SS within -50 ps after
placement, which is not a target of the specification. Run 008 placed at
-10.4 ps.

5 Estimates
===========

The following figures rest on estimates, not on sign-off views.

- The 14 macros have typical timing views only. Sign-off derates them by
  10% at every corner. ``make macro-corners`` scales their arcs by the
  kit's own flop instead and finds +48.3 ps of setup at SS and +21.3 ps of
  hold at FF on the macro paths in func.
- The macros' power is the specification's estimate (2.5 mW for each 64x64
  bank, 1.5 mW for each 32x46 bank), so power and IR drop are estimates.
- The workload's activity comes from a bench run without cell delays, so
  glitch power is left out.

6 Open items and weaknesses
===========================

signoff/pending is empty, and no target of the specification is missed.
The following weaknesses are known and listed.

- The timing models carry no on-chip variation. On the inputs their setup
  and hold times are checks, which a chip's cell derate does not scale, so
  the chip must add the difference given in section 5.2 of the integration
  notes (up to 26.6 ps).
- The worst hold slack inside the block is +7.1 ps at FF, on scan paths
  between leaves of the clock tree. Ordering the chains by leaf would widen
  it.
- ``code_ready`` to ``occupancy[6]_reg`` is the tightest port path,
  +32.9 ps at SS, because one wire crosses the die. The fix is in the RTL
  and was not made.
- Port slack on ``tile_ready`` (setup), ``code_ready`` (hold) and the
  register outputs (setup) fell from run 006 to run 007 with the new
  placement. All stay inside their budgets.
- No ATPG was run. Scan capture at 100 MHz is covered by argument, not by
  a constraint.
- Three mutants survive the testbench. They are listed in the record of
  run 003.

7 Release 1.1
=============

Release 1.1 is commit eadc258. It adds the HOLD register at 0x0014, as the
interface document specifies, by a functional ECO on the routed database of
release 1.0. The RTL and constraints of release 1.0 stay as they are, and
make rebuilds release 1.0's routed database from them exactly. The change
is ``eco/hold.patch``, which make applies to a copy of the sources, and the
ECO stage ``flow/eco1.tcl``, which edits the routed database of release
1.0 by query. ``make ECO=eco1 gds views`` builds it, its views are committed
under ``views/eco1/``, and ``signoff/thebe_tce_eco1.toml`` signs it off with
the same locked limits, a frozen table against release 1.0 and the ECO's
own targets.

7.1 Sign-off
------------

The release run, run 010, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` on a fresh clone of commit eadc258, with an empty
build folder and an empty HOME. In 125.3 minutes on 8 threads it
rebuilt release 1.0 from synthesis to GDS and views, signed it off, built
the ECO on its routed database and signed that off. The sign-off command,
under its release bars, ended with:

::

    SIGNOFF PASS thebe_tce: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS thebe_tce_eco1: 32 passed; not applicable: antenna, levels

In both runs the ``rebuilt`` check found every committed view equal to the
one just built, and ``record`` found the recorded figures within their
bounds of ``runs/signoff.csv``. The project's own checks passed on both
levels in the same run: the timing model check at SS and FF, the abstract
and scan chain description, the floorplan check on the final database,
scan shift (chain 14 with 498 flops on the ECO), four-state reset, code
latency and the macro corner estimate.

7.2 Figures
-----------

The ECO moved no start cell. It added 45 cells (the HOLD flop, the AND
gate on the ready net and 43 gates copied from the patched netlist),
removed 4 and rerouted 108 nets, against ECO targets of 0, 150, 150 and
150. The block's figures against release 1.0 are given in the following
table.

==========================================  ==========  ==========
Figure                                      1.0         1.1
==========================================  ==========  ==========
setup slack, every mode and corner          +9.7 ps     +9.7 ps
hold slack, every mode and corner           +7.1 ps     +7.1 ps
``tile_ready`` output setup at SS           +91.4 ps    +46.4 ps
``tile_valid`` to occupancy at SS           +144.7 ps   +144.3 ps
``code_ready`` to occupancy at SS           +32.9 ps    +32.3 ps
cell area (sign-off)                        7,156 um2   7,159 um2
power at the workload                       49.0 mW     49.0 mW
static IR drop, worst rail                  0.93%       0.93%
scan flops, chain 14                        497         498
DRC and router markers                      0 and 0     0 and 0
==========================================  ==========  ==========

Every other target of section 4 holds for 1.1 with the figure given there.
The changed timing model figures are listed in section 1 of the
integration notes. The run is recorded in ``runs/010_release_1_1.rst``,
with a picture of the ECO's cells.

7.3 Open items
--------------

signoff/pending is empty. The weaknesses of section 6 stand for 1.1. The
``tile_ready`` output path lost 45.0 ps to the ready gate and keeps
+46.4 ps at SS. No ATPG was run on the ECO.

8 Release 2.0
=============

Release 2.0 is commit b40021f, the L=8 derivative ``thebe_tce_l8``:
release 1.1's function with eight lanes, one code every 128 cycles, in an
outline of 198.72 x 125.28 um. Make copies the release 1.0 sources, applies ``eco/hold.patch``
and the derivative's own ``eco/thebe_tce_l8.patch``, sets
``tce_pkg::LANES`` to 8 and builds the copy through a layout of its own.
``signoff/thebe_tce_l8.toml`` signs it off with its own locked limits.
Releases 1.0 and 1.1 keep their sources, scripts and databases.

8.1 Views
---------

The derivative's views are listed in the following table with the command
that builds each. ``make LANES=8 views-update`` copies the text views into
``views/l8/``, where they are committed, and sign-off's ``rebuilt`` check
compares each committed view with the one just built.

=============================  ==========================================
View                           Built by
=============================  ==========================================
GDS, netlist, SPEF at SS, FF   ``make LANES=8 gds views``
LEF abstract, pin order        ``make LANES=8 views``
Liberty at SS and FF, with     ``make LANES=8 views``
min-delay companions
SDC of func, bist and shift    ``make LANES=8 views``
scan chain description         ``make LANES=8 views``
shift procedure                committed, ``views/l8/thebe_tce.shift``
                               (``shift_clocks 636``)
=============================  ==========================================

8.2 Sign-off
------------

Run 013 built the derivative from synthesis to GDS and views on 8 threads,
with the inputs of commit becf90a, and ran ``signoff run
signoff/thebe_tce_l8.toml -j 8 --record`` on it, which ended with:

::

    SIGNOFF PASS thebe_tce_l8: 30 passed; not applicable: frozen, antenna, levels, record

The project's own checks passed on the same database: the timing model
check at SS and FF, the floorplan check, scan shift at 636 clocks,
four-state reset, code latency and the macro corner estimate.
``signoff/pending`` is empty.

The release run, run 014, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` on a fresh clone of commit b40021f, with an empty
build folder and an empty HOME, after CI had passed on that commit (``ci:
26 passed, 0 failed``, 34.8 minutes). In 140.9 minutes, with every stage
of each level at 8 threads, it built releases 1.0 and 1.1 in turn and the
derivative beside them, and signed off all three. The sign-off command,
under its release bars, ended with:

::

    SIGNOFF PASS thebe_tce: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS thebe_tce_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS thebe_tce_l8: 31 passed; not applicable: frozen, antenna, levels

At each level the ``rebuilt`` check found every committed view equal to the
one just built, and ``record`` every recorded figure within its bound of
``runs/signoff.csv``. The own checks passed at each level, with the results
of runs 010 and 013. Releases 1.0 and 1.1 rebuilt equal to run 010, and the
derivative equal to run 013 at every stage: databases, netlists and text
views byte for byte, GDS but its date stamps and SPEF but its date line.
The comparison and the times of the run's parts are in
``runs/014_release_2_0.rst``.

8.3 Targets
-----------

The targets of the specification against the figures of run 013, whose
databases run 014 rebuilt byte for byte, are given in the following table.

==========================================  ========================  ================================
Target                                      Limit                     Run 013
==========================================  ========================  ================================
throughput, L x cycles per block            at most 1,024             8 x 128 = 1,024
BIST, start to done                         under 2,000 cycles        647
cells, buffers and ties aside               ceiling 100,000           64,838 after synthesis
die area at RTL freeze                      at most 24,900 um2        24,895.6 um2
utilization                                 52%                       51.5% at the floorplan
setup slack, every mode and corner          at least 0                +5.1 ps (func and bist, SS)
hold slack, every mode and corner           at least 0                +7.5 ps (FF)
static IR drop per rail                     at most 2.5%              VDD 0.90%, VSS 0.93%
SLVT share                                  at most 25%               0.53%
scan chains                                 16, at most 800 flops     16, 55 to 636
clock pin slew at TT                        at most 60 ps             33.0 ps
code latency                                at most 8 cycles          5
power at the workload                       about 70 mW planned       58.9 mW
==========================================  ========================  ================================

8.4 Open items and weaknesses
-----------------------------

- No ATPG was run.
- The ingress and lane unit tests run on the RTL in Verilator only.
- Mutant survivors 94, 101, 104 and 105 survive with the reasons of runs
  003 and 011m.
- The hottest logic tile lies 157 um from the thermal sensor keep-out, in
  the west channel, and the hottest tiles of all are macro columns by their
  power estimate (integration notes, section 12.4).
- Macro timing and power are estimates from typical views and the
  specification's figures.
- The threshold swaps of ``flow/eco.tcl`` and ``flow/eco1.tcl`` pass their
  margin to ``find_timing_paths`` in seconds, so it reads as 0 ps. Releases
  1.0 and 1.1 keep the scripts as released. The derivative's closing stage
  swaps again with a 3 ps margin of its own.
