.. ============================================================================
.. spec.rst
.. Thebe-TCE block specification and plan
.. ============================================================================

=================================
Thebe-TCE block specification
=================================

1 Design
========

Thebe-TCE encodes 4x4 RGB888 tiles into 64-bit ETC2 codes in the T, H and
planar modes. Each render-output cluster of the GPU holds one encoder. A
companion encoder covers the ETC1 individual and differential modes, and a
selector downstream keeps the code with the lower error, pairing the two
encoders' codes cycle for cycle.

The block is one flat ASAP7 design, ``thebe_tce``, clocked at 1.0 GHz. It
contains about 50,000 standard cells and 14 register-file macros. Tiles enter
on the west edge with a 24-bit tag and leave as codes on the east edge in
arrival order. Each code carries its 22-bit squared error, the tile's tag and
a 2-bit mode.

The search width is the package constant ``tce_pkg::LANES`` (L), 4 or 8. A
block takes 1,024/L cycles at four candidates per mode. The first synthesis was
run at both values, and L was set to 4, whose netlist of 46,939 cells (buffers
and ties aside) lies nearest the planned 50,000. The L=8 netlist had 65,648.
A block therefore takes 256 cycles, and two encoders per cluster, or L=8 in a
larger outline, would be needed for 1080p60.

Release 1.1 adds one register, HOLD, with which software stops tile input,
drains the block and changes the candidate settings between two known tiles.
It is made as a functional ECO on the routed database of release 1.0
(section 16). Paragraphs that apply from release 1.1 begin with "Release
1.1", and table rows that it adds or changes end with (1.1). Release 1.0
software never writes the HOLD address, so it sees release 1.0 behaviour.
Release 2.0 is the L=8 derivative of section 17, and paragraphs elsewhere
that apply to it alone begin with "Release 2.0".

2 Pipeline and units
====================

The block is a four-stage pipeline: ingress, cluster generation, search with
the planar fitter alongside, and packing. The units are listed in the
following table. Each is one SystemVerilog module in its own file.

=====================  =====================================================
Module                 Function
=====================  =====================================================
``thebe_tce``          top level, wiring only
``tce_pkg``            L, distance table, widths, register map
``tce_ingress``        input register, write pointer, tag FIFO, occupancy,
                       read arbitration, ``tile_ready``, HOLD gate (1.1)
``tce_tile_buffer``    six 64x64 macro wrappers, one tile per address
``tce_cluster``        two-group splits, centroids, RGB444 candidates, rank
``tce_cand_banks``     eight 32x46 macro wrappers, one per candidate slot
``tce_search_seq``     block and window schedule, pixel and candidate
                       broadcast, output reservation
``tce_lane``           paint colors, nearest paint, error accumulate (x L)
``tce_compare``        best lane per window, running best T and H,
                       3-way select
``tce_planar``         least-squares fit, RGB676 rounding, planar error
``tce_packer``         ETC2 bit packing, output register
``tce_reg_if``         register port on ``reg_clk``, crossing to the core
``tce_csr``            control and status registers, HOLD flop (1.1)
``tce_bist``           March C- controller for all 14 macros
``tce_sram_64x64``     macro wrapper: BIST mux, read register, BIST compare
``tce_sram_32x46``     macro wrapper: BIST mux, read register, BIST compare
``tce_clock_gate``     integrated clock gate cell
``tce_sync``           two-flop synchronizer
``tce_reset_sync``     reset synchronizer
=====================  =====================================================

3 Pixels and colors
===================

A tile holds 16 pixels in raster order. Pixel p, for p = 0 to 15, lies in
column x = p mod 4 and row y = p div 4, and occupies
``tile_data[24p+23:24p]`` with red in the upper byte and blue in the lower.

A 4-bit color component q is expanded to 8 bits as 17q. A 6-bit component q
expands to (q << 2) | (q >> 4), and a 7-bit component to (q << 1) | (q >> 6).
An RGB444 color is written {R, G, B} with red in bits 11 to 8, and its value
for ordering is 256R + 16G + B.

The squared error of a decoded tile is the sum, over all 16 pixels and the
three channels, of the squared difference between the decoded and the
original 8-bit component.

4 Block schedule
================

4.1 Windows
-----------

The search stage works on one block at a time in windows. A window is one
candidate slot presented to all L lanes for 16 cycles, one pixel per cycle in
raster order. Lane l uses distance entry l at L=8. At L=4 each slot takes two
windows (passes), and lane l uses entry l in pass 0 and entry l+4 in pass 1.

The windows of a block run T slot 0 to T slot c-1, then H slot 0 to H slot
c-1, where c is the block's candidate count, with both passes of a slot back
to back at L=4. A block at full count therefore takes 8 x 16 x 8/L = 1,024/L
cycles. The first window of the next block follows the last window of this
one without an idle cycle when its tile and candidates are ready and the
gates of section 10.2 are open.

A disabled mode contributes no windows. A block with no T or H window
(planar only, or every mode disabled) gets one empty window of 16 cycles,
whose lane results are ignored, so that every block has a last window and
passes the gates of section 10.2.

4.2 Candidate settings
----------------------

The settings of a block are the three mode enables and the candidate count.
They are sampled from CTRL once, when the cluster generator starts the block,
and travel with it to the search stage and the packer. One block therefore
never sees two settings. A CTRL write alone cannot be tied to a tile at the
ports, because a tile accepted before the write and not yet started may take
either setting.

Release 1.1. The drain sequence ties the change to a known tile. Software
writes HOLD to 1, reads STATUS until BUSY is 0, writes CTRL and writes HOLD
to 0. BUSY reads 0 only when every accepted tile has left as a code or been
discarded by a BIST start, so no block is left to start after the CTRL
write. No tile enters until the core performs the last write, which follows
the CTRL write, so every later block takes the new setting. The boundary at
the ports is given in section 4.4 of the interface document.

5 Cluster generation
====================

The cluster generator turns one tile into four T and four H candidates. It
may work up to 32 blocks ahead of the search stage, the depth of the
candidate banks, and takes no more than 1,024/L cycles per block. Its
period is 97 cycles from the start of one block to the start of the next.
Its count runs to 92, and the tile read from the buffer and the hand-over
of the candidates add five.

5.1 Splits
----------

Four splits are formed, one per axis k. The axis value of pixel p is
v(p) = R + G + B for k = 0, R for k = 1, G for k = 2 and B for k = 3. With
S = sum of v(p) over the tile, pixel p belongs to the upper group when
16 v(p) > S and to the lower group otherwise. The lower group is never empty.
n1 is the size of the upper group and n0 = 16 - n1.

5.2 Centroid quantization
-------------------------

For each group g with n members and channel sum s, the RGB444 component is

    q = floor((2s + 17n) / (34n))

which is the 4-bit code nearest to s / (17n), with halves rounded up. It
lies between 0 and 15. When the upper group is empty its color equals the
lower group's.

5.3 Candidates and rank
-----------------------

Split k gives T candidate k and H candidate k, written to candidate slot k
of each mode. Each candidate holds color A, color B, a 16-bit membership mask
(bit p for pixel p) and a 6-bit rank.

============  ===================================  =========================
Candidate     Color A and color B                  Mask bit p set when
============  ===================================  =========================
H, axis k     A = upper group, B = lower group     pixel p is in the upper
                                                   group
T, axis k     n1 <= n0: A = upper, B = lower       pixel p is in the group
              n1 > n0: A = lower, B = upper        of color A
============  ===================================  =========================

