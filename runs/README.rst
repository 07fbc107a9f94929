.. ============================================================================
.. README.rst
.. Thebe-TCE runs table and run records
.. ============================================================================

==============
Thebe-TCE runs
==============

1 Runs table
============

Each run that decided something is listed in the following table, newest
last. Slack is at the SS corner in func for setup and at FF for hold, in ps.
Area is standard-cell area without fill, in um2. A dash means the stage was
not reached or the figure was not measured.

====  ========  ==========  =========  ========  ========  ========  =====  ========  =================================
Run   Commit    Stage       Setup WNS  TNS       Hold WHS  Overflow  DRC    Area      Record
====  ========  ==========  =========  ========  ========  ========  =====  ========  =================================
001   921a538   synthesis   -          -         -         -         -      8,636     001_trial_synthesis (L=4)
001   921a538   synthesis   -          -         -         -         -      11,079    001_trial_synthesis (L=8)
002   921a538   placement   -168.7     -1,361.2  -         -         -      7,154     002_placement
002   b8d1c5d   placement   -7.6       -17.6     -         -         -      7,151     002_placement
004   921a538   route       -181.0     -2,057.5  -3.1      0         0      7,440     004_first_route
005   bfd63e3   tree        -0.9       -0.9      -42.1     -         -      7,474     005_first_signoff
005   bfd63e3   route       +0.4       0.0       +6.1      0         0      -         005_first_signoff
005   e71ffd0   sign-off    +5.6       0.0       +0.3      0         92     7,399     005_first_signoff
006a  663124a   sign-off    -13.2      -202.0    +3.8      0         0      7,217     006_signoff_pass
006   1fde541   tree        +0.1       0.0       +5.2      -         -      7,293     006_signoff_pass
006   1fde541   route       +0.3       0.0       +10.1     0         0      7,302     006_signoff_pass
006   1fde541   sign-off    +9.0       0.0       +3.9      0         0      7,218     006_signoff_pass
007a  -         floorplan   -          -         -         -         -      -         007_closure (pin check)
007b  -         placement   -          -         -         -         -      -         007_closure (stopped)
007   c6d9a26   placement   -10.4      -71.7     -         -         -      7,074     007_closure
007   c6d9a26   tree        +0.2       0.0       +7.4      -         -      7,238     007_closure
007   c6d9a26   route       -2.9       -2.9      +10.0     0         0      7,240     007_closure
007   c6d9a26   sign-off    +9.7       0.0       +7.1      0         0      7,156     007_closure
007c  1b7a8fa   tree        +0.2       0.0       +7.4      -         -      7,238     007_closure (stopped, clean clone)
007   ef1fc42   sign-off    +9.7       0.0       +7.1      0         0      7,156     007_closure (clean clone)
008a  cfba7c8   views       -          -         -         -         -      -         008_release (options refused)
008b  cfba7c8   sign-off    +9.7       0.0       +7.1      0         0      7,156     008_release (build of 008a)
008   cfba7c8   sign-off    +9.7       0.0       +7.1      0         0      7,156     008_release (release 1.0)
009   bc47c20   sign-off    +9.7       0.0       +7.1      0         0      7,159     009_eco1 (ECO, 3 checks failed)
010a  eadc258   sign-off    +9.7       0.0       +7.1      0         0      7,159     010_release_1_1 (ECO rebuilt, record)
010   eadc258   sign-off    +9.7       0.0       +7.1      0         0      7,156     010_release_1_1 (release, 1.0 level)
010   eadc258   sign-off    +9.7       0.0       +7.1      0         0      7,159     010_release_1_1 (release 1.1)
011m  09b7bdd   RTL         -          -         -         -         -      -         011m_mutants_l8 (L=8 mutants, lane tests)
011   09b7bdd   synthesis   -          -         -         -         -      10,988    011_l8_first_pass (L=8)
011   09b7bdd   placement   -20.1      -38.8     -         -         -      9,681     011_l8_first_pass (L=8)
011   09b7bdd   tree        -43.5      -84.8     +8.6      -         -      9,879     011_l8_first_pass (L=8)
011   09b7bdd   route       -50.1      -         +10.1     0         0      9,885     011_l8_first_pass (L=8)
011   09b7bdd   sign-off    -0.2       -0.2      -4.3      0         0      9,787     011_l8_first_pass (L=8, 4 slack misses)
012   09b7bdd   sign-off    +9.7       0.0       +7.1      0         0      7,156     012_rebuild (release 1.0 rebuilt)
012   09b7bdd   sign-off    +9.7       0.0       +7.1      0         0      7,159     012_rebuild (release 1.1 rebuilt)
013c  -         placement   -4.5       -39.2     -         -         -      -         013_l8_closure (region at placement density)
013   becf90a   synthesis   -          -         -         -         -      11,006    013_l8_closure (L=8, entry release patch)
013   becf90a   placement   -11.0      -59.1     -         -         -      9,721     013_l8_closure (L=8, lane region)
013   becf90a   tree        -0.5       -0.7      +7.8      -         -      9,916     013_l8_closure (L=8)
013   becf90a   route       0.0        -         +10.3     0         0      9,950     013_l8_closure (L=8)
013   becf90a   sign-off    +5.1       0.0       +7.5      0         0      9,853     013_l8_closure (L=8, SIGNOFF PASS)
014   b40021f   sign-off    +9.7       0.0       +7.1      0         0      7,156     014_release_2_0 (release 1.0 rebuilt)
014   b40021f   sign-off    +9.7       0.0       +7.1      0         0      7,159     014_release_2_0 (release 1.1 rebuilt)
014   b40021f   sign-off    +5.1       0.0       +7.5      0         0      9,853     014_release_2_0 (release 2.0, L=8)
014b  bd20a29   sign-off    +5.1       0.0       +7.5      0         0      9,853     014_release_2_0 (lock change, all levels equal to 014)
015   f8e3c08   synthesis   -          -         -         -         -      10,142    015_l8_gating_first_pass (L=8, gated)
015   f8e3c08   placement   -4.2       -31.6     -         -         -      8,923     015_l8_gating_first_pass (L=8, gated)
015   f8e3c08   tree        -0.4       -0.4      -16.1     -         -      9,472     015_l8_gating_first_pass (2,798 hold buffers)
015t  f8e3c08   tree        -          -         -         -         -      -         015_l8_gating_first_pass (two tree trials, not kept)
015   f8e3c08   route       +0.6       -         +10.0     0         0      9,500     015_l8_gating_first_pass (global route figures)
015a  f8e3c08   closing     -          -         -         -         1,287  -         015_l8_gating_first_pass (hold repair route stopped)
015   514689b   sign-off    +5.7       0.0       -2.0      0         0      9,403     015_l8_gating_first_pass (SIGNOFF OPEN, 3 misses)
015   f8e3c08   sign-off    +9.7       0.0       +7.1      0         0      7,156     015_l8_gating_first_pass (release 1.0 rebuilt)
015   f8e3c08   sign-off    +9.7       0.0       +7.1      0         0      7,159     015_l8_gating_first_pass (release 1.1 rebuilt)
016a  ddf6652   closing     -          -         -         -         -      -         016_bist_active_paths (release 1.0, earlier constraints, equal)
016   1ed5ea4   sign-off    +9.7       0.0       +7.1      0         0      7,156     016_bist_active_paths (release 1.0, flop free)
016   1ed5ea4   sign-off    +9.7       0.0       +7.1      0         0      7,159     016_bist_active_paths (release 1.1, flop free)
016   1ed5ea4   sign-off    +5.7       0.0       -2.0      0         0      9,403     016_bist_active_paths (release 2.1, SIGNOFF OPEN)
016   b40021f   sign-off    +5.1       0.0       +7.5      -         -      -         016_bist_active_paths (release 2.0, slack only, flop free)
====  ========  ==========  =========  ========  ========  ========  =====  ========  =================================

