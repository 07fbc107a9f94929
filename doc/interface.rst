.. ============================================================================
.. interface.rst
.. Thebe-TCE ports, registers and request ordering
.. ============================================================================

==========================
Thebe-TCE interface
==========================

Thebe-TCE takes 4x4 RGB888 tiles on a valid and ready link and returns one
64-bit ETC2 code per tile, in order, on a second link. A register port on its
own clock sets the encoding and reads the status. This document describes
release 1.1, which adds the HOLD register and no port. HOLD stops tile input,
so that software can drain the block and change the settings between two
known tiles. Paragraphs that apply from release 1.1 begin with "Release 1.1",
and table rows that it adds or changes end with (1.1). Release 1.0 software
never writes 0x0014, so it sees release 1.0 behaviour. Paragraphs that
concern release 2.0, the eight-lane derivative ``thebe_tce_l8``, begin with
"Release 2.0".

1 Ports
=======

The ports are listed by interface in the following table. Every input is
timed with a ``BUFx4_ASAP7_75t_R`` driver and every output with a 10 fF load.

===============  =====  ======  ===========  ==============================
Port             Dir    Width   Clock        Function
===============  =====  ======  ===========  ==============================
``core_clk``     in     1                    core clock, 1.0 GHz
``core_rst_n``   in     1       async        core reset, active low
``reg_clk``      in     1                    register port clock, 250 MHz
``reg_rst_n``    in     1       async        register reset, active low
``tile_data``    in     384     core_clk     tile, pixel p in bits 24p+23:24p
``tile_tag``     in     24      core_clk     tile tag
``tile_valid``   in     1       core_clk     tile offered
``tile_ready``   out    1       core_clk     tile accepted when both high
``code_data``    out    64      core_clk     ETC2 code
``code_error``   out    22      core_clk     squared error of the code
``code_tag``     out    24      core_clk     tag of the code's tile
``code_mode``    out    2       core_clk     0 T, 1 H, 2 planar, 3 none
``code_valid``   out    1       core_clk     code offered
``code_ready``   in     1       core_clk     code taken when both high
``reg_req``      in     1       reg_clk      request, four-phase
``reg_we``       in     1       reg_clk      write when high
``reg_addr``     in     16      reg_clk      byte address
``reg_wdata``    in     32      reg_clk      write data
``reg_ack``      out    1       reg_clk      acknowledge, four-phase
``reg_rdata``    out    32      reg_clk      read data, valid with reg_ack
``bist_start``   in     1       async        BIST start on a rising edge
``bist_done``    out    1       core_clk     BIST run ended, held
``bist_fail``    out    1       core_clk     a macro failed, held
``test_mode``    in     1       static       test mode, reset bypass
``scan_en``      in     1       shift        scan shift enable
``scan_in``      in     16      shift        scan chain inputs
``scan_out``     out    16      shift        scan chain outputs
===============  =====  ======  ===========  ==============================

Chains 0 to 14 shift on ``core_clk`` and chain 15 on ``reg_clk``. In
functional operation ``test_mode`` and ``scan_en`` are held low and
``scan_in`` is ignored.

2 Tile input
============

A tile is transferred at a rising edge of ``core_clk`` when ``tile_valid`` and
``tile_ready`` are both high. ``tile_valid`` may rise at any time and need not
wait for ``tile_ready``. Once raised, ``tile_valid`` stays high, with the tile
and tag unchanged, until the transfer. ``tile_ready`` is high when the input
buffer has a free entry, the core is out of reset and BIST is idle. The buffer
holds 64 tiles, from acceptance until the tile's code is accepted at the
output, so a burst of 64 tiles is accepted behind a stalled output.

Release 1.1. ``tile_ready`` also requires HOLD to be 0. The core performs a
HOLD write at one edge of ``core_clk``. A tile transferred at that edge is
accepted. When the write sets HOLD, ``tile_ready`` is low from the next edge
on, so no tile is accepted once ``reg_ack`` of the write has risen. When the
write clears HOLD, the first tile can be transferred at the next edge. Tiles
already accepted are encoded and leave as usual.

3 Code output
=============

Codes leave in the order in which their tiles were accepted, one per tile,
except for tiles discarded by a BIST start. A code is transferred at a
rising edge of ``core_clk`` when ``code_valid`` and ``code_ready`` are both
high. ``code_valid`` stays high, with the code unchanged, until the transfer.
A new code may follow in the next cycle.

At full candidate count with every mode enabled and ``code_ready`` held
high, one code leaves every 1,024/L core cycles, 256 at the chosen L of 4.
At any other setting a code leaves at least every 1,024/L core cycles under
the same conditions.

