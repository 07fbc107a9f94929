.. ============================================================================
.. 005_first_signoff.rst
.. First full sign-off run on the routed block
.. ============================================================================

==========================================
Run 005: routed block and full sign-off
==========================================

1 Flow
======

``make gds THREADS=8`` rebuilt the block from the placement of commit
b8d1c5d (placed WNS -7.6 ps) through the clock tree, routing, fill and GDS.
The flow scripts of that run are those of commit bfd63e3, and the GDS was
streamed again with the script of commit b3e7b8c. The figures by stage are
given in the following table.

=====================  ==============  ============  ==================================
Stage                  Setup at SS     Hold at FF    Other
=====================  ==============  ============  ==================================
tree, after repair     -0.9 ps         -42.1 ps      2,403 hold buffers
global route           +0.4 ps         +6.1 ps       overflow 0, 131 more hold buffers
detailed route                                       0 router markers
final, extracted       +1.8 ps         +2.3 ps       52.6% utilization, 0.33% SLVT
=====================  ==============  ============  ==================================

Hold after the tree stayed 42 ps short on the input-buffer macro address pins,
because each macro's clock leaves its clock gate about 200 ps after the
launching flops at FF. Repair after global route closed it.

2 Sign-off
==========

``signoff run signoff/thebe_tce.toml -D out=build/frozen --record`` judged a
frozen copy of the routed database, with the configuration and constraints of
commit e71ffd0. It ended:

::

    SIGNOFF FAIL thebe_tce (not signed off): 25 passed; failed: drc, clocks, electrical

Setup and hold pass in every mode at SS, TT and FF, as do equivalence, the
comparison with the RTL, gate simulation, coverage, mutants, crossings,
structure, routing, LVS, power and IR drop. The main figures are given in the
following table.

=========================  ==============
Figure                     Value
=========================  ==============
setup slack, worst         +5.6 ps (func, SS)
hold slack, worst          +0.3 ps (shift, FF)
clock skew                 37.7 ps
port skew                  25.6 ps
die area                   19,894 um2
cell area                  7,399 um2
utilization                52.0%
wire length                291,164 um
power, workload            21.1 mW
static IR drop             8.8 mV, 1.26%
=========================  ==============

The power and drop above take the macros' power from their Liberty alone. The
specification's estimates (2.5 mW for each 64x64 and 1.5 mW for each 32x46
macro) were then added under ``[power]`` and the two checks run again, as
given in section 3.

The misses, each in ``signoff/pending``, are these lines of the tool:

::

    fail rule/M6.W.2: 78 of 'Max. vertical width of M6 : 640nm'
    fail rule/V7.M7.EN.1: 14 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
    fail slew/func/TT: 101.82 ps (at most 60), u_tile_buffer.g_bank[2].u_sram.bist_fail_reg/CLK; 20 of 7566 pins over
    fail slew/func/SS: 5 pins over; worst u_tile_buffer.g_bank[2].u_sram.u_read_gate.u_icg/CLK 0.3426 ns (at most 0.32)
    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_in[10], scan_in[3] ...

The DRC markers lie in the power grid's stacked vias from M5 to M8, which
carry the M8 strap's width down to M6. The two slew misses share one leaf
net of input-buffer bank 2, which took both of its wrapper's macro clock
gates after the tree was built. The scan inputs meet the scan-data pins
directly because the port buffers go in before the chains are stitched.

A first run of the same checks, before the crossings were named by their
netlist registers and the shift constraints were fixed, also failed
structure, crossings, slack (shift) and exceptions, and LVS, whose cause is
in commit b3e7b8c.

3 Power with the macro estimates
================================

``signoff run ... --only power,ir --record`` ran on the same database with
2.5 mW added to each 64x64 macro and 1.5 mW to each 32x46 macro. Power rose
from 21.1 to 48.1 mW, and the static drop failed on both rails:

::

    fail drop/VDD: 2.801 % (at most 2.5), 19.6 mV at u_cand_banks.g_bank[3].u_sram.u_macro (48.4, 92.784)
    fail drop/VSS: 3.206 % (at most 2.5), 22.4 mV at u_cand_banks.g_bank[3].u_sram.u_macro (48.4, 92.016)

The worst point is a candidate bank in the north of the middle column, whose
current reaches M8 through the macro grid's sparse M5 straps. A closer M5
pitch over the macros and more vias up to M8 are the planned fix, together
with the via-stack change for the DRC markers. Both misses are in
``signoff/pending``.

4 Not run
=========

The hand-off views (``make views``) were not built. The project's scan shift
simulation passed 16 of 16 chains on this netlist, and the four-state reset
simulation passed on the RTL. The flow changes meant to clear the slew and
port-buffer misses (smaller clock clusters, a stronger hold margin, buffers
on the scan ports, a fanout limit) were tried only through placement, where
they cost 63 ps of setup (placed WNS -71 ps), and are not in the flow.
