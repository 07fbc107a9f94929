.. ============================================================================
.. 007_closure.rst
.. Pin order, input register and macro corner margin
.. ============================================================================

====================================================
Run 007: pin order, input register and macro corners
====================================================

1 Changes
=========

Run 007 rebuilt the block from synthesis with the flow of commit c6d9a26 and
the RTL of commit 762b262. ``make gds views THREADS=8`` built it in the
development build folder, and ``signoff run signoff/thebe_tce.toml -j 12
--record`` judged it. Every stage signature was checked afterwards against
the sources of commit c6d9a26, and all of them matched.

The pin order is now a source, ``constraints/thebe_tce.pins``. It was written
once by ``scripts/pin_order.tcl`` from the placement of run 006, and lists
each signal port's interface, edge, order, offset and layer. The floorplan
places every port from it and stops on a port that the file leaves out, on a
row that names no port, and on a pin that does not land where listed
(``make pin-order-fails`` shows the first two). Placement no longer moves the
pins. The die also stays at its size at RTL freeze, because the pin order
depends on it: the smaller netlist of this run would have given
176.256 x 111.780 um at 52%, and the floorplan reports that as
``die_at_target``.

Run 006's worst setup paths all ran from ``tile_valid`` into the tile
register, whose 408 flops took ``tile_valid and tile_ready`` as their load
enable (+9.0 ps at sign-off). The excerpt from run 006's report shows where
the time went. The enable passed a 126-load buffer and a two-level mux cone
ahead of every flop:

::

    400.0  645.8 v input external delay
     27.3  683.9 v input1210/Y (BUFx2_ASAP7_75t_SL)
     62.5  769.8 ^ _56292_/Y (NAND2x2_ASAP7_75t_SL)
    115.9  951.7 ^ place5643/Y (BUFx10_ASAP7_75t_SL)      126 loads
    161.1 1112.8 ^ _56893_/Y (OA21x2_ASAP7_75t_R)
     34.0 1146.8 ^ _56894_/Y (OA21x2_ASAP7_75t_R)
            6.7   slack (MET)

The tile and tag registers are read only in the cycle after an accepted
transfer, qualified by ``input_valid_q``. They now load on every cycle and
have no reset, so ``tile_valid`` drives one flop (commit 762b262). The
bench, coverage and mutants passed on the changed RTL before layout, with
the same three mutant survivors as run 003, and sign-off's gate-level runs
and equivalence passed on this run's netlists. The change took 926 cells
out of synthesis (51,733 to 50,807 by sign-off's count) and raised the
workload power by 0.8 mW, since the register now follows the tile port on
every cycle.

2 Stages
========

The figures by stage are given in the following table. Slack is the flow's
own, at SS for setup and at FF for hold.

=====================  ==============  ============  ==================================
Stage                  Setup at SS     Hold at FF    Other
=====================  ==============  ============  ==================================
placement              -10.4 ps                      50.8% at the floorplan
tree, before repair    -32.1 ps        -25.9 ps
tree, after repair     +0.2 ps         +7.4 ps       716 hold buffers
global route           -2.9 ps         +10.0 ps      overflow 0, 8 more hold buffers
detailed route                                       0 router markers
ECO, extracted         +9.7 ps         +7.1 ps       no swap needed
=====================  ==============  ============  ==================================

The tree stage took 716 hold buffers at the 10 ps margin, against 479 in
run 006. The rest of the flow is unchanged, so the difference comes from
the new placement, which no longer starts from a placement made to set the
pins. The 2.9 ps left at global route sat on ``code_ready`` to
``occupancy[6]_reg``, and detailed routing with extraction left the path
with 32.9 ps.

3 Sign-off
==========

The sign-off command ended:

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 98 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS thebe_tce: 30 passed; not applicable: frozen, antenna, levels, record

``rebuilt`` compared the pin view of the final layout with the committed pin
order and found them equal, and ``goals`` passed the outline goal (19,894 of
at most 19,900 um2). ``faults`` planted the six bad inputs of the project's
own checks in copies of the project and caught each of them:

::

    pass pin_order_moved: caught by rebuilt:constraints/thebe_tce.pins: differs from build/views/thebe_tce.pins
    pass code_valid_reset: the command exited with 1 and printed 'FAIL code_valid'
    pass rotated_macro: the command exited with 1 and printed 'FAIL macros'
    pass slvt_share: the command exited with 1 and printed 'FAIL slvt_share'
    pass late_code_load: the command exited with 1 and printed 'FAIL code latency max 9 over limit 8 cycles'
    pass cut_scan_chain: the command exited with 1 and printed 'FAIL chain  7'

The project's own checks passed on the same database: the floorplan check
(0 failing, 648 pins on their edges and layers, SLVT 0.18%), scan shift on
the final netlist (16 of 16 chains), the four-state reset simulation (5 of
5 outputs) and the code latency (5 cycles on all 40 codes, limit 8). The
main figures are given in the following table.

=========================  =======================  =======================
Figure                     Run 006                  Run 007
=========================  =======================  =======================
setup slack, worst         +9.0 ps (func, SS)       +9.7 ps (func, SS)
hold slack, worst          +3.9 ps (FF)             +7.1 ps (FF)
clock skew                 37.1 ps                  35.0 ps
clock pin slew at TT       30.7 ps                  31.0 ps
port skew                  23.0 ps                  21.0 ps
DRC and router markers     0 and 0                  0 and 0
static IR drop             0.93% (VSS)              0.93% (VSS), 0.86% (VDD)
power, workload            48.2 mW                  49.0 mW
cell area                  7,218 um2                7,156 um2
wire length                287,595 um               287,218 um
SLVT share                 0.34%                    0.18%
die                        177.12 x 112.32 um       177.12 x 112.32 um
=========================  =======================  =======================

4 Port slack
============

Every pin stands where it stood in run 006, since the pin view equals the
pin order written from that run. The worst slack of each interface is given
in the following table, from ``make worst-paths`` on each run's final
database with the parasitics that sign-off extracted. The budgets are the
SDC's external delays (400 ps on the tile port, 500 ps on the code port and
1,800 ps of the 4,000 ps register clock on the register port).

