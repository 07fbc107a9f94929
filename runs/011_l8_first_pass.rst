.. ============================================================================
.. 011_l8_first_pass.rst
.. First full pass of the L=8 derivative
.. ============================================================================

=======================================
Run 011: L=8 derivative, first pass
=======================================

1 Run
=====

Run 011 built the derivative ``thebe_tce_l8`` from synthesis to GDS and
views with ``make LANES=8 ... THREADS=8`` on the sources of commit 09b7bdd.
The sources are release 1.0's RTL and bench with ``eco/hold.patch`` applied
and ``tce_pkg::LANES`` set to 8. No RTL change of the derivative's own was
made, so it has no patch beside the HOLD patch. The stages took 1.4 minutes
for synthesis, 12.3 for floorplan, grid and placement, 11.9 for the clock
tree, 46 for routing and 12 for the closing ECO, fill, GDS and views. The
sign-off configuration is ``signoff/thebe_tce_l8.toml``.

2 Synthesis and outline
=======================

The derivative was synthesized with the release settings (Yosys, SS, RVT
and LVT). Its figures are given in the following table beside those of
release 1.0.

=====================================  ============  ============
Figure                                 L=4 (1.0)     L=8
=====================================  ============  ============
cells in all                           50,821        70,730
logic cells, buffers and ties aside    46,092        64,755
flops                                  7,566         9,603
clock gates                            28            28
cell area                              8,541.7 um2   10,988.3 um2
=====================================  ============  ============

A trial floorplan on a 220.32 x 140.40 um die reported the outline that
52% gives as ``die_at_target`` 198.288 x 125.550 um, counting scan twins,
three hold buffers on each of the 932 switching macro inputs and the
keep-out. The core was then set to 194.40 x 120.96 um, 90 by 56 steps of
the 2.16 um macro grid, which holds the same area at 1.607:1. With the
2.16 um margin the die is 198.72 x 125.28 um (24,895.6 um2), and the
floorplan stage reports 51.39% utilization. The regions took their widths
from their own areas at 52%, as the following table shows.

=============  ==========  ==================
Region         Area (um2)  Width or height
=============  ==========  ==================
west           2,201.7     41.04 um wide
middle         1,410.8     36.48 um wide
east           7,735.1     116.88 um wide
south strip    729.8       7.29 um high
=============  ==========  ==================

The pin order ``constraints/thebe_tce_l8.pins`` was generated from the
release's by ``scripts/derive_pin_order.py`` for this die, before
placement. The floorplan check, its two failing cases and the pin order
cases passed on the placed database (``make LANES=8 check-floorplan
check-floorplan-fails pin-order-fails``).

3 Placement
===========

Placement ended at -20.1 ps of setup at SS (TNS -38.8 ps, 6 endpoints),
inside the -50 ps checkpoint, so no change was made for it. The failing
endpoints are two ``occupancy`` bits, two ``sum_axis0_q`` bits of the
cluster generator and two ``chosen_distance`` bits of lane 6, all under
21 ps. ``make LANES=8 named-paths`` timed the derivative's named risks on
the placed database and again on the final one with sign-off's SS
parasitics, as the following table shows (func, SS, ps, no OCV derate).

=================  ========================================================  ======  =====
Risk               Worst path                                                Placed  Final
=================  ========================================================  ======  =====
tag read           ``sel_block_id[2]_reg`` to ``code_tag[16]``/``[23]_reg``  +20.1   +43.9
entry release      ``code_ready`` to ``occupancy[6]_reg``                    -20.1   +1.1
lane broadcast     ``bc_*_reg`` to ``g_lane[*]`` registers                   +258.4  +181.6
compare tree       lane ``res_error`` to ``u_compare.level_index``           +13.4   +18.6
=================  ========================================================  ======  =====

The tag read is wider than at L=4 (+12.6 ps) rather than narrower, and
both the broadcast and the compare tree met with room. The entry release
is the derivative's worst path at every stage. It runs from the east pin
through the packer's accept gate and about 300 ps of the seven-bit
occupancy update in the west, after a 500 ps input budget. The layout
picture shows a strip of ingress and tile-buffer cells along the north
edge, above the macros and into the east region.

The lanes were not held in two rows. The timing-driven placer spread them
over the east region by their connections, and their flop centroids
(``scripts/lane_places.tcl``) lie between x 99 and 159 um and y 23 and
88 um. The broadcast registers sit at x 69 um in the middle region, and
the compare tree and packer beside the east pins in the south-east, with
the planar fitter west of them. This pass kept that arrangement because
every lane path met at placement. One trial, outside the flow, put each
lane's flops in a group with a fence of a quarter of the east region's
width, lanes 0 to 3 in the south half and 4 to 7 in the north half, on the
grid database. For the cells outside the groups the global placer counted
the fenced area as taken (3,447 dummy instances, 16,599 um2 of fixed area)
and stopped with ``[ERROR GPL-0301] Utilization 165.368 % exceeds 100%``,
because the lanes' logic cells, which carry no lane name, had been left
outside the groups. Fences for the rows need every lane
cell in its group and a band for the compare tree between them, which
this pass did not build.

4 Clock tree and routing
========================

