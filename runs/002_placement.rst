.. ============================================================================
.. 002_placement.rst
.. Trial netlist placed at L=4
.. ============================================================================

=================================
Run 002: placement of the trial
=================================

The L=4 netlist was taken through floorplan, power grid and placement with
``make place THREADS=8``. Slack was read at SS in func and bist with the
sign-off constraints, ideal clocks, 30 ps uncertainty and 5% derates (10% on
the macros).

1 First placement
=================

The first placement missed by 169 ps in both modes, with 18 failing
endpoints. Every failing path started at the ``code_ready`` port and ended in
the BLOCKS counter of the control registers. The report showed:

::

    Startpoint: code_ready (input port clocked by core_clk)
    Endpoint: u_csr.blocks_q[30]_reg
                                -168.7   slack (VIOLATED)

The port's 500 ps input budget leaves about 420 ps, and the accept strobe
went through the packer's handshake into a 32-bit increment. The strobe is
now registered before the counter (commit b8d1c5d), so BLOCKS counts a code
one cycle after its transfer. The bench passes unchanged.

2 After the fix
===============

The figures before and after are given in the following table.

=====================  ===========  ===========
Figure                 Before       After
=====================  ===========  ===========
WNS func / bist (ps)   -168.7       -7.6
TNS func / bist (ps)   -1,361.2     -17.6
failing endpoints      18           3
cells placed           50,352       50,296
cell area (um2)        7,153.6      7,150.5
utilization            50.8%        50.8%
SLVT share             0.22%        0.06%
=====================  ===========  ===========

The three remaining endpoints are in the planar fitter's work registers,
through its three-input adder, within the 50 ps allowed before the clock
tree:

::

    Startpoint: u_planar.select[1]_reg
    Endpoint: u_planar.channel[0].work[12]_reg
                                  -7.6   slack (VIOLATED)

The die is 177.12 x 112.32 um (core 172.8 x 108.0 um, 1.6:1) at 51.3%
utilization at the floorplan. The floorplan check passes on the placed
database, and the early sign-off run (lock, placement taps, constrained,
exceptions, sdc) passes on it.

Not checked here: hold, which waits for the clock tree, and routing.
