.. ============================================================================
.. integration.rst
.. Thebe-TCE integration notes and test procedures
.. ============================================================================

==============================
Thebe-TCE integration notes
==============================

Thebe-TCE is one flat ASAP7 block of 177.12 x 112.32 um, clocked by
``core_clk`` at 1.0 GHz and ``reg_clk`` at 250 MHz, with its supplies on M9.
These notes give the chip team what it needs to place, power, clock and test
the block. The ports and registers are specified in the interface document.
Every figure below comes from release run 008 of commit cfba7c8, unless
another run is named.

1 Release 1.1
=============

Release 1.1 adds the HOLD register at 0x0014 (bit 0, RW, reset 0), which
the interface document specifies. While HOLD is 1, ``tile_ready`` is low.
Software that must change CTRL between two known tiles uses the drain
sequence: write HOLD to 1, read STATUS until BUSY is 0, write CTRL, write
HOLD to 0. Tiles accepted before the first write's ``reg_ack`` use the old
setting, none is accepted until the core performs the last write, and tiles
accepted after the last write's ``reg_req`` rises use the new one. A core
reset clears HOLD and a register reset leaves it. Release 1.0 software never
writes 0x0014 and sees release 1.0 behaviour.

The change is an ECO on the routed database of release 1.0, so ports, pins,
pin order, outline and every start cell's place are kept. Its views are
committed under ``views/eco1/`` and built under ``build/views_eco1/`` by
``make ECO=eco1 views``. No port gains or loses a timing arc, because the
address bits 15:2 and ``reg_wdata[0]`` were read already. Chain 14 holds
498 flops in release 1.1 (section 9). The ECO's sign-off figures are given
in the record of its release run, run 010.

The timing models of release 1.1 differ from those of release 1.0 by more
than 0.5 ps only on the arcs in the following table. These are the model
check's figures of ``make model-check`` and ``make ECO=eco1 model-check`` on
run 016's views. The
``tile_ready`` arcs now pass the ECO's ready gate, and chips that read
``tile_ready`` late in the cycle lose 43.3 ps of its margin at SS.

======================================  =========  =========  =========  =========
Model figure                            1.0 SS     1.1 SS     1.0 FF     1.1 FF
======================================  =========  =========  =========  =========
``tile_ready`` clock-to-output, long    654.2 ps   697.5 ps   374.8 ps   396.6 ps
``tile_ready`` clock-to-output, short   475.7 ps   503.5 ps   281.0 ps   294.6 ps
``bist_*`` clock-to-output, short       361.8 ps   367.2 ps   202.4 ps   204.3 ps
======================================  =========  =========  =========  =========

The clock tree figures of section 4 moved by less than 0.2 ps, and the
sign-off skew between registers fell from 35.0 to 34.8 ps.

2 Hand-off views
================

The views are built by ``make views`` from the routed database. The views
that chip integration reads as text are committed under ``views/``, and
every sign-off run compares each of them with the one just built (the
``rebuilt`` check, Liberty figures within 1% or 0.5 ps). GDS, netlist and
SPEF are built only. The views are listed in the following table.

==================  =================================  ==========  =====================================
View                File                               Committed   Written by
==================  =================================  ==========  =====================================
layout              ``build/views/thebe_tce.gds``      no          ``flow/gds.py``, kit cells merged
abstract            ``views/thebe_tce.lef``            yes         ``flow/views.tcl``
timing, slow        ``views/thebe_tce_SS.lib``         yes         ``flow/views.tcl``, SS session
timing, fast        ``views/thebe_tce_FF.lib``         yes         ``flow/views.tcl``, FF session
min delay, slow     ``views/thebe_tce_SS_min.lib``     yes         ``scripts/model_min_lib.py``
min delay, fast     ``views/thebe_tce_FF_min.lib``     yes         ``scripts/model_min_lib.py``
constraints         ``views/thebe_tce_func.sdc``,      yes         ``flow/views.tcl``, one a mode
                    ``_bist.sdc``, ``_shift.sdc``
pin order           ``views/thebe_tce.pins``           yes         link to ``constraints/thebe_tce.pins``
netlist             ``build/views/thebe_tce.v``        no          ``flow/views.tcl``, scan-inserted
scan chains         ``build/views/thebe_tce.scan``     no          ``scripts/scan_chains.tcl``
parasitics          ``build/views/thebe_tce_SS.spef``  no          ``flow/views.tcl``, one a corner
                    and ``_FF.spef``
==================  =================================  ==========  =====================================

