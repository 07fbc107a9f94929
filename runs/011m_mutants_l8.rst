.. ============================================================================
.. 011m_mutants_l8.rst
.. Mutant runs on the L=8 derivative and the lane tests
.. ============================================================================

==============================================
Run 011m: mutant runs of the L=8 derivative
==============================================

1 Sign-off run
==============

The derivative's sources are release 1.0's RTL with ``eco/hold.patch``
applied and ``tce_pkg::LANES`` set to 8, as ``make LANES=8
derivative-sources`` writes them under ``build/thebe_tce_l8/src``. The
sign-off mutant check was run on them with the locked bench,
``signoff run signoff/thebe_tce_l8.toml --only mutants --out
build/signoff/l8_function``, and passed with 2 of 2 items in 520 s. Three
mutants in each draw were replaced as proved equivalent. The two items of
``report.json`` read as follows.

::

    all      90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
    control  80 % (at least 70), 16 of 20 caught (3 others proved equivalent)

Seven mutants survived. Survivors 2, 94 and 104 are release 1.0's 2, 93
and 103. Each is on the same line of the same file (``tce_cluster.sv:47``,
``tce_lane.sv:162`` and ``tce_search_seq.sv:259``, which the derivative
copies unchanged) and makes the same change in the mutated netlist. For 94
and 93 this is the clear of lane 1's green magnitude of paint 0. The other
four are new and all lie in ``tce_lane``. Their outcomes are given in the
following table.

===  ==================================================  ==========================================================
#    Mutant                                              Outcome
===  ==================================================  ==========================================================
2    ``tce_cluster``: ``sum_pass_q`` resets to 1         Survives, for the reason given in run 003.
21   ``tce_lane``: lane 4 green of paint 3 resets to 1   Caught by the lane tests on ``res_index`` and
     instead of 0                                        ``res_error``. No test at the block's ports can see it
                                                         (section 2).
25   ``tce_lane``: lane 4 reset clear of the red pixel   Caught by the lane tests on ``res_error``. No test at the
     register writes the green one, so red is held       block's ports can see it (section 2).
     through reset
94   ``tce_lane``: lane 1 green magnitude of paint 0     Survives. Run 003 covers the clear out of reset, and
     cleared out of reset and not in reset               section 3 the missing clear in reset.
101  ``tce_lane``: lane 6 ``paint_distance`` of paint 3  Survives. No test at any port can see it (section 3).
     cleared out of reset and not in reset
104  ``tce_search_seq``: ``first_empty`` stuck at 0      Survives, for the reason given in run 003.
105  ``tce_lane``: lane 7 blue ``squared`` of paint 0    Survives. No test at any port can see it (section 3).
     not cleared in reset
===  ==================================================  ==========================================================

2 Lane tests
============

Survivors 21 and 25 change only lane 4's ``res_error`` and ``res_index``
in the cycles after a reset and before the first window. The compare tree
reads these ports only while ``res_valid`` is asserted. A lane asserts
``res_valid`` only for a window opened by a valid first pixel, which loads
the paints and clears the sum, and the window's 16 pixels then fill
``res_index``. The block's outputs are therefore unchanged, and the
sign-off proof left both mutants undecided. Because the result
registers run without an enable, the lane's own ports show both changes.

``tests/lane/tce_lane_tb.sv`` runs all eight lanes on one broadcast next
to a cycle model of the lane (``tests/lane/tce_lane_model.sv``) and
compares every port in every cycle, reset and idle cycles included. The
model forms the paints by the ETC2 T and H rules and picks the nearest
paint by integer squared distance. The bench sends 1000 windows of 16
random pixels in T and H mode, with extreme and equal base colors. About
one window in 16 is flushed. A reset falls inside every 125th window and
follows a pixel with red at 0xC0. Twelve idle cycles of nonzero pixels
follow each reset. ``scripts/lane_tests.sh`` builds the bench in
Verilator 5.046 and runs it with seeds 1 to 3, each from random register
contents (``+verilator+rand+reset+2``). The targets are in
``flow/tests.mk``. Each fault patch in ``tests/faults`` writes one
survivor into a scratch copy of ``tce_lane.sv``.