In a T candidate color A is the single paint color, taken from the smaller
group (the upper one when both hold eight pixels). The rank is
``|RA - RB| + |GA - GB| + |BA - BB|`` over the 4-bit components, from 0 to 45,
and is the same for both candidates of a split.

A candidate bank entry is 46 bits wide, as the following table shows.

==========  ===================
Bits        Field
==========  ===================
45:34       color A {R, G, B}
33:22       color B {R, G, B}
21:6        membership mask
5:0         rank
==========  ===================

6 Search lane
=============

6.1 Paint colors
----------------

A lane with distance entry e uses the distance d from the table
{3, 6, 11, 16, 23, 32, 41, 64}. With A and B expanded to 8 bits and every sum
clamped to 0 to 255, the four paints of a window are as follows.

=======  =============  =============
Paint    T window       H window
=======  =============  =============
0        A              A + d
1        B + d          A - d
2        B              B + d
3        B - d          B - d
=======  =============  =============

Paint 0 belongs to color A in a T window, and paints 0 and 1 in an H window.
The rest belong to color B.

6.2 Nearest paint
-----------------

For each pixel the lane forms the squared RGB distance to each paint and
picks the paint with the smallest distance. On equal distance it prefers a
paint that belongs to the pixel's own color (color A when the pixel's mask
bit is set, else color B), and then the lower paint number. The chosen
distance is added to the window's error, and the chosen paint number is the
pixel's 2-bit index.

6.3 Lane pipeline
-----------------

The lane has six stages, as the following table shows. The accumulate loop
holds only the 22-bit adder, its clear at the first pixel and the result
register. An error never exceeds 16 x 3 x 255^2 = 3,121,200, which fits in 22
bits.

=======  ==================================================
Stage    Step
=======  ==================================================
1        paint colors, formed and clamped at the first pixel
2        RGB differences to the four paints
3        squares
4        channel sums
5        minimum of four with its index
6        accumulate
=======  ==================================================

6.4 Invalid H results
---------------------

The decoder takes the low bit of an H distance index from the order of the
two base colors (section 9.2). An H candidate whose two colors are equal can
therefore carry only odd entries, and a lane with an even entry marks such a
window's result invalid.

7 Compare and selection
=======================

For each enabled mode the compare tree keeps the best valid window result
of the block. Results are ordered by error, then by the lower distance
entry, then by the higher rank, then by the lower slot.

The packer then chooses among the best T result, the best H result and the
planar result, each only when its mode is enabled, by the lower error. Ties
go to T, then H, then planar. A block with every mode disabled still emits
one code, with mode 3, error 0x3FFFFF and code 0, so that the selector keeps
the companion code.

8 Planar fit
============

8.1 Least-squares fit
---------------------

For each channel the fitter forms S, the sum of the component over the
tile, X, the sum of x times the component, and Y, the sum of y times the
component. The least-squares O, H and V values are N/80 with

    NO = 23S - 6X - 6Y
    NH = -S + 10X - 6Y
    NV = -S - 6X + 10Y

8.2 RGB676 rounding
-------------------

Each value is rounded to the nearest code of its width, with halves rounded
up, and clamped to the code range, as the following table shows. Floor
division rounds towards minus infinity, and every negative quotient clamps to
0. NO lies between -7,650 and 28,050, and NH and NV between -13,260 and
33,660.

=========  ======  ===========================================
Channel    Bits    Code
=========  ======  ===========================================
red        6       clamp(floor((63N + 10200) / 20400), 0, 63)
green      7       clamp(floor((127N + 10200) / 20400), 0, 127)
blue       6       clamp(floor((63N + 10200) / 20400), 0, 63)
=========  ======  ===========================================

8.3 Planar error
----------------

With O, H and V expanded to 8 bits, the decoded component at (x, y) is

    clamp((x (H - O) + y (V - O) + 4 O + 2) >> 2, 0, 255)

where the shift is arithmetic. The value before the shift lies between -508
and 1,532. The planar error is the squared error of these values against the
tile.

8.4 Timing
----------

The fitter reads the search tile register. It must finish within
7 x 16 x 8/L cycles of the register's load (112 at L=8), so that a block at
full count never waits for it. A shorter block waits for the planar result
before its last window (section 10.2). The search tile register is not
reloaded until the fitter has released it.

9 Code layout
=============

Codes are numbered from bit 63 (first byte, most significant bit) to bit 0.
The differential bit 33 is set in every mode. Pixel p, at column x and row y,
takes code position i = 4x + y, with the high bit of its index in bit 16 + i
and the low bit in bit i.

The decoder tells the modes apart by overflow. With R = bits 63:59 and dR the
signed value of bits 58:56, T mode is R + dR outside 0 to 31. Otherwise, with
G = bits 55:51 and dG = bits 50:48, H mode is G + dG outside 0 to 31.
Otherwise, with B = bits 47:43 and dB = bits 42:40, planar mode is B + dB
outside 0 to 31.

The encoder fills the free bits to force the required overflow. For a field
whose fixed bits give u (two bits, the low part of the 5-bit value) and w
(two bits, the low part of the 3-bit difference), the filler is 111 with a
difference sign of 0 when u + w >= 4, and 000 with a sign of 1 otherwise.
Where a field must not overflow, its top bit is set equal to the difference
sign.

9.1 T mode
----------

Base color 1 is color A and base color 2 is color B. The distance index is
the entry e.

=========  ==========================================
Bits       Field
=========  ==========================================
63:61      filler, overflow of R
60:59      A red bits 3:2 (u)
58         difference sign
57:56      A red bits 1:0 (w)
55:52      A green
51:48      A blue
47:44      B red
43:40      B green
39:36      B blue
35:34      e bits 2:1
33         1
32         e bit 0
31:0       indices
=========  ==========================================

9.2 H mode
----------

The decoder forms the low bit of the distance index as 1 when base color 1
is greater than or equal to base color 2, by the ordering value of section
3. The packer therefore writes the pair in the order that gives entry e bit
0. When color A and color B already give it, base color 1 is A and base
color 2 is B. Otherwise they are swapped, and every index is XORed with 2.

=========  ==========================================
Bits       Field
=========  ==========================================
63         base 1 green bit 3 (no R overflow)
62:59      base 1 red
58:56      base 1 green bits 3:1
55:53      filler, overflow of G
52         base 1 green bit 0 (u, high)
51         base 1 blue bit 3 (u, low)
50         difference sign
49:48      base 1 blue bits 2:1 (w)
47         base 1 blue bit 0
46:43      base 2 red
42:40      base 2 green bits 3:1
39         base 2 green bit 0
38:35      base 2 blue
34         e bit 2
33         1
32         e bit 1
31:0       indices
=========  ==========================================

9.3 Planar mode
---------------

O, H and V are the RGB676 codes of section 8.2.

=========  ==========================================
Bits       Field
=========  ==========================================
63         O red bit 1 (no R overflow)
62:57      O red
56         O green bit 6
55         O green bit 1 (no G overflow)
54:49      O green bits 5:0
48         O blue bit 5
47:45      filler, overflow of B
44:43      O blue bits 4:3 (u)
42         difference sign
41:40      O blue bits 2:1 (w)
39         O blue bit 0
38:34      H red bits 5:1
33         1
32         H red bit 0
31:25      H green
24:19      H blue
18:13      V red
12:6       V green
5:0        V blue
=========  ==========================================

10 Code latency and flow control
================================

10.1 Code latency
-----------------