Release 2.0. The derivative has eight lanes and gives one code every 128
core cycles under the same conditions.

4 Register port
===============

4.1 Handshake
-------------

The register port is a four-phase request and acknowledge on ``reg_clk``.
The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable, and holds them until ``reg_ack`` rises. ``reg_rdata`` is
valid while ``reg_ack`` is high. The requester then lowers ``reg_req``, and
the block lowers ``reg_ack``. A new request may start once ``reg_ack`` is low.
The core performs the access once, between the rise of ``reg_req`` and the
rise of ``reg_ack``. Counting the ``reg_clk`` edge after which the requester
raises ``reg_req`` as edge 0, the requester first samples ``reg_ack`` high at
edge 5. Counting likewise from the fall of ``reg_req``, it samples ``reg_ack``
low at edge 2. These counts hold at the clocks of section 1.

4.2 Register map
----------------

The registers are listed in the following table. Addresses are byte
addresses of 32-bit registers. Every address from 0x0018 up is unmapped
(from 0x0014 up in release 1.0). A read of an unmapped address returns 0,
and a write to an unmapped address or to a read-only register is
acknowledged and has no effect. Address bits 1:0 are ignored.

========  ===========  ======  ============  =================================
Address   Name         Type    Reset         Contents
========  ===========  ======  ============  =================================
0x0000    ID           RO      0x54434502    block identifier
0x0004    CTRL         RW      0x00000047    mode enables, candidate count
0x0008    STATUS       RO      0x00000000    occupancy, busy, discard count
0x000C    BLOCKS       RO      0x00000000    codes accepted at the output
0x0010    BIST         RO      0x00000000    BIST done, fail, per-macro fail
0x0014    HOLD         RW      0x00000000    tile input hold (1.1)
========  ===========  ======  ============  =================================

The CTRL fields are listed in the following table.

======  ==========  ======================================================
Bits    Field       Function
======  ==========  ======================================================
0       T_EN        T mode enable
1       H_EN        H mode enable
2       P_EN        planar mode enable
6:4     COUNT       candidates per mode, 1 to 4
======  ==========  ======================================================

A COUNT of 0 is stored as 1 and a COUNT above 4 is stored as 4. Bits 3 and
31:7 read as 0 and have no function. A write of 0xFFFFFFFF therefore stores
0x00000047. HOLD is not a CTRL bit, so in release 1.1 such a write leaves
HOLD as it was.

The STATUS fields are listed in the following table.

=======  ===========  ===========================================================
Bits     Field        Function
=======  ===========  ===========================================================
6:0      OCCUPANCY    input buffer entries in use, 0 to 64
8        BUSY         an accepted tile's code is not yet accepted, and the
                      tile was not discarded
9        BIST_ACTIVE  a BIST run is in progress
31:16    DISCARDED    tiles discarded by BIST starts, saturating at 0xFFFF
=======  ===========  ===========================================================

BLOCKS counts codes accepted at the output, one core cycle after each
transfer, wrapping at 2^32. BUSY is 0 once the code of every accepted tile
has been accepted at the output, or the tile has been discarded by a BIST
start.

The BIST fields are listed in the following table. Bits 2 to 7 of
MACRO_FAIL are the input buffer banks 0 to 5, which hold tile bits 64b+63 to
64b. Bits 8 to 15 are the candidate banks, T slots 0 to 3 then H slots 0 to 3.

=======  ===========  ====================================================
Bits     Field        Function
=======  ===========  ====================================================
0        DONE         the last run has ended
1        FAIL         a macro failed in the last run
15:2     MACRO_FAIL   one fail flag per macro
=======  ===========  ====================================================

Release 1.1. The HOLD fields are listed in the following table. A core reset
clears HOLD, and a register reset leaves it as it is.

=======  ===========  ====================================================
Bits     Field        Function
=======  ===========  ====================================================
0        HOLD         while 1, ``tile_ready`` is low and no tile is
                      accepted (1.1)
31:1     none         read as 0, ignored on writes (1.1)
=======  ===========  ====================================================

Release 2.0. The derivative has the ports of section 1 and the registers of
release 1.1, HOLD included, with the same addresses, fields and reset
values. Its ID reads 0x54434502 as in release 1.1, so software cannot tell
the lane count from the block. The lane count is known from the chip's own
configuration.

4.3 Crossing
------------

The request crosses to the core through a two-flop synchronizer. Address,
write flag and write data cross as qualified signals, held while the request
is high. The acknowledge returns through a two-flop synchronizer, and the read
data is held in core flops from the access until the handshake returns to
idle.

4.4 Setting changes
-------------------

