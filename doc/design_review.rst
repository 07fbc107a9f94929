.. ============================================================================
.. design_review.rst
.. Plan review findings, fixes and covering tests
.. ============================================================================

=======================
Thebe-TCE plan review
=======================

1 Scope
=======

The plan was read against the block specification by reviewers who had no
part in it, working concrete cases through the schedule, the budgets, the
floorplan, the clock and reset plan and the test modes. Each fault that could
be shown is listed below with its failing case, severity, fix and the test or
run that covers it. Runs of the testbench are named by their plusargs
(``+test=NAME``).

2 Findings
==========

The findings of the first review are listed in the following table.

==  ==================================================  ========  ================================================  =================================
#   Failing case                                        Severity  Fix                                               Covered by
==  ==================================================  ========  ================================================  =================================
1   Count 1 with all modes on gives a 32-cycle block,   high      The fitter finishes within 112 cycles of the      ``short``, ``ctrl``
    but the fitter had 128 cycles and its tile was                tile load. A last window waits for the block's
    overwritten by the next load.                                 planar result, and the search tile register is
                                                                  not reloaded while the fitter reads it.
2   Planar only or all modes off with ``code_ready``    high      Such a block gets one empty window, which passes  ``short``
    low: no last window holds the code back, codes are            the same gates and fixes its code time.
    lost and tags slip.
3   Buffer entries freed at the search read: 66 tags    high      An entry and its tag are freed together when the  ``backpressure``
    live for 64 FIFO entries behind a stalled output.             block's code is accepted.
4   A core reset one cycle after the core set ack       high      Core-side handshake flops are cleared by the      ``core_reset``
    acknowledges with zero data or replays a write.               handshake's return to idle, not by the core
                                                                  reset, which only holds off a new acknowledge.
5   Draining 64 buffered tiles before March C- takes    high      ``bist_start`` discards buffered and in-search    ``bist_traffic``, ``bist_stall``,
    8,192 cycles and never ends under a stall. The                blocks, counted in STATUS, and March C- starts a  ``bist_idle``
    March was counted as 6N, not 10N.                             fixed time after the synchronized start. 10N.
6   The output register's clock gate stays closed       medium    Every clock gate's enable includes the            ``core_reset``, four-state reset
    through a core reset during a stall, so                       synchronized reset. Macro enables are low during  simulation
    ``code_valid`` stays high.                                    reset.
7   An idle cluster generator starts a block with the   medium    A block takes the setting current when the        ``ctrl``
    new CTRL setting before ``reg_ack`` rises.                    cluster generator starts it. At the ports, tiles
                                                                  after ``reg_ack`` use the new one, earlier ones
                                                                  either, each block exactly one.
8   A 28 um middle strip cannot hold two bank columns   high      Region widths come from each region's own area    floorplan check on the placed
    with 10 um channels (32.2 um needed).                         at 52%, and the bank columns face one shared      trial netlist
                                                                  channel.
9   An L=8 netlist of up to 100,000 cells passes the    medium    L is the value of 4 and 8 whose synthesized       first synthesis at both L values,
    size check far from 50,000 at 92% utilization.                count lies nearest 50,000, and the outline is     runs table
                                                                  sized from that netlist.
10  Typical-only macro views keep 50 ps hold at FF, so  medium    Hold buffers are budgeted in the macro channels,  hold at FF after the clock tree
    every switching macro input misses by about 9 ps.             and macro clock pins hang on the register-tree    in func and bist
                                                                  branch of their wrapper flops.
==  ==================================================  ========  ================================================  =================================

3 Second review
===============

The cases of the second review are listed in the following table.

==  ==================================================  ========  ================================================  ==============================
#   Failing case                                        Severity  Fix                                               Covered by
==  ==================================================  ========  ================================================  ==============================
11  A code held across a BIST start is accepted later   high      At BIST start every buffer entry is freed, and a  ``bist_stall``
    and frees an entry that BIST already emptied, so              code past its last accumulate is marked to free
    occupancy underflows or a new tile's entry is                 nothing on acceptance. It is not counted as
    freed early.                                                  discarded.
12  A register reset asserted just before a reg_clk     high      Each reset synchronizer is followed by two        ``reg_reset``, ``both_resets``
    edge reaches some capture flops and not others, so            ordinary flops, so assertion also reaches the
    the core performs a write with corrupt data.                  logic on a clock edge.
13  Only T at count 1: the next block's single window   high      One reservation of the output register, taken     ``short``
    starts while the previous code is still in the                when a last window starts and released when its
    lanes, and overruns a held output register.                   code is accepted or the block is discarded.
14  A core reset with ``bist_start`` held high clears   medium    The ``bist_start`` synchronizer and edge flop     ``core_reset``
    the edge detector, and the still-high pin starts              are outside the core reset and keep sampling,
    BIST again after the reset.                                   so only a new rise at the pin starts a run.
==  ==================================================  ========  ================================================  ==============================