The pin order is a source. The floorplan places every port from it, and the
pin view of the final layout must equal it. A change of the pin order is a
change of that file, made with the chip's floorplan. It gives each port's
interface, edge, order along the edge, offset from the die's south-west
corner and layer.

The scan chain description is traced from the connectivity of the routed
database and compared with the stitching record. ``make views`` stops if
they differ.

3 Outline and keep-out
======================

The die is 177.12 x 112.32 um (19,894 um2) with a core of 172.8 x 108.0 um.
The pins are on the west edge (tile input), the east edge (code output) and
the south edge (clocks, resets, register port, BIST and scan), and none is
on the north edge.

The block leaves a keep-out in its north-east corner for the chip's thermal
sensor and process monitor, which the chip places where the block runs
hottest. Its place and rules are given in the following table.

=========================  ====================================================
Item                       Value
=========================  ====================================================
place                      north-east corner, x 160.12 to 177.12 um, y 95.32
                           to 112.32 um from the die's south-west corner
size                       17 x 17 um, a 15 x 15 um area and a 2 um halo on
                           its west and south sides
inside, from the block     no cells, rows, taps or pins, and no wire on M1
                           to M4
above, from the block      wires and supply straps on M5 to M9
abstract                   open on M1 to M4 and the base layers over the
                           corner, obstructed from M5 up
for the chip               the sensor and monitor sit in the corner with
                           their wiring on M1 to M4, reached from the north
                           or east edge
=========================  ====================================================

``make views`` checks the abstract against these rules
(``scripts/check_abstract.py``), and the floorplan check holds the routed
database to them.

4 Clocks
========

Each clock pin drives one tree, built from LVT buffers after placement. The
insertion delays from each clock pin to the register and macro clock pins
are given in the following table. They are the clock tree figures of the
timing models, without on-chip variation. The chip balances its own tree to
them.

============  ======  =========  =========  ==========
Clock         Corner  Minimum    Maximum    Spread
============  ======  =========  =========  ==========
``core_clk``  SS      182.1 ps   229.4 ps   47.3 ps
``core_clk``  FF      112.1 ps   141.7 ps   29.6 ps
``reg_clk``   SS      52.0 ps    58.6 ps    6.6 ps
``reg_clk``   FF      31.8 ps    36.5 ps    4.6 ps
============  ======  =========  =========  ==========

Sign-off measured 35.0 ps of clock skew between launching and capturing
registers, and 21.0 ps of skew among the registers on port paths. The spread
above is larger, because it spans the whole tree, the macro clock gates
included. The two clocks are asynchronous, and no path is timed between them
except through the register port's synchronizers.

5 Port timing and models
========================

5.1 Budgets
-----------

The port budgets count from the mean clock arrival at the block's
registers, so that the tree's insertion delay is not charged to them. They
are given by interface in the following table. The block was closed with a
``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output.

==========  ================================  ============  ===============  ================
Interface   Ports                             Clock         Input delay      Output delay
==========  ================================  ============  ===============  ================
tile        ``tile_*`` in,                    ``core_clk``  400 ps max,      400 ps max,
            ``tile_ready`` out                              0 min            0 min
code        ``code_*`` out,                   ``core_clk``  500 ps max,      500 ps max,
            ``code_ready`` in                               0 min            0 min
register    ``reg_*``                         ``reg_clk``   1,800 ps max,    1,800 ps max,
                                                            0 min            0 min
reset       ``core_rst_n``, ``reg_rst_n``     own clock     1 ns and 4 ns    none
                                                            bounds
BIST        ``bist_start`` in,                ``core_clk``  1 ns bound       4 ns bound
            ``bist_done``, ``bist_fail`` out
scan        ``scan_in``, ``scan_out``,        both, shift   4,000 ps max,    4,000 ps max,
            ``scan_en``, ``test_mode``                      0 min            0 min
==========  ================================  ============  ===============  ================

The resets, ``bist_start``, ``bist_done`` and ``bist_fail`` are
asynchronous. Their bounds replace a budget, and the synchronizers, not a
hold check, guard them.

5.2 Timing models
-----------------

The Liberty models are written by OpenSTA's ``write_timing_model``, one
corner a session, from the functional constraints without
``set_driving_cell``. Three properties of that command matter at the chip:

- It sets the constraints' derates aside, so the models carry no on-chip
  variation. The chip's own derates apply to them as to any cell.
- It keeps one delay per output edge, from the longest path. A chip that
  reads hold from the model alone sees the block's outputs change too late,
  by up to 159.4 ps at SS and 88.8 ps at FF on ``tile_ready``, and by up
  to 27.4 ps at SS and 13.6 ps at FF on the other outputs.
