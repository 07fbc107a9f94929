.. ============================================================================
.. 013_l8_closure.rst
.. Closure of the L=8 derivative to sign-off
.. ============================================================================

====================================
Run 013: L=8 derivative, closure
====================================

1 Run
=====

Run 013 rebuilt the derivative ``thebe_tce_l8`` from synthesis to GDS and
views on 8 threads, with the inputs of commit becf90a, and signed it off.
It took three changes over run 011, each at the cause that run 011's
reports gave: the derivative's own RTL patch for the entry release, a hold
repair in the closing stage on extracted parasitics, and a placement region
for the lanes and the compare tree. The stages took 1.1 minutes for
synthesis, 9.0 for floorplan, grid and placement, 49 for the clock tree and
routing (the router was held for 17 minutes more while another session
needed the memory), 23.2 for the closing stage, 9.4 for fill, GDS and
views, and 28.2 for sign-off and the own checks. The settings line that
turns on the closing stage's hold repair was added after routing. Since
only that stage reads it, the earlier stages' signatures were brought up
to the settings file's new content by hand instead of running them again.
The release run rebuilds every stage from a fresh clone.

``signoff run signoff/thebe_tce_l8.toml -j 8 --record`` ended with
``SIGNOFF PASS thebe_tce_l8: 30 passed; not applicable: frozen, antenna,
levels, record``, and every own check passed. ``signoff/pending`` is
empty. The figures before and after are given in the following table.

====================================  ==================  ==================
Figure                                Run 011             Run 013
====================================  ==================  ==================
setup WNS at SS, placement            -20.1 ps            -11.0 ps
setup TNS at SS, placement            -38.8 ps            -59.1 ps
setup WNS at SS, clock tree           -43.5 ps            -0.5 ps
hold WHS at FF, clock tree            +8.6 ps             +7.8 ps
setup WNS at SS, global route         -50.1 ps            0.0 ps
global-route overflow, DRC            0, 0                0, 0
setup WNS at SS, closing stage        +1.1 ps             +5.1 ps
sign-off setup, every mode, corner    -0.24 ps            +5.07 ps
sign-off hold, every mode, corner     -4.33 ps            +7.48 ps
cell area (sign-off)                  9,787 um2           9,853 um2
wire length                           391,479 um          447,993 um
power at the workload, TT             58.5 mW             58.9 mW
static IR drop, VDD and VSS           0.89%, 0.92%        0.90%, 0.93%
clock pin slew at TT                  36.1 ps             33.0 ps
clock skew                            33.6 ps             38.7 ps
port register skew, ``core_clk``, SS  12.3 ps             17.3 ps
SLVT share                            0.25%               0.53%
====================================  ==================  ==================

2 Entry release
===============

Run 011's worst path was ``code_ready`` to ``occupancy[6]_reg/D``: the
500 ps input budget, the port buffer, about 70 ps of wire from the east
pin, and about 250 ps of the seven-bit occupancy update, which took
``code_ready`` at the head of its carry chain (12 cells on the synthesized
netlist). The patch ``eco/thebe_tce_l8.patch`` forms the next occupancy
with and without an entry release from the flops alone and lets the
release select between them last. Both values are kept nets, so that flat
synthesis, which sees the port as early as any flop, cannot fold the
select back into the carry. The following checks were run on it.

==========================================  ==========================================
Check                                       Result
==========================================  ==========================================
``make LANES=8 occupancy-equiv-fails``      equivalence proven (2,435 equivalence
                                            cells), and the proof fails on a release
                                            that ignores the skip after a flush
``make LANES=8 code-ready-depth-fails``     3 cells from ``code_ready`` to each
                                            occupancy D pin, and the unpatched netlist
                                            fails with 12
locked bench at L=8 (sign-off ``bench``,    16 of 16, coverage 100% of lines, mutants
``coverage``, ``mutants``)                  93% and 75% (at least 85 and 70)
four-state reset, code latency              5 of 5 outputs known, latency 5
``make ingress-tests-fails``                passes on the patched sources, fails on
                                            survivor 112 at ``discard_count``