2 RTL freeze
============

The RTL was frozen at commit e71ffd0, after the first full sign-off run on the
routed block (run 005). Later RTL changes need a reason from a report, a
review or a failing test. At freeze, 52% utilization gives a die of
177.12 x 112.32 um (19,894 um2) with a core of 172.8 x 108.0 um.

One RTL change followed the freeze. Commit 762b262 loads the tile and tag
registers on every cycle, for the reason in run 007's record, and the bench,
gate-level runs, equivalence and mutants were run again on it. The outline
has stayed at its size at freeze since then.

The L=8 derivative's RTL was frozen at commit 09b7bdd, whose sources run
011 built through its first full pass. Its sources are release 1.0's RTL
with the HOLD patch and ``tce_pkg::LANES`` set to 8, and no patch of its
own. At freeze, 52% utilization at 1.6:1 gives a die of 198.72 x 125.28 um
(24,895.6 um2) with a core of 194.40 x 120.96 um, and that die area is a
goal of the derivative's sign-off configuration. Later RTL changes of the
derivative need a reason from a report, a review or a failing test, and
are made as a patch beside the HOLD patch.

One such change followed. ``eco/thebe_tce_l8.patch`` restructures the
occupancy update so that ``code_ready`` selects last, for the reason in run
011's record, and the proof of the ingress before and after, the bench,
coverage, mutants, four-state reset and code latency were run again on it
in run 013. The derivative's outline has stayed at its size at freeze.

Run 014, the release run of release 2.0 at commit b40021f, rebuilt the
derivative from a fresh clone byte for byte equal to run 013 at every
stage, and releases 1.0 and 1.1 equal to run 010.

Release 2.1's RTL, the derivative with its registers gated by bank, was
frozen at commit f8e3c08, whose gating patch (``eco/thebe_tce_l8_gating.patch``)
run 015 built through its first full pass. The outline stays release
2.0's. Later RTL changes of release 2.1 need a reason from a report, a
review or a failing test.