- The clock-to-output table of each output is the last driver's own table
  moved to the path's delay, so it leaves out the wire from that driver to
  the pin.

The min-delay models correct the second point. Each is the model with every
output's clock-to-output table moved, edge by edge, to the shortest path of
the routed block at 10 fF. The chip reads each corner as a pair::

    read_liberty -max views/thebe_tce_SS.lib
    read_liberty -min views/thebe_tce_SS_min.lib

What the models give at the pins, against the clock edge at the block's
clock pin, is given in the following table, with the block's own timing
under its 5% derates beside it, from the model check of run 016. The worst
port of each interface is shown.
Inputs give their setup and hold times, outputs their longest and shortest
clock-to-output.

==========  ===============================  ==========  ===========  ==========  ===========
Interface   Figure                           Model, SS   Block, SS    Model, FF   Block, FF
                                                         with OCV                 with OCV
==========  ===============================  ==========  ===========  ==========  ===========
tile        input setup                      156.0 ps    181.3 ps     86.7 ps     102.1 ps
tile        input hold                       113.2 ps    128.4 ps     84.4 ps     93.8 ps
tile        ``tile_ready``, longest          654.2 ps    693.8 ps     374.8 ps    400.1 ps
tile        ``tile_ready``, shortest         475.7 ps    451.9 ps     281.0 ps    266.9 ps
code        ``code_ready`` setup             181.8 ps    208.4 ps     118.4 ps    135.3 ps
code        ``code_ready`` hold              90.4 ps     107.1 ps     68.3 ps     77.9 ps
code        outputs, longest                 432.8 ps    455.3 ps     230.5 ps    242.9 ps
code        outputs, shortest                342.2 ps    325.1 ps     192.7 ps    183.0 ps
register    input setup                      267.3 ps    284.7 ps     131.7 ps    140.9 ps
register    input hold                       11.7 ps     16.8 ps      12.0 ps     14.9 ps
register    outputs, longest                 280.8 ps    297.3 ps     138.6 ps    147.4 ps
register    outputs, shortest                195.2 ps    185.5 ps     102.6 ps    97.5 ps
reset       recovery, worst                  -56.4 ps    -52.7 ps     -32.2 ps    -30.0 ps
BIST        ``bist_start`` setup             -158.8 ps   -148.3 ps    -104.7 ps   -98.1 ps
BIST        ``bist_done``, ``bist_fail``,    394.1 ps    414.3 ps     213.9 ps    225.2 ps
            longest
BIST        ``bist_done``, ``bist_fail``,    361.8 ps    343.8 ps     202.4 ps    192.3 ps
            shortest
scan        ``scan_out``, longest            516.7 ps    543.1 ps     294.7 ps    310.0 ps
scan        ``scan_out``, shortest           289.4 ps    274.9 ps     157.8 ps    149.9 ps
==========  ===============================  ==========  ===========  ==========  ===========

The inputs' hold times are positive because the input registers sit near
the pins while their clock arrives 110 to 230 ps after the clock pin. The
chip must hold the tile inputs up to 128 ps after the clock edge at the pin
at SS, and 94 ps at FF. Both lie inside the budget, whose 0 ps minimum
input delay counts from the mean register clock arrival, 222 ps at SS and
132 ps at FF. The difference between each model column and the block
column beside it is what the block's own derate adds. A chip that derates the
model's delay arcs recovers most of it on the outputs. On the inputs, the
setup and hold times are checks of the model, which a cell derate does not
scale, so the chip must either add that difference as margin or derate the
model's checks until they meet the block's column.

The models describe the functional mode. ``test_mode``, ``scan_en`` and
``scan_in`` have no arcs, because the functional constraints hold them low,
and the unread register bits (``reg_addr[1:0]``, ``reg_wdata[3]`` and
``reg_wdata[31:7]``) have none either. The scan ports are timed in shift by
the block's own constraints, with the 4 ns budgets of section 5.1.

5.3 Model check
---------------

``make model-check``, which ``make signoff`` runs after the views, times a
one-instance top with each corner's model pair and compares every port with
the routed block. The top gets a zero input or output delay on every port
against its clock, 10 fF on every output, propagated clocks and no
exception. The block gets the same, with the derates, port delays,
uncertainty and port exceptions of its constraints removed as
``write_timing_model`` removes them, and with the same parasitics as the
models. Each input's setup time is then its period less its setup slack,
its hold time its hold slack negated, and each output's longest and
shortest clock-to-output its period less its setup slack and its hold
slack.