The clock tree reached 9,617 clock pins of ``core_clk`` and ``reg_clk``
in 7 levels, with 566 buffers and the 28 macro clock gates hung on
branches. After it, func gave -43.5 ps of setup at SS (TNS -84.8 ps) and
+8.6 ps of hold at FF, with 774 hold buffers. Global routing had no
overflow and used 20% of the M2 to M7 tracks. The congestion picture
peaks in the middle channel between the candidate-bank columns, at 70 to
90% of the free tracks, and 130 GCells lie over 80%. The routing stage
took 46 minutes and ended with 0 violations and no antenna net. Its
figures on global-route parasitics were -50.1 ps of setup at SS and +10.1 ps of hold
at FF. On extracted parasitics the closing ECO stage found -8.3 ps, and
two threshold swaps brought it to +1.1 ps.

``make LANES=8 pictures`` drew the layout with cells by unit from the
final database (``runs/011_l8_layout.png``) and the congestion from a
fresh global route of the clock tree stage's placement
(``runs/011_l8_congestion.png``). ``make LANES=8 worst-paths`` wrote the
worst paths of the final database with sign-off's parasitics, and its
excerpt is ``runs/011_l8_worst_paths.txt``.

5 Sign-off
==========

``signoff run signoff/thebe_tce_l8.toml -j 8`` ran on the final database
in 22 minutes. The run that first found the misses ended as follows.

::

    FAIL  slack        59 of 63 items passed, 494 s
            fail setup/func/SS: -0.000237 ns (at least 0), code_ready to occupancy[6]_reg/D
            fail setup/bist/SS: -0.000237 ns (at least 0), code_ready to occupancy[6]_reg/D
            fail hold/shift/TT: -0.002155 ns (at least 0), scan_in[6] to cand_rd_data[59]_reg/SI
            fail hold/shift/FF: -0.004325 ns (at least 0), scan_in[6] to cand_rd_data[59]_reg/SI
    ERROR faults       9 of 10 items passed, 182 s
            error pin_order_moved: patch: there is no file tests/faults/pin_order_moved_l8.patch
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL thebe_tce_l8 (not signed off): 28 passed; failed: slack, faults, record; not applicable: frozen, antenna, levels

The derivative's copy of the moved-pin fault had not been written. It was
added as ``tests/faults/pin_order_moved_l8.patch``, the four slack misses
were listed in ``signoff/pending``, and the run was made again on the same
database with ``--record``, which wrote the derivative's figures into
``runs/signoff.csv``. It ended as follows, in 23 minutes.

::

    OPEN  slack        59 of 63 items passed, 561 s
    PASS  faults       10 of 10 items passed, 193 s
    SIGNOFF OPEN thebe_tce_l8 (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, levels, record

The setup miss is the entry release above, 0.24 ps short, and the
project's own report of the same path with sign-off's parasitics gives
+1.1 ps. The hold miss is ``scan_in[6]``, which reaches
the first flop of chain 6 through its port buffer alone, while that
flop's clock arrives 32 ps after the mean clock arrival that the shift
port delays count from. This pass had no closure round, and both misses
are left to the next.

Every other check passed. The bench passed all 16 items at L=8, with 128
cycles per block and BIST in 647 cycles, and the gate-level runs passed
on the synthesized and final netlists from four start states each, with
the ``hold`` run. Equivalence, crossings, DRC (0 violations), LVS, the
grid, the nine rebuilt views and the six goals passed, the die area among
them. All ten planted faults failed as they must in the second run, the
short shift count among them.

The derivative's power and IR drop at the L=8 workload are given in the
following table against the budgets of the specification.

=================================  =============  ==================
Figure                             Run 011        Budget
=================================  =============  ==================
power at the workload, TT          58.5 mW        about 70 mW
of which macro estimates           29.5 mW        27 mW at L=4
of which clock tree                6.1 mW
static IR drop, VDD                0.89%          2.5%, about 1.5%
static IR drop, VSS                0.92%          2.5%, about 1.5%
clock pin slew at TT               36.1 ps        60 ps
port register skew, ``core_clk``   12.3 ps (SS)   50 ps
=================================  =============  ==================

Power is 9.5 mW over release 1.1's 49.0 mW. The logic's share, without
the macro estimates, rose from about 22 mW to 29.0 mW, a third more rather
than the doubling that the budget assumed, and the cause was not analysed.
The worst drop lies at an input-buffer macro for VDD and a candidate-bank
macro for VSS, not over the lanes.

6 Own checks
============

The project's own checks were run on the final database and netlist, with
the results in the following table.

====================================================  ===========================================================
Check                                                 Result
====================================================  ===========================================================
``make LANES=8 model-check``                          SS and FF models agree at 600 ports, largest -7.42 and
                                                      -8.37 ps
``make LANES=8 check-floorplan`` (final database)     PASS on every item, SLVT 0.25%, regions 50.2 to 58.3%
``make LANES=8 scan-sim``                             PASS, shift count 636 covers the longest chain, 16 of 16
                                                      chains measured at their lengths and polarities
``make LANES=8 scan-sim-short-count-fails``           fails on 635 clocks, on chains 0 to 13, as it must
``make LANES=8 scan-sim-fails``                       fails on the cut chain 7 alone, as it must
``make LANES=8 xreset-sim``                           5 passed, 0 failed
``make LANES=8 code-latency``                         PASS, latency 5 of the 8 allowed
``make LANES=8 macro-corners``                        func and bist macro paths meet the scaled estimate
====================================================  ===========================================================

7 Open items
============

- Setup -0.24 ps at SS in func and bist, ``code_ready`` to
  ``occupancy[6]_reg``, and hold -4.3 ps at FF in shift on ``scan_in[6]``
  (``signoff/pending``).
- The lanes are not placed in two rows of four around the broadcast, and
  the broadcast registers lie in the middle region.
- No ATPG was run. The lane tests of run 011m were run on the RTL only.
