.. ============================================================================
.. 001_trial_synthesis.rst
.. First synthesis at both lane counts
.. ============================================================================

================================
Run 001: trial synthesis, L=8/4
================================

The first full synthesis was run at both accepted lane counts with
``make synth`` and ``make synth LANES=8``, which synthesizes a copy of the RTL
with the package constant changed. Both used the same script, settings and
RTL (commit 921a538). The figures below are from each run's
``1_synth.summary``.

The results are given in the following table.

=====================  ==========  ==========
Figure                 L=4         L=8
=====================  ==========  ==========
cells                  51,797      71,761
without buffers, ties  46,939      65,648
flops                  7,565       9,601
clock gates            28          28
area (um2)             8,635.5     11,079.0
=====================  ==========  ==========

L=4 lies 3,061 cells from the planned 50,000 and L=8 lies 15,648 away, so L
was set to 4. A block then takes 256 cycles. Each lane is about 4,700 cells,
most of it in the twelve squarers, so the lanes alone set the difference.

Not checked here: timing of either netlist. The L=8 netlist was not placed.