The tolerance of each comparison is derived from how the model is made, as
the following table shows.

=================================  ===============================================  =================================
Figure                             Source in the model                              Tolerance
=================================  ===============================================  =================================
input setup and hold               a scalar from the same paths                     0.5 ps, the tables' rounding
longest clock-to-output            the last driver's table, moved to the path's     0.5 ps plus the port's own wire
                                   delay, without the wire to the pin               delay, from the block's path
shortest clock-to-output           the min-delay model, moved to the block's        0.5 ps
                                   shortest path
=================================  ===============================================  =================================

The check fails on a port without timing on the block, on a missing arc in
a model, and on any difference past its tolerance. Ports with no arc by
design (section 5.2), and the missing hold arcs of the asynchronous inputs,
are listed in the check with their reasons, and a listed port that has an
arc also fails it. The results are given in the following table.

======  ================  =========================================  ============
Corner  Figures compared  Largest difference                         Tolerance
======  ================  =========================================  ============
SS      1,629 of 600      -6.51 ps, ``tile_ready`` longest           12.32 ps
        ports
FF      1,629 of 600      -6.29 ps, ``tile_ready`` longest           11.41 ps
        ports
======  ================  =========================================  ============

All other longest clock-to-output figures agree within 0.6 ps, and every
input and shortest clock-to-output figure within 0.01 ps. The shortest
figures agree by construction, so for them the check shows only that the
min-delay model is read as intended. ``make model-check-fails`` shows the
check failing on a slow model with the ``tile_valid`` setup time 10% longer
and on one without the ``code_ready`` hold arc, and the sign-off run plants
the first as a fault.

5.4 Macros
----------

The macros have typical timing views only, and sign-off derates their delays
by 10% at every corner. ``make macro-corners`` estimates the paths into and
out of the macros with the macro arcs and checks scaled by the ratios of
the kit's own flop instead (clock-to-output 1.50 at SS and 0.70 at FF, setup
1.54 at SS, hold 0.75 at FF). The margins that it gives are listed in the
following table, with the sign-off constraints' figures.

=====  ======================  ====================  ==================
Mode   Macro paths             Sign-off SDC          Scaled estimate
=====  ======================  ====================  ==================
func   setup at SS, worst      +75.1 ps              +48.3 ps
func   hold at FF, worst       +8.8 ps               +21.3 ps
bist   setup at SS, worst      +248.8 ps             +222.0 ps
bist   hold at FF, worst       +13.5 ps              +26.0 ps
=====  ======================  ====================  ==================

The typical-only views therefore hide about 27 ps of setup on the read
requests into the candidate banks, where a macro setup time that scales
like the kit's would take 77 ps rather than 50. On hold the typical views
are the more pessimistic of the two. Both figures are estimates until the
macros have views at SS and FF.

The block's worst hold slack is +7.1 ps at FF, on a scan path from one
flop's output to the next flop's scan input. Flat timing at the chip level
can read hold inside a block a few ps worse than the block alone, so the
chip's own flat timing run must check these paths.

5.5 BIST start and end
----------------------

The BIST active flop (``bist_active_reg``) rises at the core edge after the
synchronized start of a run and falls at the edge that ends it, while tiles
may be flowing. In the same cycle ``tile_ready`` changes at the port and
every macro wrapper switches its enables, address, write data and clock
gate enables between the functional inputs and the BIST controller. The
functional constraints therefore leave the flop free, and sign-off times
these paths at 1.0 GHz with the functional derates and uncertainty. The BIST
constraints hold the flop at its running value.

The worst path from the flop to each kind of load is given in the following
table for both releases, with sign-off's parasitics of run 016 (``make
named-paths NAMED_STAGE=6_final`` at each corner). Setup is at SS and hold
at FF, in ps.

=======================================  ========  ========  ========  ========
Load                                     1.0       1.0       1.1       1.1
                                         setup     hold      setup     hold
=======================================  ========  ========  ========  ========
``tile_ready`` port (400 ps budget)      +246.2    +145.5    +217.0    +157.9
ingress occupancy                        +413.1    +120.1    +383.6    +132.6
STATUS bit 9 read data                   +630.8    +91.3     +630.9    +91.3
macro clock gate enables                 +177.1    +156.9    +177.2    +156.9
macro enable, address and write data     +169.4    +47.6     +169.3    +47.7
any endpoint                             +169.4    +28.4     +169.3    +28.3
=======================================  ========  ========  ========  ========