=============================  =========  =========  =========  =========
Interface                      Setup 006  Setup 007  Hold 006   Hold 007
=============================  =========  =========  =========  =========
west, tile inputs              +6.7       +144.7     +9.9       +16.3
west, ``tile_ready``           +132.0     +91.4      +132.1     +144.8
east, ``code_ready``           +33.5      +32.9      +43.7      +31.3
east, code outputs             +234.8     +229.9     +59.4      +60.9
south, register inputs         +1,819.5   +1,818.9   +8.9       +9.9
south, register outputs        +1,947.6   +1,931.5   +58.0      +58.6
=============================  =========  =========  =========  =========

The west inputs gained 138 ps of setup from the input register change.
Block setup and hold slack did not get worse, but four port figures did.
``tile_ready`` lost 40.6 ps of setup. Its path runs from the core reset
synchronizer through the reset's inverter tree, and an ``AND2x2`` there now
drives 11.7 fF with a 100 ps slew, where run 006 placed the gates closer to
the port. ``code_ready`` lost 12.4 ps of hold and the register outputs
16.1 ps of setup. Each of these still leaves more than 30 ps inside its
budget. The flow repairs no path that already meets its constraint, so
port slack above zero moves with every placement.

5 Worst paths
=============

The excerpts are in ``runs/007_worst_paths.txt``, written by ``make
worst-paths``. The bist reports equal the func ones, because the core paths
are the same in both modes. The paths are as follows.

Setup at SS, func and bist:

1. ``u_cluster.pixel_now[17]_reg`` to ``u_cluster.sum_axis0_q[13]_reg``,
   +9.7 ps. The cluster generator's projection sum is a ripple adder, and
   seven ``MAJx2`` carry stages take 359 ps of the 902 ps path. The capture flop is
   also clocked 39 ps before the launch flop (less 13 ps of reconvergence
   credit). A faster adder structure in synthesis, or the two registers on
   one leaf, would each recover most of that.
2. ``sel_block_id[2]_reg`` to ``code_tag[23]_reg``, +12.6 ps. The select of
   the 64-entry tag FIFO fans out through an inverter and two buffers of 55
   and 61 loads, and reaches the mux tree 389 ps after its clock. A decoded select registered a cycle
   earlier, or a copy of the select register for each half of the FIFO,
   would remove most of the tree.
3. ``u_cluster.pixel_now[17]_reg`` to ``u_cluster.sum_axis0_q[11]_reg``,
   +15.3 ps, the same adder as the first path.

Hold at FF, func and bist: the three worst are scan paths from ``QN`` to
the next flop's ``SI`` with no cell between them, where the capture clock
arrives 28 to 36 ps after the launch clock because the two flops sit on
different leaves (``cand_rd_data[263]_reg`` +7.1 ps, ``buf_wr_data[382]_reg``
+7.2 ps, ``planar_error[12]_reg`` +7.7 ps). Ordering each chain by clock
leaf when it is stitched would remove that skew, rather than adding delay
cells later.

Interfaces against their budgets, func:

- West inputs: ``tile_valid`` to ``occupancy[6]_reg``, +144.7 ps at SS. The
  port buffer (``BUFx2``) drives 14.3 fF with a 98 ps slew, then the
  occupancy increment takes 284 ps. A larger port buffer is the next step.
  At FF, ``tile_data[85]`` to ``buf_wr_data[85]_reg``, +16.3 ps of hold.
- West ``tile_ready``: +91.4 ps at SS, through the reset tree as described
  in section 4. A buffer to split the reset net ahead of that gate, or a
  repair margin on port paths, would restore run 006's figure.