==========================================  ==========================================

The mutant draw on the patched sources left seven survivors: 21, 25, 94,
101, 104 and 105, which run 011m accounts for, and 112, new to this draw,
which inverts ``code_accept`` in the flush branch of the skip register.
The locked bench flushes once while a code is held, which the mutant does
not change. A second flush before that code is accepted then counts the
held code's entry as discarded. The ingress unit test
(``tests/ingress``) drives that double flush against a cycle model written
from the specification, and catches it on every seed.

At placement the worst ``code_ready`` path had +113.4 ps at SS (run 011:
-20.1 ps), and at sign-off every endpoint of ``code_ready`` has at least
+101.5 ps at SS in func and bist, against the aim of release 1.1's +30 ps.

3 Scan input hold
=================

Run 011 missed hold in shift on ``scan_in[6]`` to
``cand_rd_data[59]_reg/SI``. The gap between the flow's view of that path
and sign-off's was measured on run 011's final database, one change at a
time, as the following table shows (FF, ps).

==  ========================================================  =======  ======
#   View                                                      Slack    Step
==  ========================================================  =======  ======
R   routing stage: global-route estimate, flow constraints    +15.65
a   closing stage: flow constraints on its own extraction     -4.74    -20.39
b   as a, with sign-off's SPEF                                -4.74    0.00
b2  flow constraints read after the SPEF, FF alone            -4.33    +0.41
c   sign-off's shift constraints and Liberty                  -4.33    0.00
d   as c, at TT                                               -2.15    +2.18
==  ========================================================  =======  ======

The whole gap is the routing stage's estimate. It put 17.0 fF on the net
from the port buffer to SI where extraction finds 11.6 fF, which with the
slower estimated slew gave 20.4 ps of false hold. The reference of the
shift port delays moves the figure by 0.4 ps and the TT corner is the
easier one, so a repair in shift mode before extraction would not have
closed the path. The flow's extraction matches sign-off's hold slack to
0.01 ps on every endpoint under 20 ps.

``flow/eco_hold.tcl`` now runs in the derivative's closing stage after the
threshold swaps. It adds TT, reads each mode's constraints in a pass of its
own on the extraction, repairs hold at a 5 ps margin without taking setup
under its own, places and routes the changed cells incrementally, extracts
again and times every mode and corner. On run 011's database it added one
HB4xp67 cell ahead of the port buffer and took ``scan_in[6]`` to +63.3 ps
at TT and +42.0 ps at FF. In run 013 the new placement left no hold
endpoint under 5 ps, so the repair added no cell. The stage also swaps
every path under 3 ps of setup at SS to a faster threshold. The swaps
before it stop at zero slack (their margin reaches ``find_timing_paths``
in seconds, so it reads as 0 ps), and the closing stage had reached only
+0.2 ps on a reset path into lane 1, while sign-off read run 011's last
path 1.3 ps below this extraction. After 28 swaps it gave +5.1 ps, and
sign-off +5.07 ps.

Each chain's scan input and output hold slack is given in the following
table from sign-off's own timing tables (``timing/shift/{TT,FF}/sta.tsv``,
read by ``make LANES=8 scan-port-hold``), in ps. Sign-off's ``hold.rpt``
keeps the worst five paths of each group only.

=====  ===============  ===============  ===============  ===============
Chain  scan_in TT       scan_in FF       scan_out TT      scan_out FF
       011 / 013        011 / 013        011 / 013        011 / 013