The worst hold path of all is the flop's own scan output into the next
flop's scan input. In release 1.1 the ``tile_ready`` path also passes the
HOLD gate. The rows that end at the macros rest on their typical views and
are estimates (section 5.4).

6 Routing and supply
====================

The block uses every metal layer, as the following table shows. The
abstract obstructs M1 to M9 over the whole block, the keep-out aside, so the
chip routes nothing over it.

=======  ================================================  ===========================
Layer    Block                                             Pins
=======  ================================================  ===========================
M1       cell rails                                        none
M2, M3   signal wires                                      none
M4       signal and clock wires, macro pins                west and east edges
M5       signal and clock wires, straps every 5.4 um and   south edge
         across every macro
M6       signal and clock wires, straps every 5.4 um       west and east edges
M7       signal wires, straps every 10.8 um                south edge
M8       straps every 21.6 um                              none
M9       supply straps                                     ``VDD`` and ``VSS``
=======  ================================================  ===========================

``VDD`` and ``VSS`` are eight vertical M9 straps each, 1.6 um wide, at a
21.6 um pitch across the full height of the core. The ``VDD`` straps start
at x = 7.28 um and the ``VSS`` straps at x = 5.36 um. The chip's grid lands
on all sixteen. Each layer of the block's grid joins the next one up through
its own via array, and the macros' M4 supply pins are crossed by M5 straps.

Static IR drop at the workload, with the specification's macro power
estimates and the supplies held ideal at the M9 straps, is given in the
following table with the power. The limit of 2.5% a rail (17.5 mV) is the
block's own share, so a drop in the chip's grid adds to it.

==================================  ============
Figure                              Value
==================================  ============
IR drop, ``VDD``                    0.86%
IR drop, ``VSS``                    0.93%
power at the workload, TT           49.0 mW
of which the 14 macros              29.2 mW
of which the clock tree             4.6 mW
of which leakage                    1.8 mW
==================================  ============

The macros' power is the specification's estimate of 2.5 mW for each 64x64
bank and 1.5 mW for each 32x46 bank, 27.0 mW in all, added to what their
typical Liberty views give. The power and the drop are estimates for that
reason. Activity comes from a bench run without cell delays, so glitch power
is left out.

7 Modes and pins
================

The block runs in one of three modes. The values of the test pins in each
are given in the following table.

=======  =============  ===========  ==================  ============  ===========  ==========================
Mode     ``test_mode``  ``scan_en``  ``bist_start``      ``core_clk``  ``reg_clk``  Resets
=======  =============  ===========  ==================  ============  ===========  ==========================
func     0              0            low or high, no     1.0 GHz       250 MHz      released
                                     rise
bist     0              0            one rise starts     1.0 GHz       250 MHz      released
                                     a run
shift    1              1            low                 100 MHz       100 MHz      held high, synchronizers
                                                                                    bypassed
=======  =============  ===========  ==================  ============  ===========  ==========================

``test_mode`` only selects the port resets in place of the synchronized
ones. ``scan_en`` is the scan enable of every scan flop and the test enable
of the 28 macro clock gates. ``bist_start`` enters a two-flop synchronizer
outside the scan chains, and only a rise starts a run.

8 Resets
========

Each clock has its own active-low reset, which passes two flops with
asynchronous clear and then two ordinary flops on its clock. The timing of
each reset is given in the following table.

==============  ============  =========================  =========================  ==========
Reset           Clock         Logic reset at             Logic released at          Minimum
==============  ============  =========================  =========================  ==========
``core_rst_n``  ``core_clk``  third edge after the pin   fourth edge after the pin  32 ns
                              falls                      rises
``reg_rst_n``   ``reg_clk``   third edge after the pin   fourth edge after the pin  32 ns
                              falls                      rises
==============  ============  =========================  =========================  ==========

At power-up both resets are held low for at least 32 ns with both clocks
running, then released in either order. The 32 ns cover 32 core cycles,
8 register cycles and the return of the register handshake to idle. No
order of release is needed, because the core performs a register access
only after its own reset has been released, and the register side takes a
new request only after the previous handshake has returned to idle in both
domains. ``tile_ready`` rises at the fourth core edge after ``core_rst_n``
rises, when the buffer has room and BIST is idle.

A core reset alone empties the buffers, flushes the pipeline, returns the
registers to their defaults and stops BIST. A register reset alone abandons
any transfer. With ``test_mode`` high the synchronizers are bypassed and
each reset acts at the next edge of its clock.

9 Scan
======