Cycle 0 is the clock edge that writes a block's last accumulate. The code
must be in the output register by cycle 8, because the selector pairs it
cycle for cycle with the companion encoder. The pipeline uses five cycles, as
the following table shows.

=======  =====================================================
Cycle    Step
=======  =====================================================
1        compare tree, L lanes to 2
2        last level and merge with the running best of the mode
3        3-way select of best T, best H and planar
4        pack: H base order, index remap, overflow bits, indices
5        output register written, ``code_valid`` high
=======  =====================================================

10.2 Last-window gate
---------------------

A code must never wait after its last accumulate. The search sequencer
therefore holds one reservation of the output register. It takes the
reservation when it starts a block's last window and releases it when that
block's code is accepted at the port or the block is discarded. A last window
starts only when the reservation is free and, if planar is enabled for the
block, the block's planar result is ready. Under continuous ``code_ready`` at
full candidate count none of these stalls. Blocks of a single window (one
mode at count 1) wait for the previous code's acceptance.

10.3 Buffer entries
-------------------

An input buffer entry and its tag are freed together, when the block's code
is accepted at the port. The 64 entries therefore bound every tile from its
acceptance to its code. ``tile_ready`` is high when a free entry exists, the
core is out of reset and BIST is idle.

Release 1.1. ``tile_ready`` also requires HOLD to be 0. The HOLD flop feeds
one AND gate on the ready net, ahead of its fanout to the port and to the
accept logic, so that both see the same value. The core performs a HOLD
write at one edge. A tile transferred at that edge is accepted, because the
flop still holds the old value there. From the next edge on, ``tile_ready``
is low, so no tile is accepted once ``reg_ack`` of the write has risen.
Tiles already accepted are encoded and leave as usual. When a write clears
HOLD, the first tile can be accepted at the next edge.

11 Clocks, resets and modes
===========================

11.1 Clocks
-----------

The block has two asynchronous clocks, as the following table shows. The cycle
counts and the minimum reset length of the specification hold at these
periods. Uncertainty is 30 ps for setup and 8 ps for hold on both clocks in
every mode. Derates are 5% early and late on cells and nets, and 10% on the
macros, which have typical views only.

=============  =========  =========  =========
Clock          func       bist       shift
=============  =========  =========  =========
``core_clk``   1.000 ns   1.000 ns   10.0 ns
``reg_clk``    4.000 ns   4.000 ns   10.0 ns
=============  =========  =========  =========

11.2 Resets
-----------

Each clock has its own active-low reset, ``core_rst_n`` and ``reg_rst_n``.
Each passes a reset synchronizer of two flops with asynchronous clear and
then two ordinary flops on its clock, so that both its assertion and its
release reach the logic on a clock edge. An asynchronous assertion that
reached synchronous reset inputs directly could clear some flops of a
register at an edge and miss others. All other flops reset synchronously,
because no ASAP7 scan flop has an asynchronous reset. Every clock gate's
enable includes the synchronized reset, so that a synchronous reset reaches
flops behind a closed gate, and macro enables are held low during reset. In
``test_mode`` the synchronizers are bypassed and the port resets act
directly.

A core reset alone empties the input buffer and the candidate banks, flushes
the pipeline, returns the control registers to their defaults and stops
BIST. ``tile_ready`` and ``code_valid`` are low during it. A register request
during a core reset is not acknowledged until the core is out of reset. The
core-side handshake flops (request synchronizer, acknowledge and read data)
are cleared by the handshake's return to idle, not by the core reset, so a
transfer that the core has already answered completes with its data. The
``bist_start`` synchronizer and its edge flop are also outside the core reset
and keep sampling the pin during it, so only a rise at the pin after the
reset starts a BIST run. ``bist_start`` must not rise before the fourth core
edge after ``core_rst_n`` rises. An earlier rise may be lost.

A register reset alone abandons any transfer. ``reg_ack`` is low during it,
and a write that the core had already performed stays performed.

Release 1.1. A core reset clears HOLD with the other control registers. A
register reset leaves HOLD as it is, because HOLD is in the core domain.
After a register reset with HOLD at 1, ``tile_ready`` stays low until HOLD
is written 0 or the core is reset.

A reset reaches the logic at the third edge of its clock after the pin falls,
and releases it at the fourth edge after the pin rises. ``tile_ready`` is low
from the third edge after ``core_rst_n`` falls, and a held code can still be
transferred at that edge. The minimum length of each reset is 32 ns, which
covers 32 core cycles, 8 register cycles and the return of the four-phase
handshake to idle.

11.3 Modes
----------

The three modes are set by pins and state, as the following table shows.
Clock gates work in all three, with their test enable tied to ``scan_en``.

=========  =============  ===========  ==============  ================================
Mode       ``test_mode``  ``scan_en``  BIST            Timed
=========  =============  ===========  ==============  ================================
func       0              0            idle, starting  functional and BIST paths, and
                                       or ending       the BIST active flop's edges
bist       0              0            active          BIST paths to and from macros
shift      1              1            held            scan chains at 100 MHz
=========  =============  ===========  ==============  ================================

The BIST active flop switches at a core edge at the start and at the end of
a run, with tiles flowing, so the functional constraints leave it free. Its
paths to ``tile_ready``, the ingress, STATUS and every macro wrapper's
multiplexers and clock gate enables are timed at 1.0 GHz there. The BIST
constraints hold it at its running value.

12 Memory BIST
==============

A rising edge of ``bist_start``, after its synchronizer, takes the block out
of functional operation at once. ``tile_ready`` drops. Every block whose last
accumulate has not happened is discarded and counted in STATUS. Every input
buffer entry is freed, including the entry of a code that is past its last
accumulate. Such a code still reaches the output register and stays there
until it is accepted, and its acceptance frees nothing.

March C- then runs on all 14 macros at once with solid backgrounds, a fixed
number of cycles after the synchronized start, whatever ``code_ready`` does.
Its elements are up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and
up(r0), ten operations per address. The 64-deep macros sweep 64 addresses and
the 32-deep macros only their own 32. Each wrapper compares its registered
read data with the expected background and holds a sticky fail flag.

``bist_done`` rises when the run ends and ``bist_fail`` is the OR of the 14
flags. Both hold until the next start, and the flags are read in the BIST
register. The buffers are then empty and ``tile_ready`` returns at the same
edge. A run takes 640 operation cycles plus the synchronizer and pipeline,
under the 2,000 cycles allowed from ``bist_start`` to ``bist_done``. A rise of
``bist_start`` during a run is ignored. A rise in the last three core cycles
before ``bist_done`` rises may be ignored or start a new run.

Release 1.1. A BIST run during HOLD runs as in release 1.0. After it,
``tile_ready`` stays low while HOLD is 1. A HOLD write during the run is
performed and acts on ``tile_ready`` once the run has ended.

13 Scan
=======

Scan has 16 chains of at most 800 flops, BIST logic included. Chains 0 to 14
are on ``core_clk`` and chain 15 on ``reg_clk``, so no chain crosses a clock
and no lockup latch is needed. Synchronizer and reset-synchronizer flops stay
out of the chains. Flops are swapped to scan flops after floorplanning and
stitched by location.

Release 1.1. The HOLD flop is a scan flop on ``core_clk`` and joins chain
14, which grows from 497 to 498 flops. Chains 0 to 13 keep their 500 flops,
so the shift procedure of 500 clocks stands. No ``reg_clk`` flop is added,
so chain 15 keeps its length and output polarity.

Release 2.0. Chains 0 to 14 of the derivative hold about 636 flops, so it
has a chain table and shift count of its own (section 17.8).