- East ``code_ready``: to ``occupancy[6]_reg``, +32.9 ps at SS, now the
  tightest port path. The code port is on the east edge and the occupancy
  counter in the west region, so about 90 ps of the path is one wire across
  the die. Registering the release of a buffer entry at the output, which moves
  the counter's decrement one cycle later, would take that wire off the
  port path. That is an RTL change, and it was not made here.
- East code outputs: ``code_data[46]_reg`` to its pin, +229.9 ps at SS. The
  register drives its pin through an ``INVx1`` and the port buffer. At FF,
  ``code_data[25]`` has +60.9 ps of hold.
- South register inputs and outputs have 1,819 and 1,932 ps of setup left.
  Their hold is the tightest of the block's ports: ``reg_addr[2]`` to
  ``acc_addr[2]_reg`` +9.9 ps at FF, with the input at 0 ps of minimum
  delay.

6 Macro paths at the corners
============================

``make macro-corners`` times every path that starts or ends at a macro pin
with the macro's arcs and checks scaled by ratios derived from the kit's
``DFFHQNx1_ASAP7_75t_R`` at TT, SS and FF (mean over each 7 x 7 table). It
is an estimate outside sign-off, and it uses the flow's own extraction. The
ratios and the results are given in the following tables.

========================  =======  =======
Ratio to TT               SS       FF
========================  =======  =======
clock-to-output           1.5010   0.7012
setup                     1.5357
hold                               0.7495
========================  =======  =======

=====  ======================  ====================  ==================
Mode   Macro paths             Sign-off SDC          Scaled estimate
=====  ======================  ====================  ==================
func   setup at SS, worst      +75.1 ps              +48.3 ps
func   hold at FF, worst       +8.8 ps               +21.3 ps
bist   setup at SS, worst      +248.8 ps             +222.0 ps
bist   hold at FF, worst       +13.5 ps              +26.0 ps
=====  ======================  ====================  ==================

No macro path fails under the scaled timing, so nothing was changed for it.
The worst setup path under the estimate runs from ``search_id[0]_reg`` to
the read enable of candidate bank 7, where the scaled setup check (77 ps
against 50) takes 26.8 ps. Hold improves under the estimate, because the
hold check shrinks from 50 to 37.5 ps while the write data arrives from
flops of the kit. The worst hold path is the tile write data into bank 0
(``buf_wr_data[1]_reg``). On run 006's database the estimate gave +56.1 ps
of setup and +16.4 ps of hold in func. The script also checks, on four macro
paths in each run, that the derates took effect.

7 Pictures
==========

The pictures are written by ``make pictures`` from this run's databases.
``doc/layout.png`` shows the routed block with every standard cell coloured
by unit. The congestion picture below comes from a fresh global route of
the clock tree stage's placement with the flow's layer settings, and shows
each GCell's demand over its free tracks: a mean of 26%, 121 GCells over
80% and none over 100%. The hottest column runs down the channel shared by
the two columns of candidate banks. The macros read high because only the
layers above them are free.

.. image:: 007_congestion.png

The clock tree picture shows the core_clk tree by level (420 buffers,
6 levels, 28 clock gates) and the register clock's small tree in the south.

.. image:: 007_clock_tree.png

8 Runs that stopped
===================

Two earlier attempts of this run, on uncommitted scripts, stopped before
routing. The first floorplan (007a) stopped on the new pin check, with
``code_data[0]`` half a database unit off the east edge: ``place_pin``
centres the shape on the given location, and the M6 pin is 69 units deep.
The pins are now placed with ``-force_to_die_boundary``, and the check
compares every pin with its row after placing. The next attempt (007b) was
stopped by hand during placement, after a change to ``flow/common.tcl``
that would have made make rerun the stage in any case.

9 Clean checkout
================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` then ran on a fresh clone of
commit ef1fc42, with an empty build folder and an empty HOME. That commit
holds this record's documents and a stricter check of the pin order file's
header, which changes no result. The clone rebuilt the block from synthesis
in 60 minutes, with every stage summary equal to run 007's, and ended:

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 91 s
    SIGNOFF PASS thebe_tce: 30 passed; not applicable: frozen, antenna, levels, record

The figures that it recorded equal those in ``runs/signoff.csv`` from run 007,
so the file in the clone was left unchanged. The own checks in the same
target passed: ``check_floorplan: 0 failing``, scan shift 16 of 16 chains,
the four-state reset 5 of 5, the code latency 5 cycles, and the macro corner
estimate with no miss (setup +48.3 ps, hold +21.3 ps in func).

An earlier clean-checkout run of commit 1b7a8fa (007c) was stopped by hand
during routing once commit ef1fc42 had replaced it. Its stage summaries up
to the clock tree equalled run 007's.

10 Not run
==========

Of the hand-off views only the pin view is compared with a committed copy.
The LEF, Liberty, SPEF and netlist of the clean checkout were not compared
with those of run 007. The scan chains were shifted in simulation only, and
no ATPG was run. The macro paths are still estimates in both tables of
section 6, since the macros have no SS or FF views.