The block has 16 scan chains, stitched by location after placement. Their
clocks and lengths are given in the following table, with the polarity at
``scan_out`` that the shift simulation of the final netlist measured.

==========  ============  =======  ==========  ==================
Chain       Clock         Flops    Output      Output, release 1.1
==========  ============  =======  ==========  ==================
0 to 13     ``core_clk``  500      true        true
14          ``core_clk``  497      inverted    true (498 flops)
15          ``reg_clk``   55       inverted    inverted
==========  ============  =======  ==========  ==================

The chains hold 7,552 scan flops, every flop of the netlist but the 14 of
the synchronizers. In release 1.1 the HOLD flop ``ctrl_hold_reg`` joins
chain 14 between its flops 178 and 179, so that chain holds 498 flops and
delivers its pattern true, and the block holds 7,553 scan flops. The
500-clock procedure below serves both releases.

A scan flop has only an inverted output, so a chain of
odd length delivers its pattern inverted. ``build/views/thebe_tce.scan``
lists each chain's scan input, scan output, clock, length and flops in
shift order, with each flop's polarity.

Shift and capture are run as follows.

1. Raise ``test_mode`` and hold ``bist_start`` low. The reset synchronizers
   are bypassed, so ``core_rst_n`` and ``reg_rst_n`` act directly.
2. Hold both resets high and raise ``scan_en``.
3. Shift 500 clocks at 100 MHz on both clocks, loading ``scan_in`` and
   reading ``scan_out``.
4. Lower ``scan_en`` and give one capture clock on both clocks at the shift
   rate, then shift again.

Capture at 100 MHz needs no constraint of its own. With ``scan_en`` low the
paths are the functional ones, which close at 1.0 GHz in func, except the
reset bypass, which the shift constraints time. No at-speed capture is
constrained. The patterns are the chip's, and no ATPG was run here.

10 Memory BIST
==============

BIST is run from the pins as follows.

1. Hold ``test_mode`` and ``scan_en`` low, with both clocks running and both
   resets released. ``bist_start`` must not rise before the fourth core edge
   after ``core_rst_n`` rises. An earlier rise may be lost.
2. Raise ``bist_start``. It may stay high until ``bist_done`` rises or be
   pulsed for at least two core cycles.
3. Wait for ``bist_done``, 647 core cycles after the rise of ``bist_start``
   and within 2,000 in every case.
4. Read ``bist_fail``, or read the BIST register (0x0010) for the
   per-macro flags.
5. Lower ``bist_start`` before the next run. Only a new rise starts one.

A start discards every block before its last accumulate, so tiles must be
offered again after the run. The DISCARDED field of STATUS counts them. The
pins and the BIST register read during and after a run are given in the
following table.

==========================  ============  ============  ==========================  ================
Pin or field                During run    Pass          Fail                        After core reset
==========================  ============  ============  ==========================  ================
``bist_done``               0             1             1                           0
``bist_fail``               0             0             1                           0
BIST register (0x0010)      0x00000000    0x00000001    0x00000003 and one bit of   0x00000000
                                                        15:2 per failing macro
==========================  ============  ============  ==========================  ================

Bits 2 to 7 flag the input buffer banks 0 to 5, bits 8 to 11 the T
candidate banks of slots 0 to 3, and bits 12 to 15 the H candidate banks.
A failing input buffer bank 3 reads 0x00000023, and a failing H bank of
slot 2 reads 0x00004003. STATUS reads alike after a pass and a fail.

The run takes 647 core cycles: two in the synchronizer, one to start, 640
for the March C- operations over 64 addresses, three for the last read and
compare and one for the result. In the sign-off bench every BIST run took
647 cycles, the runs with a failing macro included. A rise of
``bist_start`` just before a core edge can be taken one edge later, giving
648.

11 Estimates and open points
============================

The following items rest on estimates or stay open.

- The macros have typical timing views only. Their corner margins in
  section 5.4 are estimates, made with the flow's extraction.
- The macros' power and the IR drop use the specification's power
  estimates for them.
- The timing models carry no on-chip variation, and their longest
  clock-to-output figures leave out the last wire, by at most 6.5 ps
  (section 5.3).
- The worst hold slack inside the block is +7.1 ps at FF, on scan paths.
  The chip's flat timing must check them.
- No ATPG was run, and capture is covered by the argument of section 9, not
  by a constraint.
- Three mutants of the testbench run survive. They are listed in the record
  of run 003.
- signoff/pending is empty.

12 Release 2.0 L=8 derivative
=============================