14 Floorplan
============

14.1 Size
---------

The outline is a 1.6:1 rectangle, long side east-west, of 177.12 x 112.32 um
(19,894 um2). It was sized at RTL freeze for 52% utilization (standard cells
and macros over the core), with the cell area of the synthesized netlist and
room for hold buffers on the macro inputs. The outline is now fixed, because
the chip plans its neighbours and routing to it and to the pin order. The
flow still derives the outline that 52% would give and reports it as
``die_at_target``; section 14.5 gives the figures.

Release 2.0. The derivative has an outline of its own, sized by the same
rule (section 17.3).

14.2 Regions
------------

The floorplan follows the data flow from west to east, as the following table
shows. Each region's width comes from its own units' cell and macro area at
52%.

=============  ==========================================================
Region         Contents
=============  ==========================================================
west           input register, six input-buffer macros in two columns of
               three around a wrapper channel, tag FIFO, cluster generator
middle         eight candidate banks in two columns of four facing one
               shared channel, search sequencer, planar fitter
east           L lanes in two rows around the pixel broadcast, compare tree
               in their centre, packer beside the east pins
south strip    register port, control registers, BIST controller, test pins
=============  ==========================================================

Macros are placed unrotated (R0 or MY) on the placement grid, with a halo
and a 10 um channel on their pin side for the wrapper, read register, BIST
compare and hold buffers. A 15 x 15 um keep-out with a 2 um halo (17 x 17 um)
sits in the north-east corner for the GPU's thermal sensor and process
monitor. It holds no rows, cells or pins and no metal on M1 to M4. Signals
route on M2 to M7, with pins on M4 and M6 on the west and east edges and on
M5 and M7 on the south edge. M8 and M9 carry power only.

The pin order is a source file, ``constraints/thebe_tce.pins``. It gives each
port's interface, edge, order along the edge, offset and layer, and was
written once from the placement of run 006. The floorplan places every port
from it and stops on a port that the file does not list or a row that names
no port. The pin view written from the final layout must equal it.

Release 2.0. The derivative's pin order is generated from this file for its
own die (section 17.5).

14.3 Power grid
---------------

The grid has M1 and M2 rails on every row and, across the core, straps on
M5 and M6 at 5.4 um, M7 at 10.8 um, and M8 and M9 at 21.6 um, as the
following table shows. Each layer joins the next one up through its own via
array, with a 78 nm cut pitch from M6 up and 114 nm between M8 and M9 to keep
the cut spacing. A stack from M5 straight to M8 would leave M6 landing pads
taller than the 640 nm that M6 allows. Over each macro, M5 straps at 2.16 um
land on its M4 supply rails and join the core's M6 straps. ``VDD`` and
``VSS`` are pins on the M9 straps.

=====  ==========  ==========  ==========================
Layer  Width (um)  Pitch (um)  Direction
=====  ==========  ==========  ==========================
M5     0.12        5.4         vertical, 2.16 over macros
M6     0.288       5.4         horizontal
M7     0.544       10.8        vertical
M8     1.6         21.6        horizontal
M9     1.6         21.6        vertical
=====  ==========  ==========  ==========================

14.4 Clock tree
---------------

Each clock has one tree from its south pin, built after placement from LVT
buffers (BUFx4 to BUFx12) with leaves of at most 20 sinks within 30 um and
balanced levels, so that gated branches keep pace with free ones. Clock wires
are estimated on M5, which carries most of the tree.

Every macro clock pin is driven by its own clock gate in the macro's wrapper.
The 28 pins are taken off the tree while it is built, because the tree
builder would otherwise clock them from a macro tree of their own, apart from
the wrapper's flops. Each gate, an ICGx8DC, is then hung on the branch net
that feeds the leaf buffer nearest to it. It thus takes the place of a leaf
buffer, and the macro clock arrives with the flops' clock, so that the macros'
50 ps input hold costs about one buffer per switching input.

Port delays on the west, east and south interfaces count from the mean
register clock arrival of the built tree. The SDC is read again after the
tree, so that the insertion delay is not charged to the port budgets.

14.5 Derived sizes
------------------

The derived sizes are recorded with the run that produced them in the runs
table and in section 3 of the integration notes.

15 Budgets
==========

The budgets are collected in the following table.

=====================  =================================================
Item                   Budget
=====================  =================================================
cells                  about 50,000; ceiling 100,000
setup path             1,000 ps less 30 ps uncertainty and 5% derate
macro read             218 ps plus 10% into the read register
code latency           5 cycles planned, 8 allowed
IR drop                2.5% of 0.70 V, 17.5 mV per rail
SLVT                   at most 25% of cells
BIST                   under 2,000 cycles from start to done
macro hold             58 ps at FF, one to five buffers per input
throughput             1,024/L cycles per block, sustained
=====================  =================================================

Release 2.0. The budgets of the derivative that differ from this table are
given in section 17.6.

16 Release 1.1 ECO
==================

Release 1.1 is made as a functional ECO on the routed database of release
1.0. The RTL, constraints and scripts of release 1.0 stay as they are, so
that make still rebuilds that database.

16.1 Logic
----------

The logic change is listed in the following table.

=============================  ==================================================
Place                          Change
=============================  ==================================================
west, beside the ready gate    HOLD flop on ``core_clk``, loaded by a HOLD
                               write and cleared by the core reset (1.1)
west, ingress                  one AND gate on the existing ready net, fed by
                               the HOLD flop, ahead of its fanout to the port
                               and the accept logic (1.1)
south, register read mux       decode of 0x0014 and its term in bit 0 of the
                               read data (1.1)
=============================  ==================================================

Every other cone stays as release 1.0 built and repaired it, so the port
paths through ``tile_ready``, ``tile_valid`` and ``code_ready`` keep their
buffering. No port gains or loses a timing arc, because address bits 15:2
and ``reg_wdata[0]`` are read in release 1.0 already.

16.2 Method
-----------

The RTL change is a patch in ``eco/``, which make applies to a copy of the
sources. The patched RTL is synthesized with the release 1.0 settings, and
that netlist is the reference for equivalence.

The ECO script reads the routed database of release 1.0 and makes the
edits of section 16.1 by query, taking the new cells from the patched
netlist. Register names match between the two netlists, and gate names do
not. The script places the new cells with every existing cell locked, hangs
the HOLD flop on the nearest leaf buffer of ``core_clk`` and stitches it
into chain 14. It then reroutes the changed nets, runs one setup and hold
repair round at SS and FF limited to those nets, and lists every cell that
it adds or removes. The hand-off views of release 1.1 are written from the
resulting database.

16.3 Sign-off
-------------

The ECO has its own sign-off configuration, ``thebe_tce_eco1``, with the
same locked limits. Its frozen table holds the ports, pins, pin order,
outline and placement to the release 1.0 database. The HOLD flop is
excepted from the clock tree check, and each removed cell from the placement
check, each with its reason. Its own targets bound the cells added and
removed and the nets rerouted, and keep every existing cell in place.
``make signoff`` signs off release 1.0 first and then the ECO, and runs the
project's own checks on both.

17 Release 2.0 L=8 derivative
=============================

Release 2.0 is the derivative ``thebe_tce_l8``. It has the function of
release 1.1, HOLD included, at eight search lanes, and encodes one block
every 128 cycles, so that one encoder serves 1080p60. Its ports, register
map, identifier, macros, clocks, modes, scan scheme and BIST are those of
release 1.1. ID reads 0x54434502 as in release 1.1, so software cannot read
L from the block, and the lane count is known from the chip's own
configuration. The derivative has its own outline, floorplan, pin offsets,
clock tree, power grid, views and sign-off level. Releases 1.0 and 1.1 stay
as released.