=====  ===============  ===============  ===============  ===============
0      32.6 / 29.6      14.3 / 12.6      103.9 / 153.8    71.3 / 111.1
1      79.6 / 44.3      61.4 / 38.0      103.6 / 194.3    71.4 / 141.9
2      70.3 / 65.2      52.0 / 41.1      107.5 / 160.9    74.4 / 118.8
3      66.4 / 77.8      49.0 / 55.5      150.1 / 116.5    109.2 / 79.4
4      40.2 / 89.9      28.1 / 71.5      174.1 / 159.6    128.8 / 114.3
5      41.7 / 40.7      29.9 / 30.4      214.4 / 139.9    163.2 / 99.9
6      -2.2 / 84.6      -4.3 / 64.6      159.2 / 199.4    117.5 / 149.6
7      76.6 / 12.8      57.5 / 11.7      173.4 / 160.4    129.8 / 115.3
8      41.7 / 75.7      30.0 / 59.5      219.5 / 184.2    164.7 / 138.2
9      37.3 / 28.3      31.7 / 17.0      176.5 / 155.6    136.0 / 108.7
10     71.3 / 115.0     53.6 / 96.0      170.7 / 209.5    129.0 / 160.6
11     96.2 / 24.6      73.8 / 19.2      238.4 / 163.2    184.1 / 118.8
12     31.5 / 112.2     23.4 / 92.8      236.5 / 249.5    182.8 / 193.7
13     36.5 / 14.6      27.1 / 7.9       229.6 / 190.3    175.4 / 148.8
14     60.4 / 66.3      43.7 / 49.9      161.5 / 171.5    119.2 / 125.5
15     20.5 / 48.4      11.8 / 40.1      182.9 / 129.9    135.4 / 91.8
=====  ===============  ===============  ===============  ===============

4 Lanes and heat
================

In run 011 the cells along the north edge beside the keep-out were the
ingress tag store, 1,536 flops of ``u_ingress.tag_q`` in a strip from x 41
to 180 um at y 106 to 123 um, with 326 of them west of the keep-out. Its
write data comes from the ``tile_tag`` pins on the west edge and its read
goes to ``code_tag`` on the east edge, both at y 90 to 106 um, and the
placer stretched it along the line between them. The tile buffer was not
part of that strip.

Sign-off's power per instance at the workload, with the specification's
macro estimates added as sign-off adds them, was mapped in 10 um tiles by
``make LANES=8 power-map``, first on run 011's database. There the macro
columns were the hottest tiles, at up to 10.9 W/mm2, all but a few percent
of it the estimate of 1.5 mW for each candidate bank. The hottest logic
tiles were an ingress tile in the west channel (2.39 W/mm2) and a lane
tile 68 um from the keep-out (2.38 W/mm2), and the tile south of the
keep-out ranked 46th of 259.

``flow/lane_region.tcl`` therefore holds the lanes' and the compare tree's
flops and cones (40,702 cells) in one region from the top of the east
region down to y 17.82 um, less a 6.48 um column along the east edge for
the packer and the port buffers, through global placement only. The
region takes the members' share of the free core area, so that both sides
were placed at 64.5%. Three trials came first, each judged at placement.
The first formed the region before the scan swap, which makes every flop
anew, so the group lost its 4,594 flops, the rest of the core was held at
78%, and it was stopped. The second, with the group formed after the swap
and the region sized at the placement density alone, placed the members
at 68% and the rest at 60%, and reached -4.5 ps at SS with the tag read
at -0.5 ps. The third, run 013's, reached -11.0 ps with its worst paths
in the planar fitter, whose side of the core is placed denser than in the
second, and the tag read at +9.1 ps. It was kept because both sides are
placed at the same density, and its paths closed in the clock tree stage
(-0.5 ps). Run 013's placement (``runs/013_l8_layout.png``)
has the lanes over the east region up to the keep-out, the compare tree
along the region's east side, the packer in the east column and the
planar fitter in the south-east strip. The tag store now lies in the north
of the west and middle regions.

On the final database the map (``runs/013_l8_power_map.png``, and
``runs/013_l8_power_map_logic.png`` without the macros) gives the hottest
tiles as follows.