The derivative ``thebe_tce_l8`` has the ports, registers and modes of
release 1.1 in an outline of its own, with eight lanes and one code every
128 cycles. It is release 2.0, commit b40021f. It was signed off in run
013 (``SIGNOFF PASS thebe_tce_l8: 30 passed``), with the inputs of commit
becf90a, and every figure below comes from that run. The release run of
release 2.0, run 014, rebuilt run 013's databases and views byte for byte
(GDS and SPEF but their date stamps) and ended with ``SIGNOFF PASS
thebe_tce_l8: 31 passed``, the recorded figures compared. The identifier register reads 0x54434502 at both lane
counts, so software cannot tell L from the block. The chip's own
configuration must give it.

12.1 Outline and pins
---------------------

The die is 198.72 x 125.28 um (24,895.6 um2) with a core of 194.40 x
120.96 um, and 51.5% of the core is taken at the floorplan. The keep-out
keeps its size and rules (section 3) in the north-east corner, at x 181.72
to 198.72 um and y 108.28 to 125.28 um. Every port keeps its edge, order
and layer from release 1.1. Its offset is the release's scaled by the ratio
of the edge lengths and put on its layer's track, as the pin order
``constraints/thebe_tce_l8.pins`` gives it. The derivative's committed
views are under ``views/l8/`` and are built by ``make LANES=8 views``
under ``build/views_l8``.

12.2 Clocks
-----------

The mean clock arrival at the registers and the skew among the port
registers are given in the following table, from sign-off's clock check.
The chip balances its own tree to the mean arrival, which the port budgets
count from.

============  ======  ================  =====================
Clock         Corner  Mean arrival      Port register skew
============  ======  ================  =====================
``core_clk``  SS      257.2 ps          17.3 ps
``core_clk``  FF      153.9 ps          10.6 ps
``reg_clk``   SS      75.4 ps           1.5 ps
``reg_clk``   FF      43.7 ps           1.2 ps
============  ======  ================  =====================

Sign-off measured 38.7 ps of clock skew between launching and capturing
registers and 33.0 ps of clock pin slew at TT.

12.3 Port timing and models
---------------------------

The port budgets are those of section 5.1. The Liberty models at SS and FF
and their min-delay companions are in ``views/l8/`` and are read as section
5.2 describes. What they give at the worst port of each interface is listed
in the following table, from the model check of run 013, with the block's
own timing under its 5% derates beside it.

==========  ===============================  ==========  ===========  ==========  ===========
Interface   Figure                           Model, SS   Block, SS    Model, FF   Block, FF
                                                         with OCV                 with OCV
==========  ===============================  ==========  ===========  ==========  ===========
tile        input setup                      229.4 ps    262.1 ps     112.4 ps    131.5 ps
tile        input hold                       147.8 ps    164.7 ps     106.5 ps    117.0 ps
tile        ``tile_ready``, longest          621.8 ps    657.4 ps     360.6 ps    383.4 ps
tile        ``tile_ready``, shortest         515.2 ps    489.4 ps     312.6 ps    296.9 ps
code        ``code_ready`` setup             81.7 ps     106.7 ps     24.3 ps     38.7 ps
code        ``code_ready`` hold              105.3 ps    124.2 ps     81.1 ps     92.0 ps
code        outputs, longest                 512.9 ps    543.0 ps     274.9 ps    295.5 ps
code        outputs, shortest                346.0 ps    328.7 ps     202.1 ps    192.0 ps
register    input setup                      256.0 ps    273.2 ps     128.3 ps    137.7 ps
register    input hold                       15.3 ps     20.7 ps      14.7 ps     17.8 ps
register    outputs, longest                 281.6 ps    296.5 ps     138.7 ps    146.5 ps
register    outputs, shortest                205.6 ps    195.3 ps     110.7 ps    105.2 ps
reset       recovery, worst                  -58.3 ps    -54.3 ps     -35.1 ps    -32.5 ps
BIST        ``bist_start`` setup             -201.2 ps   -189.0 ps    -130.0 ps   -122.3 ps
BIST        ``bist_done``, ``bist_fail``,    462.0 ps    486.3 ps     253.4 ps    267.4 ps
            longest
scan        ``scan_out``, longest            637.5 ps    670.0 ps     376.9 ps    396.4 ps
scan        ``scan_out``, shortest           270.7 ps    257.1 ps     141.0 ps    134.0 ps
==========  ===============================  ==========  ===========  ==========  ===========