17.1 Schedule
-------------

At L=8 each candidate slot takes one window (PASSES = 8/L = 1), and lane l
uses distance entry l (section 4.1). A block at full count is eight windows
of 16 cycles, 128 cycles in all. At 1.0 GHz this gives 7.81 million blocks
a second, and a 1080p stream at 60 frames a second needs 7.78 million.

The cluster generator's period of 97 cycles per block (section 5) is within
the 128 that L=8 allows. The planar fitter takes about 76 cycles, within the 112
of section 8.4. The testbench runs unchanged at L=8, and the derivative's
limits require ``bench_lanes`` to be 8 and ``bench_cycles_per_block`` to be
at most 128.

17.2 Size
---------

The derivative was synthesized with the release synthesis settings (Yosys,
SS corner). Its netlist is compared with that of release 1.0 in the
following table.

=====================================  ============  ============
Figure                                 L=4 (1.0)     L=8 (2.0)
=====================================  ============  ============
cells in all                           50,821        70,730
logic cells, buffers and ties aside    46,092        64,755
buffers                                4,727         5,973
ties                                   2             2
flops                                  7,566         9,603
synchronizer flops, outside scan       14            14
clock gates                            28            28
macros                                 14            14
cell area                              8,541.7 um2   10,988.3 um2
=====================================  ============  ============

The logic cells added over L=4 lie in the four added lanes, about 4,700
each. The planned figure of 50,000 cells was an estimate for L=8, and the
derivative lies about 30% above it. Its planned size is therefore about
65,000 cells, under the ceiling of 100,000.

17.3 Outline
------------

The outline is sized by the rule of section 14.1. The core less the
keep-out is set for 52% utilization of standard cells and macros at a
1.6:1 aspect. The cell area is that of the synthesized netlist with each
flop counted at the area of its scan flop, plus three BUFx2 hold buffers on
each of the 932 switching macro inputs. The core is then snapped to the
2.16 um macro grid, where the 0.27 um rows and the 0.048 um M4 tracks meet,
and a margin of 2.16 um is added on each side.

The derivative's outline is given in the following table beside that of
release 1.0. The first row is the outline at exactly 52%, which the flow
reports as ``die_at_target``.

==========================  ======================  ======================
Figure                      Release 1.0             Release 2.0
==========================  ======================  ======================
die at 52%                  176.256 x 111.780 um    198.288 x 125.550 um
core                        172.80 x 108.00 um      194.40 x 120.96 um
core in grid steps          80 x 50                 90 x 56
die                         177.12 x 112.32 um      198.72 x 125.28 um
die area                    19,894 um2              24,895.6 um2
utilization at floorplan    50.8%                   51.39%
==========================  ======================  ======================

The die area joins the derivative's locked limits at its RTL freeze
(section 17.10).

17.4 Floorplan
--------------

The regions keep the order and contents of section 14.2, and each is sized
from its own units' area at 52%. The units' area of each region and the
region's size at the floorplan are listed in the following table.

=============  ==========  ==================
Region         Area (um2)  Width or height
=============  ==========  ==================
west           2,201.7     41.04 um wide
middle         1,410.8     36.48 um wide
east           7,735.1     116.88 um wide
south strip    729.8       7.29 um high
=============  ==========  ==================

The lanes and the compare tree are held together in the north-east of the
east region by one placement region, from the top of the core down, across
the east region less a 6.48 um column along the east edge. The column and
the strip below the region are left to the packer, beside the east pins, and
to the port buffers. The region holds each lane's and the compare tree's
flops with the logic of their cones, by the rule of the region areas, and
takes their share of the free core area, so that both sides of its edge are
placed at the same density. It binds global placement only, and repair,
port and clock buffers are legalized beside their loads. Per-lane rows
are not used. The timing-driven placer meets the broadcast and the compare
tree without them (run 011), and a fence for each lane would need the lane
names kept through synthesis. The west and middle macro columns are placed
as in release 1.0, and the taller die gives their channels more room. The
keep-out stays 17 x 17 um in the north-east corner (x 181.72 to 198.72 um,
y 108.28 to 125.28 um), beside the lanes. The power grid and the clock tree
are built by the rules of sections 14.3 and 14.4 on the new outline.

17.5 Pin order
--------------

The derivative's pin order, ``constraints/thebe_tce_l8.pins``, is generated
from the release's by ``scripts/derive_pin_order.py``. Each port keeps its
edge, its order along the edge and its layer. Its offset is scaled by the
ratio of the new edge length to the old and put on the nearest track of its
layer. A port that then comes within the release's closest spacing on that
layer, or out of order on its edge, is moved to the next free track. The
ratios and tracks are given in the following table.

=============  =========================  ==============================
Edge           Length ratio               Layers and track pitch
=============  =========================  ==============================
west, east     125.28 / 112.32 = 1.11538  M4 at 48 nm, M6 at 64 nm
south          198.72 / 177.12 = 1.12195  M5 at 48 nm, M7 at 64 nm
=============  =========================  ==============================

The committed file must equal the generator's output. The floorplan places
every port from it, as in release 1.0.

17.6 Budgets
------------

The budgets of the derivative that differ from section 15 are listed in the
following table. The other budgets of section 15 (setup path, macro read,
macro hold, code latency, SLVT and BIST) apply unchanged.

=============  ============================================================
Item           Budget
=============  ============================================================
cells          about 65,000, ceiling 100,000
flops          about 9,600 with HOLD
scan chains    chains 0 to 14 of about 636 flops on ``core_clk``, chain 15
               on ``reg_clk``, none over 800
shift count    at least the longest chain (section 17.8)
power          about 70 mW at the workload at TT
IR drop        2.5% of 0.70 V per rail, about 1.5% expected
throughput     128 cycles per block, sustained
=============  ============================================================

Release 1.0 draws 49.0 mW at the workload, of which 27 mW are the macro
estimates. The derivative encodes twice the blocks per second, hence the
higher power. The IR drop expected is for the grid of section 14.3.

17.7 Timing risks
-----------------

The timing and supply risks that the added lanes and the wider die bring
are listed in the following table, with the plan and the fallback for
each. Every fallback except the denser straps is an RTL change, made as
a patch of the derivative (section 17.9). The first full pass, run 011,
met the broadcast, compare tree and tag read paths without a fallback.

=============  ================================  ================================  ================================
Risk           Cause                             Plan                              Fallback
=============  ================================  ================================  ================================
broadcast      pixel and candidate broadcast     broadcast register in the centre  one copy of the broadcast
               to eight lanes, twice the load    of the lane array, buffered by    register per lane row
               and wires up to about 60 um       the flow
compare tree   eight lanes to two in cycle 1     kept in one cycle, with the tree  cycle 1 split, code latency 6
               of section 10.1, an all-pairs     placed between the lane rows      of the 8 allowed
               compare within each group of
               four
east supply    twice the switching activity in   grid of section 14.3, IR drop     denser M5 and M6 straps over
               the east region                   measured at the L=8 workload      the lanes
tag read       ``sel_block_id[2]_reg`` to        fanout of the FIFO select split,  tag read registered beside the
               ``code_tag[23]_reg``, +12.6 ps    packer at the east pins           FIFO, because the block number
               at L=4 (run 007), from the west                                     is fixed at least 11 cycles
               tag FIFO to the east packer                                         before the code is written
               across a die about 21 um wider
