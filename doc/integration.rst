.. ============================================================================
.. integration.rst
.. Thebe-TCE integration notes and test procedures
.. ============================================================================

==============================
Thebe-TCE integration notes
==============================

1 Hand-off views
================

The views handed to chip integration are built by ``make views`` from the
routed database and listed in the following table. None of them is committed.
Each is rebuilt from the committed sources and the installed tools.

=====================  ===========================================  ==================================
View                   File                                         Source
=====================  ===========================================  ==================================
layout                 ``build/views/thebe_tce.gds``                routed database, kit cells merged
abstract               ``build/views/thebe_tce.lef``                routed database
timing, slow corner    ``build/views/thebe_tce_SS.lib``             routed database, SS, one session
timing, fast corner    ``build/views/thebe_tce_FF.lib``             routed database, FF, one session
netlist                ``build/views/thebe_tce.v``                  scan-inserted, routed
parasitics             ``build/views/thebe_tce_SS.spef`` and FF     routed database
constraints            ``build/views/thebe_tce_func.sdc``,          each mode's SDC with its sourced
                       ``_bist.sdc`` and ``_shift.sdc``             files, written by OpenSTA
pin order              ``build/views/thebe_tce.pins``               routed database, equal to the
                                                                    committed pin order
=====================  ===========================================  ==================================

The outline is fixed at 177.12 x 112.32 um, and the pin order is a committed
source, ``constraints/thebe_tce.pins``. It gives each port's interface, edge,
order along the edge, offset from the die's south-west corner and layer. The
floorplan places every port from it, and sign-off checks that the pin view
of the final layout equals it, so the pins stay where they are when the
netlist or the flow changes. A change of the pin order is a change of that
file, made with the chip's floorplan.

The timing views are written from an SDC without ``set_driving_cell``, each
corner in a session of its own, so that the fast view keeps the fast
clock-to-output.

The block's worst hold slack is +7.1 ps at FF in run 007, on a scan path
from one flop's output to the next flop's scan input. Flat timing at the
chip level can read hold inside a block a few ps worse than the block alone,
so the chip's own flat timing run must check these paths.

The macros have typical timing views only, and sign-off derates their delays
by 10% at every corner. ``make macro-corners`` estimates the paths into and
out of the macros with the macro arcs and checks scaled by the ratios of
the kit's own flop instead (clock-to-output 1.50 at SS and 0.70 at FF, setup
1.54 at SS, hold 0.75 at FF). The margins that it gives on run 007 are
listed in the following table, with the sign-off constraints' figures.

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

2 Supplies
==========

``VDD`` and ``VSS`` are pins on M9. The block's grid has M1 and M2 rails, M5
and M6 straps, which also cross every macro to join its M4 supply pins, and
M7, M8 and M9 straps across the block. Each layer joins the next one up
through its own via array. The static drop limit of 2.5% per rail is the
block's own share. A drop at the chip level adds to it.

3 Memory BIST procedure
=======================

BIST is run from the pins as follows.

1. Hold ``test_mode`` and ``scan_en`` low, with both clocks running and both
   resets released.
2. Raise ``bist_start``. It may stay high until ``bist_done`` rises or be
   pulsed for at least two core cycles.
3. Wait for ``bist_done``. A run ends well within 2,000 core cycles of the
   rise of ``bist_start``.
4. Read ``bist_fail``, or read the BIST register (0x0010) for the
   per-macro flags.
5. Lower ``bist_start`` before the next run. Only a new rise starts one.

A BIST start discards every block before its last accumulate. Tiles must be
offered again after the run. The DISCARDED field of STATUS counts them.

4 Scan procedure
================

Scan uses 16 chains of at most 800 flops. Chains 0 to 14 shift on
``core_clk`` and chain 15 on ``reg_clk``, both at 100 MHz in shift. The
procedure is as follows.

1. Raise ``test_mode``. The reset synchronizers are bypassed, so
   ``core_rst_n`` and ``reg_rst_n`` act directly.
2. Hold both resets high and raise ``scan_en``.
3. Shift the pattern in on ``scan_in`` while reading ``scan_out``, one bit
   per clock, for the length of the longest chain.
4. Lower ``scan_en`` for one capture clock, then shift again.

The scan flops have only an inverted output, so a chain inverts at each flop
and a pattern reaches ``scan_out`` inverted once for every flop it passes.
The chain lengths and the order of flops are written to
``build/thebe_tce/4_place.scan`` by the stitching step. ``make scan-sim``
shifts a pattern through every chain of the final netlist and checks each
length and polarity.