A CTRL write alone changes the settings at a point that the ports do not
show exactly, because tiles accepted before its ``reg_ack`` and not yet
started may use either setting (section 5).

Release 1.1. The following drain sequence puts the change between two known
tiles:

1. Write HOLD to 1.
2. Read STATUS until BUSY is 0.
3. Write CTRL.
4. Write HOLD to 0.

Tiles accepted before ``reg_ack`` of the first write rises use the old
setting. No tile is accepted from then until the core performs the last
write. Tiles accepted after ``reg_req`` of the last write rises use the new
setting. Step 2 waits for the output as well as the input buffer, so it
lasts as long as ``code_ready`` holds back the last code.

5 Requests that meet
====================

The outcome wherever two requests can meet on one address or resource is
given in the following table.

====================================================  =================================================
Case                                                  Outcome
====================================================  =================================================
CTRL write while blocks are in flight                 A block uses the setting current when the
                                                      cluster generator starts it. Tiles accepted after
                                                      ``reg_ack`` rises use the new setting, tiles
                                                      accepted earlier and not yet started may use
                                                      either, and each block uses exactly one. The
                                                      drain sequence of section 4.4 makes the change
                                                      exact (1.1).
Two CTRL writes in a row                              The second overwrites the first. The same rule
                                                      applies to each.
CTRL written with 0xFFFFFFFF (1.1)                    CTRL stores 0x00000047. HOLD keeps its value, so
                                                      tiles are still accepted.
HOLD set at the edge of a tile transfer (1.1)         The tile transferred at the edge where the core
                                                      performs the write is accepted. ``tile_ready`` is
                                                      low from the next edge, so no tile is accepted
                                                      once ``reg_ack`` of the write has risen.
HOLD set with the input buffer full (1.1)             ``tile_ready`` stays low as entries are freed.
                                                      The buffered tiles are encoded and leave as
                                                      usual, and BUSY falls when the last code is
                                                      accepted.
HOLD set with ``code_ready`` low (1.1)                The codes are held and no tile is discarded. BUSY
                                                      stays 1 until the last code is accepted.
Two HOLD writes in a row (1.1)                        The second overwrites the first. Each takes
                                                      effect at the edge where the core performs it.
Tile in the first cycle after HOLD clears (1.1)       The tile is not accepted at the edge where the
                                                      core performs the write. It is accepted at the
                                                      next edge, before ``reg_ack`` of the write rises,
                                                      when the buffer has a free entry and BIST is
                                                      idle. After a drain it uses the new setting.
``bist_start`` during tile traffic                    Tiles before their last accumulate are discarded
                                                      and counted in DISCARDED. Every accepted tile
                                                      either yields its code or is counted, once. Codes
                                                      that do appear are correct and in order.
``bist_start`` with a code held                       The code stays in the output register until
                                                      accepted, and is not counted as discarded.
``bist_start`` during a BIST run                      Ignored. A rise in the last three core cycles
                                                      before ``bist_done`` rises may be ignored or
                                                      start a new run.
``bist_start`` and HOLD at 1, in either order (1.1)   The run is as in release 1.0, and its discarded
                                                      tiles are counted in DISCARDED. After the run
                                                      ``tile_ready`` stays low while HOLD is 1. A HOLD
                                                      write during the run is performed.
Register read of BIST during a run                    DONE and FAIL read 0 until the run ends.
``tile_valid`` while ``tile_ready`` is low            No transfer. The tile stays offered.
``code_ready`` low                                    The code is held. The buffer fills and
                                                      ``tile_ready`` falls after 64 tiles.
Core reset during a register transfer                 A transfer that the core performed completes with
                                                      its data. One not yet performed is performed after
                                                      the reset ends, on the reset register values.
Core reset with HOLD at 1 (1.1)                       HOLD returns to 0 with the other registers, and
                                                      ``tile_ready`` returns after the reset as in
                                                      release 1.0. A HOLD write that the core has not
                                                      performed when the reset starts is performed
                                                      after it ends.
Register reset during a transfer                      The transfer is abandoned. A write that the core
                                                      had performed stays performed. A request still
                                                      high when the reset ends is a new transfer.
Register reset with HOLD at 1 (1.1)                   HOLD stays 1, and ``tile_ready`` stays low until
                                                      HOLD is written 0 or the core is reset.
Core reset with ``bist_start`` held high              BIST stops and does not restart after the reset.
                                                      Only a new rise at the pin starts a run.
Tile in the first cycle after ``core_rst_n`` rises    Accepted once ``tile_ready`` rises, four core
                                                      cycles after the pin.
Register request in the first cycle after a reset     Performed normally once the previous
                                                      handshake has returned to idle.
====================================================  =================================================