entry release  ``code_ready`` to                 occupancy and entry-release       entry release registered where
               ``occupancy[6]_reg``, +32.3 ps    logic placed towards the middle,  the ``tile_ready`` rules of the
               at L=4 (run 010), from the east   port buffer sized                 interface document allow
               pin to the west ingress
=============  ================================  ================================  ================================

17.8 Scan
---------

The derivative keeps the 16 chains of section 13. Chains 0 to 14 are on
``core_clk`` and chain 15 on ``reg_clk``, and no chain holds more than 800
flops. Of its 9,603 flops, the 14 synchronizer flops stay out of scan, so
9,589 flops are swapped to scan flops. Chains 0 to 14 then hold about 636
flops each and chain 15 about 55.

The 500-clock procedure of releases 1.0 and 1.1 does not load these chains.
The derivative therefore has its own chain table and shift procedure, whose
shift count is at least its longest chain. The count is given in the
hand-off view ``views/l8/thebe_tce.shift`` as the line ``shift_clocks N``.
The scan shift simulation holds every chain to that count and fails on any
chain longer than it. The chain table and the count are recorded in the
integration notes from the first full pass of the derivative, run 011.

17.9 Sources and sign-off
-------------------------

``make LANES=8`` builds the derivative. Make copies the release 1.0 RTL and
testbench under ``build/thebe_tce_l8/src``, applies the RTL and testbench
parts of ``eco/hold.patch`` and sets ``tce_pkg::LANES`` to 8. The
derivative's own design file list, ``derivatives/thebe_tce_l8.json``, names
that copy. ``make LANES=8`` always builds this derivative, HOLD included.
Any lane count other than 4 or 8 is an error, as is a lane count given
together with ``ECO=...``.

No other RTL change is planned. An RTL change that a report shows L=8 to
need is made as one further patch of the derivative, applied beside the
HOLD patch, and it must touch no testbench file.

The derivative has its own sign-off configuration, ``thebe_tce_l8``, with
its own locked limits. Its planted faults take their expected texts from
the derivative's own figures. The databases of releases 1.0 and 1.1 must
still rebuild byte for byte after a derivative build.

17.10 RTL freeze
----------------

The derivative's RTL was frozen at commit 09b7bdd, after its first full
pass (run 011). At freeze the die is 198.72 x 125.28 um (24,895.6 um2) and
the core 194.40 x 120.96 um, and the die area joins the specification's
limits of the derivative. A later RTL change of the derivative needs a
reason from a report, a review or a failing test. One such change was made
in closure (section 17.11), and the outline stays as frozen.

17.11 Closure
-------------

Run 011 missed setup by 0.24 ps at SS on ``code_ready`` to
``occupancy[6]_reg``, because ``code_ready`` entered the seven-bit
occupancy update at the head of its carry chain after the 500 ps input
budget and about 70 ps of wire from the east pin. The derivative's own
patch, ``eco/thebe_tce_l8.patch``, forms the next occupancy with and
without an entry release from the flops alone, and ``code_ready`` selects
between them last. The function is unchanged cycle for cycle, which a
Yosys proof of the ingress before and after shows. Both next values are
kept nets, so that flat synthesis cannot fold the select back into the
carry, and the mapped netlist has 3 cells from ``code_ready`` to each
``occupancy`` D pin, against 12 before. The patch touches no testbench
file.

Run 011 also missed hold in shift by 4.3 ps at FF on ``scan_in[6]``. The
routing stage repairs hold against global-route estimates, which read that
path 20.4 ps better than the extraction does. The derivative's closing
stage therefore repairs hold again on its own extraction, after the
threshold swaps, at TT and FF in each mode with that mode's constraints,
then places and routes the changed cells, extracts again and times every
mode and corner. Releases 1.0 and 1.1 do not take this step.

The lanes and the compare tree are held in the north-east of the east
region as section 17.4 describes. In run 011 the cells along the north
edge beside the keep-out were the ingress tag store (1,536 flops of
``u_ingress.tag_q``), stretched across the die between the ``tile_tag``
pins on the west edge and the ``code_tag`` pins on the east edge, both at
y 90 to 106 um. The region moves it out of the east region.

The power density of run 013's final layout at the workload, in 10 um
tiles with the macro power estimates added, puts the hottest tiles on the
candidate-bank macro columns (10.9 W/mm2 at x 45 um, y 35 um, 155 um from
the keep-out), and only because of their estimate. The hottest logic tile
is the tile buffer's write data registers in the west channel (3.31 W/mm2
at x 25 um, y 95 um, 157 um from the keep-out). The lanes and the compare
tree, 14.8 of the 29.3 mW of logic power, fill the east region up to the
keep-out, whose nearest lane tile (2.24 W/mm2) lies 30 um from it. The
integration notes (section 12) give the map.

18 Release 2.1 register clock gating
====================================

18.1 Power of release 2.0
-------------------------

Release 2.0 (run 013) draws 58.85 mW at the workload at TT, of which
29.51 mW are the macros (27.0 mW of estimates and 2.51 mW from their
Liberty views) and 29.34 mW are logic. Its only clock gates are the 28
macro read and write gates, so every one of its 9,603 flops is clocked on
every edge. The logic power by unit is given in the following table.
``make LANES=8 power-split`` derives it from sign-off's power per instance,
and its sums equal sign-off's figures (clock 6.112 mW, sequential
14.159 mW, combinational 9.069 mW).

The flop clock pin column is each flop's internal power with every flop
pin except CLK held still, at the workload's duty of those pins, which is
the same analysis with only the data activity removed. The clock tree
column holds the clock buffers and the 28 macro gates, with the switching
of every clock net, the flops' CLK pin capacitance included. Other is the
remaining internal and switching power. The tag store is the 1,536 flops
of ``u_ingress.tag_q``, and its write decode and read multiplexer stay
with ``tce_ingress``.

=======================  =====  ==========  ==========  ======  =======  ======
Unit                     Flops  Clock pins  Clock tree  Other   Leakage  Logic
                                (mW)        (mW)        (mW)    (mW)     (mW)
=======================  =====  ==========  ==========  ======  =======  ======
``tce_lane`` (8)         4,181  4.733                   9.254   0.012    13.999
tag store                1,536  1.835                   0.000   0.000    1.835
``tce_cluster``          811    0.900                   0.717   0.001    1.617
``tce_ingress``          436    0.495                   0.658   0.002    1.154
``tce_planar``           345    0.391                   0.575   0.001    0.967
``tce_search_seq``       553    0.618                   0.315   0.001    0.934
``tce_compare``          473    0.532                   0.316   0.001    0.849
``tce_sram_64x64``       391    0.433                   0.324   0.001    0.757
``tce_sram_32x46``       392    0.437                   0.114   0.001    0.551
``tce_cand_banks``       168    0.195                   0.000   0.000    0.195
``tce_packer``           112    0.126                   0.024   0.001    0.150
``tce_csr``              56     0.068                   0.000   0.000    0.069
``tce_reg_if``           88     0.057                   0.002   0.000    0.059
``tce_bist``             47     0.058                   0.000   0.000    0.058
port buffers, sync       14     0.011                   0.019   0.000    0.030
clock tree                                  6.110               0.002    6.112
total                    9,603  10.888      6.110       12.319  0.023    29.340
=======================  =====  ==========  ==========  ======  =======  ======