The two targets were run on one core, with the following results.

==============================================================  =====  ========================================
Command                                                         Time   Result
==============================================================  =====  ========================================
``make -f Makefile -f flow/tests.mk lane-tests``                34 s   PASS, 8 of 8 lanes in each of 3 runs
``make -f Makefile -f flow/tests.mk lane-tests-fails``          78 s   Both faults fail, on lane 4 alone
==============================================================  =====  ========================================

The lines printed by ``lane-tests`` follow.

::

    seed 1: 8 passed, 0 failed
    seed 2: 8 passed, 0 failed
    seed 3: 8 passed, 0 failed
    PASS lane tests, every lane equal to its model in every cycle of 3 runs

``lane-tests-fails`` printed the lines below for seed 1, and the same
pattern for seeds 2 and 3.

::

    FAIL seed 1 lane 4 res_error differs in 206 cycles, first at cycle 11, 8 after reset: 0x6002, expected 0x600b
    FAIL seed 1 lane 4 res_index differs in 326 cycles, first at cycle 11, 8 after reset: 0xdaa00000, expected 0x5aa00000
    seed 1: 7 passed, 1 failed
    the lane tests failed on lane_paint_reset_value, lane 4 res_index, as they must
    FAIL seed 1 lane 4 res_error differs in 216 cycles, first at cycle 9, 6 after reset: 0xb139, expected 0x0
    seed 1: 7 passed, 1 failed
    the lane tests failed on lane_pixel_reset_address, lane 4 res_error, as they must

With survivor 21, while the paints of lane 4 still hold their reset
values, paint 3 is nearer than the others to any pixel with green of 1 or
more. Lane 4 then picks paint 3 (bits 31:30 of ``res_index``) where the
model picks paint 1. The first mismatch of survivor 25 in
these runs comes from the random contents at power-on. The pixel fault's
build was also run from all-zero contents (``+verilator+rand+reset+0``,
seed 1). Its first mismatch was then at the first reset inside a window,
6 cycles after release, with ``res_error`` at 0x9000 (0xC0 squared, the
red held through reset).

The bench's own guard was seen to fail. With ``+windows=100`` every lane
reported ``only 91 windows compared, at least 800 needed``. The script
stops with ``FAIL`` when it is given a wrong file or none.

3 Survivors that no test reaches
================================

Survivors 94, 101 and 105 each leave one register of a lane's distance
pipeline uncleared in reset. For 94 and 101 the inverted enable also
clears the register out of reset, but the data load of the same cycle
wins, as run 003 says for survivor 93. The held value moves one stage per
cycle and reaches the nearest-paint select at the first edge after reset
for 101 (``paint_distance``), the second for 105 (``squared``) and the
third for 94 (``magnitude``). During the first four edges the ownership
flags still hold their cleared value, which marks paints 2 and 3 as owned,
and paint 2's distance is 0 because its own stages were cleared. Paint 2's
key (distance, then the inverted ownership bit) is therefore 0, the least
key, so paint 2 wins whatever paint 0 or paint 3 holds. None of the three
registers belongs to paint 2. By the next edge the register has been
loaded from cleared stages, so no port of the lane or of the block can
differ, whatever value the register held.

Survivors 94, 101 and 105 were also written as RTL changes in scratch
copies of the lane and run through ``scripts/lane_tests.sh``. The clear of
the one register was left out in reset, and for 101 the clear out of
reset was added as well. Each passed all three runs. These patches are not
kept.

The sign-off mutant check counts only benches of the block's top, so it
will still list 21 and 25 as survivors. The lane bench was not run in a
four-state simulator, and the sign-off check was not run again.
