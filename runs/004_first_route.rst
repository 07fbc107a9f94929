.. ============================================================================
.. 004_first_route.rst
.. First pass through clock tree, routing and GDS
.. ============================================================================

==================================
Run 004: first clock tree and route
==================================

The first pass through ``make gds`` started from the placement of commit
921a538, before the BLOCKS counter fix, so its setup figures carry that
miss. It ran on 4 threads. Clock wires were estimated on M5, the 28 macro
clock pins were taken off before the tree and joined to the leaf net of their
wrapper's flops afterwards, and the wrappers' clock gates were upsized.

The figures by stage are given in the following table.

=====================  =================  ============  =================================
Stage                  Setup WNS at SS    Hold at FF    Other
=====================  =================  ============  =================================
tree, before repair    -194.5 ps          -131.5 ps
tree, after repair     -194.0 ps          +5.5 ps       1,974 hold buffers
global route           -211.2 ps          +6.0 ps       overflow 0, +69 hold buffers
detailed route                                          0 markers, 45 minutes
final, extracted       -181.0 ps          -3.1 ps       every row filled, keep-out clean
=====================  =================  ============  =================================

The hold buffers come to about 2.1 for each of the 932 switching macro
inputs, within the budget of one to five. Each macro clock leaves its clock
gate about 130 ps after the wrapper's flops on the same leaf, which sets the
hold need.

The sign-off tool's layout and timing groups were run on the result. These
passed: placement, grid, routing, macros, parasitics, corners, sdc,
constrained and exceptions. These failed, in the tool's own lines:

::

    fail setup/func/SS: -0.17942 ns ... code_ready to u_csr.blocks_q[30]_reg/D
    fail hold/func/FF: -0.003148 ns ... search_id[5]_reg/QN to
         u_tile_buffer.g_bank[4].u_sram.u_macro/raddr_in[5]
    fail removal/shift/SS: -0.06154 ns ... core_rst_n to u_core_reset.stage1_q_reg/RESETN
    fail hold/shift/SS: -0.042235 ns ... bist_start to u_bist.u_start_sync.stage1_q_reg/D
    fail slew/*/*: 47 pins over; worst _56884_/B 0.4128 ns (at most 0.32)
    fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[10] ...
    fail slew/func/TT: 61.292 ps (at most 60), cand_rd_data[240]_reg/CLK

The setup miss is the one fixed in run 002. LVS failed because the stream
placed no cell where the database has it (``302996 cells differ between the
GDS and the database``), a fault of the stream script, not of the layout.
DRC did not finish and was stopped. The hand-off views were not run.