The ``code_ready`` setup time is 100 ps shorter than release 1.1's at SS,
because ``code_ready`` now selects between two precomputed occupancy counts
(block specification, section 17.11). The macro paths have typical views
only. ``make LANES=8 macro-corners`` estimates them with the kit's scaled
ratios at +41.1 ps of setup at SS and +21.7 ps of hold at FF in func,
against +67.9 ps and +9.1 ps under the sign-off constraints. Both are
estimates until the macros have views at SS and FF.

Release 2.1 on main, not yet signed off, leaves the BIST active flop free
in its functional constraints as section 5.5 describes. The worst path from
the flop to each kind of load is given in the following table, from run
016 with sign-off's parasitics, setup at SS and hold at FF.

=======================================  ========  ========
Load                                     Setup     Hold
=======================================  ========  ========
``tile_ready`` port (400 ps budget)      +188.2    +164.3
ingress occupancy                        +271.7    +202.5
STATUS bit 9 read data                   +704.1    +63.9
macro clock gate enables                 +291.7    +137.7
macro enable, address and write data     +82.3     +23.4
any endpoint                             +82.3     +23.4
=======================================  ========  ========

Release 2.0's constraints and views, at its commit b40021f, hold the flop
by case analysis, so its release sign-off did not time these paths. Run 016
rebuilt release 2.0 and timed it with the functional constraints of main.
Every path from the flop met, the worst by +111.7 ps of setup at SS and
+32.9 ps of hold at FF, and sign-off's slack check passed. A chip that
integrates release 2.0 removes the case analysis on ``bist_active_reg/QN``
from that release's func SDC view.

12.4 Power, IR drop and heat
----------------------------

At the L=8 workload (128 cycles a block) the block takes 58.9 mW at TT, of
which 29.5 mW are the macros' power estimates and 6.1 mW the clock tree.
The static IR drop is 0.90% on VDD and 0.93% on VSS, both worst at a macro.
The power density in 10 um tiles, with the macro estimates added, is shown
in ``runs/013_l8_power_map.png``, and the logic alone in
``runs/013_l8_power_map_logic.png``. The hottest tiles are given in the
following table.

=============================  ==============  ========  ================
Tile                           Centre          W/mm2     From keep-out
=============================  ==============  ========  ================
hottest, a candidate-bank      (45, 35) um     10.9      155 um
macro (estimate)
hottest logic, tile buffer     (25, 95) um     3.31      157 um
write data registers
hottest lane tile              (185, 35) um    2.56      73 um south
lane tile nearest the          (155, 95) um    2.24      30 um
keep-out
=============================  ==============  ========  ================

The macro columns are the hottest only because of their power estimate,
three quarters of which is the macro model's fixed leakage. The lanes and
the compare tree fill the east region up to the keep-out and take 14.8 of
the 29.3 mW of logic power, so the keep-out sits at the corner of the
largest warm area. The hottest logic tile, however, is in the west channel
between the input-buffer macros, 157 um from the keep-out. A thermal sensor
in the keep-out reads the lane array and not the block's hottest point.

12.5 Scan
---------

The derivative's 9,589 scan flops are stitched into 16 chains by the rules
of section 9. Their clocks and lengths are given in the following table,
with the polarity at ``scan_out`` that the shift simulation of the final
netlist measured.

==========  ============  =======  ==========
Chain       Clock         Flops    Output
==========  ============  =======  ==========
0 to 13     ``core_clk``  636      true
14          ``core_clk``  630      true
15          ``reg_clk``   55       inverted
==========  ============  =======  ==========

The procedure of section 9 applies with 636 shift clocks in step 3 instead
of 500. The count is given in the hand-off view ``views/l8/thebe_tce.shift``
as ``shift_clocks 636``. The 500-clock procedure of releases 1.0 and 1.1
leaves 136 flops of each of chains 0 to 13 unloaded and must not be used.
The shift simulation (``make LANES=8 scan-sim``) reads the count from that
view and fails on any chain longer than it. Every scan input and output
meets hold in shift by at least 7.9 ps at TT and FF.

Release 2.1 on main, not yet signed off, adds 170 flops for its clock
gating, so chains 0 to 13 hold 647 flops and chain 14 646, and
``views/l8/thebe_tce.shift`` gives ``shift_clocks 647``. Release 2.0's
views, with 636, stay at its commit b40021f.

12.6 Open items and estimates
-----------------------------

- No ATPG was run on the derivative.
- The macro timing and power figures are estimates (sections 12.3 and
  12.4).
- The hottest logic tile is not beside the thermal sensor keep-out
  (section 12.4).