The flops' clock pins take 10.89 mW of internal power, 1.13 uW a flop.
Of the 6.11 mW of the clock tree, 2.24 mW is the switching of the flops'
CLK pin capacitance and 0.90 mW that of the leaf wiring to the flops, so
about 14.0 mW of the 29.34 mW follow the flop clocks alone. The logic
leakage is 0.02 mW. Sign-off's leakage of 1.83 mW is almost all the
macros' Liberty leakage.

18.2 Idle power
---------------

The idle figure is the logic power with both clocks running at their func
periods, no tile offered, ``code_ready`` high, no register access and
CTRL at its reset value. The final netlist is simulated with the kit's
cell models from reset for 2,000 core cycles, and the activity of the
following 1,000 cycles is written as a VCD of every cell pin. OpenSTA
reads it with ``read_vcd`` and analyses it with sign-off's Liberty views
at TT, parasitics and port constraints. The run must annotate at least
95% of the pins and of the flop clock pins, and the window's clocks must
run at 1.000 ns and 4.000 ns. ``make LANES=8 idle-power`` measures it on
the final database and netlist, and ``make LANES=8 idle-power-fails``
shows the check failing on a window whose core clock stops half-way.

Run 013's idle figures are given in the following table. The macros'
Liberty power (1.81 mW, nearly all leakage) is kept apart and their
estimates are left out.

===========================  ==========
Item                         Idle (mW)
===========================  ==========
flop clock pins              11.642
clock tree                   6.105
other                        0.000
leakage                      0.029
logic                        17.777
===========================  ==========

The lanes' flops alone take 5.10 mW and the tag store 1.86 mW. A flop's
clock pin costs 1.21 uW at idle against 1.13 uW at the workload, because
the Liberty energy depends on the state of D and QN.

18.3 Gating plan
----------------

The registers are gated by bank as the following table gives. The flops
are release 2.0's, assigned to banks by their names in the final netlist.
The load rate is counted on the bench's ``workload`` run of release 2.0's
RTL (13,575 cycles after reset). Q toggles are the flops' mean output
transitions a cycle in sign-off's workload activity. Clock pins are each
bank's flop internal clock power and CLK pin switching at the workload, and
leaf is its share of the leaf clock wiring. SS slack is the worst present
setup slack into the bank's D pins in func, with sign-off's SS parasitics.

The saving at the workload is the clock pins and leaf times the share of
cycles the gate is closed, less the gates' own power. An ICGx1 at 1 GHz and
TT takes 0.38 uW closed and 1.04 uW open, and its CLK pin adds 1.07 uW of
switching to its leaf net. The ingress input registers load the tile bus on
every cycle, so gating them also removes their data power. The idle saving
takes every gate as closed.

=========================================  =====  =====  ===========================  ======  =======  ======  =====  =======  ======  ======
Bank                                       Flops  Gates  Load condition               Load    Q        Clock   Leaf   SS       Saving  Idle
                                                                                      rate    toggles  pins    (mW)   slack    (mW)    saving
                                                                                                       (mW)           (ps)             (mW)
=========================================  =====  =====  ===========================  ======  =======  ======  =====  =======  ======  ======
ingress input tile and tag                 408    7      accepted tile                1/131   0.312    0.560   0.034  +317.2   0.870   0.627
ingress tag store                          1,536  64     write of its entry           1/8354  0.000    2.193   0.142  +54.7    2.243   2.269
cluster tile register                      336    6      block load or cluster busy   0.73    0.231    0.449   0.031  +127.3   0.118   0.508
cluster per-block state                    475    8      cluster busy                 0.73    0.139    0.641   0.048  +32.0    0.171   0.725
search tile register                       384    6      block activation             1/131   0.004    0.513   0.037  +129.4   0.537   0.583
planar fitter state                        400    7      planar fitter busy           0.56    0.087    0.547   0.041  +21.7    0.245   0.614
search sequencer broadcast and state       165    3      broadcast valid              0.98    0.080    0.229   0.016  +88.1    -0.002  0.254
lane paint colours                         733    8      ``bc_valid`` and             1/16    0.018    0.980   0.081  +10.8    0.984   1.128
                                                         ``bc_first``
lane pipeline stages                       3,436  54     stage valid                  0.98    0.265    4.716   0.310  +16.2    -0.018  5.234
compare level and window                   153    3      lane result valid            1/16    0.017    0.208   0.015  +5.1     0.205   0.233
compare running best                       202    4      merge or payload write       1/18    0.005    0.273   0.020  +20.3    0.271   0.306
compare selection and packer output        186    3      selection or output load     1/131   0.004    0.255   0.017  +30.8    0.265   0.286
macro wrappers                             783           ungated                              0.004    1.052   0.079  +111.0
register port, synchronizers, resets       102           ungated                              0.000    0.081   0.005  +391.9
BIST controller                            47            ungated                              0.000    0.069   0.004  +346.5
control, CSR and candidate settings        257           ungated                              0.001    0.361   0.023  +39.5
total                                      9,603  173                                                  13.126  0.904           5.890   12.769
=========================================  =====  =====  ===========================  ======  =======  ======  =====  =======  ======  ======

The expected saving at the workload is 5.89 mW, which takes the block from
58.85 mW to 52.96 mW against the target of at most 53.0 mW. The plan
therefore reaches the target only by 0.04 mW, which is less than what the
table leaves out: the enable logic and the enable flops loaded a cycle
ahead, the gates' own leaf buffering, and the lane and broadcast banks,
which are busy at the workload and cost 0.02 mW there. The target is at
risk, and this is the best plan found, since every bank that loads less
often than every cycle is gated. The expected idle saving is 12.77 mW, from
17.78 mW to 5.01 mW against the target of at most 8.89 mW, which the plan
meets with a wide margin.

Every bank except the ingress input registers and the two tile registers
has less present slack at its D pins than the 100 to 125 ps that a gate
takes from an enable path, so its enable must come from a flop of its own
loaded a cycle ahead. The D pin slack bounds the enable path only from
above, because the enable is one of several inputs of the hold
multiplexer, so every enable path is timed again at placement.

18.4 Banks as built
-------------------

The gating patch, ``eco/thebe_tce_l8_gating.patch``, is applied after the
entry release patch of section 17.11 and touches no testbench file. It
places 157 register gates, each a ``tce_clock_gate`` with ``scan_en`` as its
test enable, in front of the banks given in the following table. The flops
are those of the RTL, and the synthesized netlist has 8,389 flops behind
register gates.

=====================  =====  =====  =======================================================  ==============================
Unit                   Gates  Flops  Enables                                                  Enable source
=====================  =====  =====  =======================================================  ==============================
``tce_ingress``        71     1,944  accepted tile (six 64-bit slices and the tag), write of  ``tile_valid`` and flops, and
                                     each tag store entry                                     the write flop
``tce_cluster``        9      800    block load, sum, split, mask, divide and colour phases   unit flops
``tce_planar``         10     398    start and phase of the fit, code writes                  unit flops
``tce_search_seq``     4      472    block activation, window start, running window           unit flops
``tce_lane`` (8)       7      562    paint load at a window's first pixel, stage valid bits   own enable flops and valid pipe
``tce_compare``        5      414    window end, block's last window, lane result, merge,     own enable flops and unit flops
                                     payload write
``tce_packer``         2      112    output load or core reset                                unit flop and ``rst_n``
=====================  =====  =====  =======================================================  ==============================