====  =============  ==========  =============================  ============
Rank  Tile centre    W/mm2       Content                        From keep-out
====  =============  ==========  =============================  ============
1     (45, 35) um    10.9        candidate-bank macro, all      155 um
                                 but 0.1% its estimate
L1    (25, 95) um    3.31        ``buf_wr_data`` registers and  157 um
                                 ingress logic, west channel
L2    (185, 35) um   2.56        lanes (52%), east column       73 um
L5    (155, 95) um   2.24        lanes (81%)                    30 um
====  =============  ==========  =============================  ============

The lanes are the largest warm area of the die (14.0 of 29.3 mW of logic
power over the east region), and the keep-out lies at its north-east
corner. The hottest logic tile is not beside it: it is the tile buffer's
write data register bank in the west channel. The hottest tiles of all are
the candidate-bank macros, and only because of their power estimate.

5 Power by unit
===============

Power by unit at the workload, from the same maps, is given in the
following table for release 1.0 (run 008's database, L=4) and run 013
(L=8), in mW at TT.

=======================  ======  ======  =======
Unit                     L=4     L=8     Change
=======================  ======  ======  =======
lanes                    6.94    14.00   x2.02
compare tree             0.59    0.85    +44%
clock tree               4.61    6.11    +33%
ingress                  3.01    2.99    0%
cluster generator        1.26    1.62    +28%
planar fitter            0.71    0.97    +37%
search sequencer         0.93    0.93    0%
other logic              1.79    1.87
logic in all             19.84   29.34   +48%
macros, with estimates   29.16   29.51   +1%
total                    49.00   58.85   +20%
=======================  ======  ======  =======

Both workloads encode the same 104 tiles, in 26,932 cycles at L=4 and
13,620 at L=8. Each block costs 1,024 lane cycles at either lane count, so
each lane is as busy as before and the lanes' power doubles with their
number. The rest of the logic runs twice as many blocks a second but rose
by only 11%, because most of its power is the flops' clock pin power,
spent every cycle however often the data moves. The clock tree grew with
its sinks (7,566 to 9,603 flops), not with the throughput. The plan had
assumed that all logic power doubles with the blocks a second, and the
macro estimates are fixed per macro.

6 Named paths and layout
========================

The derivative's named risks, timed by ``make LANES=8 named-paths`` at
placement and on the final database with sign-off's SS parasitics (func,
SS, no OCV derate), are given in the following table.

==============  ===============================================  =======  =======  =======  =======
Risk            Worst path in run 013                            011      011      013      013
                                                                 placed   final    placed   final
==============  ===============================================  =======  =======  =======  =======
tag read        ``sel_block_id[1]_reg`` to ``code_tag[*]_reg``   +20.1    +43.9    +9.1     +37.2
entry release   ``code_ready`` to ``occupancy[*]_reg``           -20.1    +1.1     +113.4   +105.2
broadcast       ``bc_valid_reg`` to lane 6 ``paint``             +258.4   +181.6   +45.5    +10.8
compare tree    lane ``res_error`` to ``u_compare.level_index``  +13.4    +18.6    -3.9     +5.1
==============  ===============================================  =======  =======  =======  =======

The broadcast lost most of its margin. Its registers lie spread under and
in the south of the lane region (centroid at x 98 um, y 32 um), and the
valid bit reaches the lanes' write enables through four buffer levels, the
last with a fanout of 30. The cause was not analysed further, since the
path meets with +10.8 ps. The global route used 45%
of M2 and 38% of M3, with no overflow, and the congestion picture
(``runs/013_l8_congestion.png``) has 388 GCells over 80% and none over
100%. The worst paths at SS and FF are excerpted in
``runs/013_l8_worst_paths.txt``.

7 Not run
=========

No ATPG was run. The ingress and lane unit tests were run on the RTL in
Verilator only. The release run of the three levels together (``make
signoff`` with ``--release`` on a fresh clone) was not run on this commit;
run 014 made it later on commit b40021f, and rebuilt this run's databases
byte for byte (``runs/014_release_2_0.rst``).