The lane paint and pixel registers and the compare tree's window and planar
fields load from enable flops of their own (``paint_en``, ``pixel_en``,
``window_en``, ``planar_en``). Each is loaded from the next value of the
search sequencer's broadcast flops, which the sequencer exports, so it
equals the broadcast condition that release 2.0 used in every cycle.
Release 2.0's synthesis merged the equal valid pipes of lanes 1 to 7 into
lane 0's. Each lane now drives its stage gates from its own valid pipe.

Only the packer's output registers keep a reset term in their gate enable,
taken straight from ``rst_n``, whose path to them had 268.9 ps in run 013.
Every other gated bank has lost its reset, because each holds values that
are rewritten before any reader that a valid bit or a strobe qualifies can
see them. The register port handshake, the synchronizers, the reset
synchronizers, the BIST controller, the macro wrappers with their gates,
the candidate banks' control and the units' valid and state flags stay
ungated. A hold multiplexer that only held a value in a gated bank is
removed. The compare tree keeps one, on its best key, where the merge
select comes out of a 22-bit compare too late for a gate.

18.5 Proof
----------

``make LANES=8 gating-equiv`` proves the gated RTL equal to release 2.0's,
unit by unit and register by register. Both designs are read flat, every
flop is cut, and each gate is taken as a clock enable with ``scan_en`` and
``test_mode`` at 0. For every register of release 2.0, a load with its gate
open must give release 2.0's next value, and its gate may be closed only
when release 2.0's register keeps its value. Outputs, macro inputs and the
macro clock enables are compared as well. New registers are listed in
``eco/thebe_tce_l8_gating.new`` with the expression over release 2.0's
registers that each equals, which is assumed in the present state and
proven in the next.

Registers that may differ from release 2.0's are listed with their kind and
reason in ``eco/thebe_tce_l8_gating.exempt``. A register of kind reset has
lost its reset and is compared in every cycle in which ``rst_n`` is high. A
register of kind unread keeps its present value shared with release 2.0 and
its next value is not compared, because it now loads only under a valid
condition where release 2.0 loaded every cycle. The groups are given in the
following table.

=====================  ===========  ===============================================================
Unit                   Kind         Registers and argument
=====================  ===========  ===============================================================
``tce_ingress``        unread       ``input_tile_q``, ``input_tag_q``: read only through the
                                    buffer and tag store writes, which need an accept in the
                                    cycle before, which opened their gate
``tce_ingress``        reset        ``tag_q``: an entry reaches ``code_tag`` only for a block whose
                                    tile was written after the reset
``tce_cluster``        reset        block state (``tile_q``, sums, counts, ``mask_q``, ``color_q``,
                                    ``rank_q``): rewritten in the block before ``cand_valid``
``tce_cluster``        unread       divider feed and pipeline: read only by the colour shift at
                                    pixels 6 to 11 of the pass whose pixels 0 to 10 load them
``tce_planar``         reset        sums, work registers, codes and error: cleared by ``start`` or
                                    written before ``done``
``tce_planar``         unread       ``pixel``, ``magnitude``, ``squared``: read only in the sum and
                                    accumulate cycles that load them
``tce_search_seq``     reset        search tile and window fields: loaded before the first valid
                                    pixel of the block or window that reads them
``tce_search_seq``     unread       ``bc_pixel``, ``bc_pixel_index``: read by the lanes only under
                                    ``bc_valid``
``tce_lane`` (8)       reset        ``paint``: loaded at every window's first pixel
``tce_lane`` (8)       unread       pipeline stages, ``res_error``, ``index_shift``: each stage
                                    loads under its own valid bit, a result needs 16 contiguous
                                    pixels of an open window, and the compare tree reads it only
                                    in the ``res_valid`` cycle
``tce_compare``        reset        window, planar, level and best fields: read only under the
                                    result strobe or selection that follows their load
=====================  ===========  ===============================================================

The proof ended with ``PASS gating equivalence: 22 units, 10232 flops,
8636 gated, exempt 4152 reset, 4372 unread`` on the patch of the RTL
freeze. Its limits follow. It is a one-step proof from any state in which
the registers correspond, so that a reset brings them into correspondence
is shown by the four-state reset simulation and the testbench, not by the
proof. The unread kind rests on its written argument, the testbench and the
lane and ingress unit tests. A difference that spreads through an exempt
register is not seen, since registers fed from it are compared with equal
inputs. Test mode capture cycles are not compared.

``make LANES=8 gating-equiv-fails`` shows the proof failing on three bad
inputs: the planar fitter's sum enable without its ``start`` term, the
packer's output enable without its reset term, and a gated register port
read data register with the core reset added to its enable where release
2.0's register kept its value.

18.6 Tests
----------

The locked testbench passes every run on the gated sources with 128 cycles
per block, BIST in 647 cycles and a code latency of 5. The lane and ingress
unit tests compare their units with cycle models. The lane's results are
compared only in the ``res_valid`` cycle, since its pipeline now loads only
under valid bits, and each test drives the next values of the broadcast
flags that the lane's enable flops load. ``make regif-tests`` answers a
register read in the core, resets the core before ``reg_ack`` in every core
cycle of the handshake and at eight phases of ``reg_clk``, and checks the
read data against the interface document. It fails on three faults of the
register port (``make regif-tests-fails``).

18.7 Layout
-----------

The derivative keeps release 2.0's outline, floorplan, regions and pin
order. The clock tree stage hangs the 28 macro gates as before and leaves
the register gates where placement put them, as ``ICGx4_ASAP7_75t_L``
cells, whose slew stays under 60 ps up to 24 fF of load at TT, with a clock
pin no larger than the ICGx1's. The tree is built through them, balanced
between gated and ungated sinks. ``make LANES=8 clock-gate-check`` shows on
the clock tree database that exactly one gate lies between ``core_clk`` and
each macro clock pin and at most one before every other sink, and
``clock-gate-check-fails`` shows it failing on a macro gate hung below
another gate. ``make LANES=8 clock-tree-report`` gives the insertion delay
and its spread for ungated and gated sinks and for the macro clock pins.

The closing stage's shift pass leaves ``scan_en`` free, because OpenSTA
passes no rising edge through a gate whose test enable is held at 1, and
the gated flops would then have no hold path in the flow. Sign-off's shift
mode keeps ``scan_en`` at 1 and times the gated flops itself. The threshold
swaps of the closing stage stay on the data path and leave the clock gates
and tree as built. ``make named-paths`` lists the worst enable path of every
register gate, the ``tile_valid`` enable path and the core reset paths to
the gates.

18.8 First pass and RTL freeze
------------------------------

The RTL of release 2.1 was frozen at commit f8e3c08, after its first full
pass (run 015), in release 2.0's outline. A later RTL change needs a reason
from a report, a review or a failing test. The pass measured 52.04 mW at the
workload against the target of at most 53.0 mW and 3.61 mW of logic power
at idle against 17.78 mW. The hottest logic tiles are now lane tiles, the
nearest 26.9 um from the thermal sensor keep-out, with 2.59 W/mm2. Three
items stay open for closure. The closing stage ran without its hold repair
on extracted parasitics, whose incremental route did not converge, and hold
missed by 1.96 ps at FF on two macro inputs. Utilization in the kept
outline is 47.81% at the floorplan, below the 52% of section 14.1, because
the gating removed the hold multiplexers and most resets. The clock tree
through the gates is later and wider than release 2.0's and took 2,798
hold buffers at its stage.

The enable flops and the lanes' own valid pipes add 170 flops. Chains 0 to
14 now hold 647 flops (chain 14 646), and the derivative's shift procedure
counts 647 clocks (``views/l8/thebe_tce.shift``).
