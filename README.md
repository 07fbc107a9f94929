<!-- ========================================================================
     README.md
     Thebe-TCE ETC2 texture block encoder
     ======================================================================== -->

# Thebe-TCE

Thebe-TCE encodes 4x4 RGB888 tiles into 64-bit ETC2 codes in the T, H and
planar modes, with each code's squared error, for the render-output path of a
mobile GPU. It is one flat ASAP7 block at 1.0 GHz with 14 register-file
macros: six 64x64 input-buffer banks holding 64 tiles and eight 32x46
candidate banks. Four search lanes (L=4) give one code every 256 cycles. The
specification is [doc/spec.rst](doc/spec.rst) and the ports and registers are
in [doc/interface.rst](doc/interface.rst).

![Routed layout, cells coloured by unit](doc/layout.png)

The picture is drawn by `make pictures` from the routed database of run
008, with every standard cell coloured by its unit. Input buffers are in the
west column pair, candidate banks in the middle, and the lanes and compare
tree fill the east.

## Status

Three releases are **signed off**. Release 2.0 is commit b40021f, the L=8
derivative (below), cut in release run 014. Release 1.1 is commit eadc258.
It adds the HOLD register at 0x0014 (interface document, section 2) by a
functional ECO on the routed database of release 1.0 (`make ECO=eco1 gds views`,
`flow/eco1.tcl`, the patch `eco/hold.patch`), and is signed off by its own
configuration, `signoff/thebe_tce_eco1.toml`, with the same locked limits,
a frozen table against release 1.0 and the ECO's own targets. Release 1.0
is commit cfba7c8, signed off in run 008. Releases are named by their
commit on main, which holds no tags; the table of releases is in
[doc/release.rst](doc/release.rst).

The release run of 1.1, run 010, ran `make signoff THREADS=8
SIGNOFF_ARGS=--release` on a fresh clone of commit eadc258 with an empty
build folder and an empty HOME. In 125.3 minutes on 8 threads it
rebuilt release 1.0 from synthesis to GDS and views, built the ECO on its
routed database, and signed off both. `signoff run` ended with
`SIGNOFF PASS thebe_tce: 31 passed` and `SIGNOFF PASS thebe_tce_eco1:
32 passed` under the release bars, with every committed view equal to the
one just built and every recorded figure within its bound of
`runs/signoff.csv`. The project's own checks passed on both levels in the
same run: the timing model check at SS and FF, the abstract and scan chain
description, the floorplan check, scan shift, four-state reset, code
latency and the macro corner estimate. At that release `signoff/pending`
was empty. The run record is `runs/010_release_1_1.rst`, and the chip team's reference is
[doc/integration.rst](doc/integration.rst).

The functional constraints on main leave the BIST active flop
(`bist_active_reg`) free, so that the paths it launches at the start and
end of a BIST run, to `tile_ready`, the ingress, STATUS and every macro
wrapper's multiplexers and clock gate enables, are timed at 1.0 GHz
(integration notes, section 5.5). The release commits' constraints held it
by case analysis. Run 016
([runs/016_bist_active_paths.rst](runs/016_bist_active_paths.rst)) rebuilt
releases 1.0 and 1.1 on main, each database equal to the one the earlier
constraints give and with run 010's figures, and signed them off again:
`SIGNOFF PASS thebe_tce: 31 passed` and `SIGNOFF PASS thebe_tce_eco1: 32
passed`, with every own check passed. Every path from the flop met, the
worst by +169.4 ps of setup at SS and +28.3 ps of hold at FF. The func SDC
and SS min-delay Liberty views of both releases were renewed on main, and
the chip should take those views from main rather than from the release commits.

The targets of the specification against the measured results of release
1.1 (run 010) are given in the following table. Release 1.0's figures,
from run 008, are the same except where the last column says otherwise.

| Target | Limit | Release 1.1, run 010 | Release 1.0, run 008, where it differs |
|---|---|---|---|
| Throughput, L x cycles per block | at most 1,024 | 4 x 256 = 1,024 (bench `workload`) | |
| Lanes | 4 to 8 | 4 | |
| BIST, start to done | under 2,000 cycles | 647 (bench `bist_*`) | |
| Bench on the final netlist | every run passes | all 12 runs (`workload`, `bist_idle`, `bist_traffic`, `bist_stall`, `bist_corrupt`, `core_reset`, `reg_reset`, `both_resets`, `backpressure`, `ctrl`, `short`, `hold`), each from four start states (gatesim) | 11 runs, without `hold` |
| Cells, buffers and ties aside | nearest 50,000 of L=4/8 | 46,078 at L=4 before the ECO, which adds 45 cells and removes 4 | |
| Utilization | 52% | 50.8% at the floorplan, 51.3% routed | |
| Outline | 1.6:1, die area at most 19,900 um2 | 177.12 x 112.32 um (19,894 um2), core 172.8 x 108.0 | |
| Setup slack, all modes and corners | at least 0 | +9.7 ps (func, SS) | |
| Hold slack, all modes and corners | at least 0 | +7.1 ps (FF) | |
| Static IR drop per rail | at most 2.5% | VDD 0.86%, VSS 0.93%, with the macro estimates | |
| Power at the workload | none given | 49.0 mW | |
| SLVT share | at most 25% | 0.18% | |
| Scan chains | 16, at most 800 flops | 16, 55 to 500 (chain 14: 498), shift simulation 16 of 16 | chain 14: 497 |
| DRC and router markers | none beyond a stock block's | 0 and 0 | |
| Clock pin slew at TT | at most 60 ps | 31.0 ps | |
| Clock skew | no limit given | 34.8 ps | 35.0 ps |
| Code latency | at most 8 cycles | 5 (`make code-latency`) | |

The plan also sets a flow checkpoint that is not a target of the
specification: setup WNS at SS within -50 ps after placement. Run 008
placed at -10.4 ps; the ECO does not place again.

### L=8 derivative

The derivative `thebe_tce_l8` (`make LANES=8`, configuration
`signoff/thebe_tce_l8.toml`) is release 1.1's function at eight lanes, one
code every 128 cycles, in its own outline of 198.72 x 125.28 um. Release
2.0, commit b40021f, is **signed off** and builds from that commit.

On main the derivative has moved to release 2.1, which gates its registers
by bank for power at the workload and at idle, with release 2.0's function
at the ports (the block specification, section 18). Its RTL change is
`eco/thebe_tce_l8_gating.patch`, applied after the entry release patch.
The derivative on main is **not signed off** until release 2.1 is cut, and
the figures below are release 2.0's.

Release 2.1's RTL was frozen at commit f8e3c08 after its first full pass,
run 015 ([runs/015_l8_gating_first_pass.rst](runs/015_l8_gating_first_pass.rst)).
Its sign-off run ended with `SIGNOFF OPEN thebe_tce_l8 (not signed off):
28 passed; open: slack, faults, record`. Power at the workload is 52.04 mW
against the target of at most 53.0 mW (58.85 mW in release 2.0), idle
logic power 3.61 mW against 17.78 mW, setup +5.7 ps at SS and hold -1.96 ps
at FF. The open items are listed in `signoff/pending`: the hold miss, with
the closing stage's hold repair off because its incremental route did not
converge; the floorplan check's utilization of 47.81% in release 2.0's
outline; and the recorded figures, which stay release 2.0's until release
2.1 closes. Run 015 also rebuilt releases 1.0 and 1.1 from main byte for
byte equal to run 010, each to `SIGNOFF PASS`. Run 016 rebuilt release 2.1
on main with the BIST active flop free in its functional constraints, to
the same figures and the same open items. Every path from the flop met,
the worst by +82.3 ps of setup at SS and +23.4 ps of hold at FF.

Release 2.0's constraints and views, at its commit b40021f, hold the BIST
active flop by case analysis, so its release sign-off did not time the
paths from the flop at 1.0 GHz. Run 016 rebuilt release 2.0 from that
commit, with the figures of run 013, and timed its database with main's
functional constraints in place of its own. Sign-off's slack check passed
(63 of 63, setup +5.1 ps, hold +7.5 ps), and every path from the flop met,
the worst by +111.7 ps of setup at SS and +32.9 ps of hold at FF. Release
2.0 was not signed off again in full, and its views at b40021f still carry
the case analysis line.

Release 2.0's figures follow. Run 013
([runs/013_l8_closure.rst](runs/013_l8_closure.rst)) built it with the
inputs of commit becf90a and signed it off: `signoff run` ended with
`SIGNOFF PASS thebe_tce_l8: 30 passed`, with setup +5.1 ps and hold +7.5 ps
over every mode and corner, and every own check passed. Its own RTL patch
(`eco/thebe_tce_l8.patch`) lets `code_ready` select the next occupancy
last, the closing stage repairs hold on extracted parasitics, and the lanes
and compare tree are held in the north-east of the east region.
At that release `signoff/pending` was empty.

The release run of 2.0, run 014
([runs/014_release_2_0.rst](runs/014_release_2_0.rst)), ran `make signoff
THREADS=8 SIGNOFF_ARGS=--release` on a fresh clone of commit b40021f, on
which CI had passed, with an empty build folder and an empty HOME. In
140.9 minutes, every stage of each level at 8 threads, it built releases
1.0 and 1.1 in turn and the derivative beside them, and signed off all
three under the release bars:

    SIGNOFF PASS thebe_tce: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS thebe_tce_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS thebe_tce_l8: 31 passed; not applicable: frozen, antenna, levels

The own checks passed at each level. Releases 1.0 and 1.1 rebuilt equal to
run 010 and the derivative equal to run 013: databases, netlists and text
views byte for byte, GDS but its date stamps, SPEF but its date line.

What is closed and open for each level is given in the following table.

| Level | Configuration | Figures from | Closed | Open |
|---|---|---|---|---|
| `thebe_tce` (release 1.0) | `signoff/thebe_tce.toml` | run 010, rebuilt in runs 012 and 014, signed off again on main in run 016 | every sign-off check and own check, paths from the BIST active flop | no ATPG |
| `thebe_tce_eco1` (release 1.1) | `signoff/thebe_tce_eco1.toml` | run 010, rebuilt in runs 012 and 014, signed off again on main in run 016 | every sign-off check and own check, paths from the BIST active flop | no ATPG |
| `thebe_tce_l8`, release 2.0 (commit b40021f) | `signoff/thebe_tce_l8.toml` at that commit | run 013, rebuilt in runs 014 and 016 | every sign-off check and own check; paths from the BIST active flop met under main's functional constraints (run 016) | its own constraints and views hold the BIST active flop; no ATPG; hottest logic tile not beside the thermal sensor keep-out; macro timing and power are estimates |
| `thebe_tce_l8`, release 2.1 on main (not signed off) | `signoff/thebe_tce_l8.toml` | run 015 (first pass), rebuilt in run 016 | power target, idle target, gating proof, bench and gate-level runs, equivalence, setup, paths from the BIST active flop, IR drop, DRC and LVS, every own check but the floorplan's utilization | hold -1.96 ps at FF with the closing stage's hold repair off; utilization 47.81% at the floorplan; recorded figures; clock tree spread and hold buffers; no ATPG; macro timing and power are estimates |

The derivative's figures are given in the following table.

| Target | Limit | L=8, run 013 |
|---|---|---|
| Throughput, L x cycles per block | at most 1,024 | 8 x 128 = 1,024 (bench `workload`) |
| Lanes | exactly 8 | 8 |
| BIST, start to done | under 2,000 cycles | 647 |
| Cells, buffers and ties aside | ceiling 100,000 | 64,838 after synthesis |
| Outline | die area at most 24,900 um2 | 198.72 x 125.28 um (24,895.6 um2), 51.5% at the floorplan |
| Setup slack, all modes and corners | at least 0 | +5.1 ps (func and bist, SS) |
| Hold slack, all modes and corners | at least 0 | +7.5 ps (FF) |
| Static IR drop per rail | at most 2.5% | VDD 0.90%, VSS 0.93% |
| Power at the workload | none given, about 70 mW planned | 58.9 mW |
| SLVT share | at most 25% | 0.53% |
| Scan chains | 16, at most 800 flops | 16, 55 to 636, shift count 636 (`views/l8/thebe_tce.shift`) |
| DRC and router markers | none beyond a stock block's | 0 and 0 |
| Code latency | at most 8 cycles | 5 |

## Testing

The test command is

    bash .ci/run

which runs `make ci`: the reference model's self-check, the sign-off tool on
the RTL (`lock`, `design`, `bench`, `coverage`, `mutants`), the flow through
placement, the early sign-off run on the placed database, and the floorplan,
pin order, named-path report, four-state reset and code latency checks, each
with its failing case, the failing case of the macro corner estimate, and the abstract check
on the committed abstract with its failing case.

CI also applies `eco/hold.patch` to a copy of the sources and runs the
release 1.1 configuration's `lock`, `design`, `bench` (with the `hold` run),
`coverage` and `mutants`, four-state reset and code latency on the patched
RTL, and the abstract check on the committed 1.1 abstract.

CI then builds the L=8 derivative's sources (`make LANES=8
derivative-sources`) and runs its configuration's `lock`, `design`, `bench`
and `coverage`; the proof that its entry release patch keeps the ingress's
function and the count of cells from `code_ready` to the occupancy flops
in its netlist (`make LANES=8 occupancy-equiv-fails code-ready-depth
code-ready-depth-fails`); the proof that its clock-gated RTL equals release
2.0's, register by register with each gate taken as a clock enable, and its
three failing cases (`make LANES=8 gating-equiv gating-equiv-fails`); the
ingress, lane and register read unit tests of `tests/ingress`, `tests/lane`
and `tests/regif` with their failing cases; its flow through placement and
the early sign-off run on the placed database; the named-path report and
its failing case; four-state reset and code latency; the abstract check on `views/l8` with its failing case; and the
check that its pin order equals its generator's output (`make
derived-pins-check`). The derivative's mutants are left out of CI, and
were run in run 013.

`make signoff` rebuilds the block to GDS and views, runs every sign-off
check, then the timing model check, the project's floorplan check on the
final database, scan shift, four-state reset, code latency, the macro
corner estimate and the named-path report at SS and FF, then does the same for the release 1.1 ECO
(`make signoff-level ECO=eco1`) on that database. The L=8 derivative is
built and signed off the same way beside them (`make signoff-level
LANES=8`), each level at `THREADS` threads, with the routing and closing
stages taking turns on one lock (`flock`), and its log is printed at the
end. For the derivative the level also runs the check that exactly one gate
lies between `core_clk` and each macro clock pin (`make LANES=8
clock-gate-check`), the power by unit (`power-split`), the check that one
gated bank's clock pin power follows its gate's duty (`gate-duty`) and the
idle power with its limit (`idle-power`), each of which has a failing case
(`clock-gate-check-fails`, `power-split-fails`, `gate-duty-fails`,
`idle-power-fails`). `make LANES=8 clock-tree-report` gives the insertion
delay and its spread for ungated and gated sinks.
Sign-off's `faults` check plants the bad input of each own check in a copy
of the project and sees it fail, and its `rebuilt` check compares each
committed view with the one just built. `make signoff` runs outside CI.

`make views` alone writes the hand-off views under `build/views`: GDS, LEF
abstract, Liberty models and their min-delay companions at SS and FF, SPEF,
the scan-inserted netlist, its scan chain description, the SDC of each mode
and the pin order. `make views-update` copies the text views into `views/`,
where they are committed. `make model-check` compares the Liberty models with
the routed block at every port, `make worst-paths` writes the worst paths
after a sign-off run, and `make pictures` the layout, congestion and clock
tree pictures. `make named-paths NAMED_STAGE=6_final NAMED_CORNER=SS` (or
`FF`) times the named risks, the clock gate enables and the worst setup and
hold path from the BIST active flop to each kind of load on the final
database with sign-off's parasitics, and fails on a row that no path
reaches. `make signoff` runs it at both corners on every level. With `ECO=eco1`, each of these works on the release 1.1 ECO,
and `make ECO=eco1 pictures` also marks the ECO's added and removed cells
(`runs/010_eco1_cells.png`). The integration notes are [doc/integration.rst](doc/integration.rst).

## Tools

The flow needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator, Icarus
Verilog, KLayout and Python 3, and the
ASAP7 kit under `$FLOW_HOME/platforms/asap7`. Only `SIGNOFF PASS` from
`signoff run signoff/thebe_tce.toml` (release 1.0) and from
`signoff run signoff/thebe_tce_eco1.toml` (release 1.1) counts as signed off,
and for the derivative only `SIGNOFF PASS` from
`signoff run signoff/thebe_tce_l8.toml`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and the macros' behavioural models |
| `model/` | bit-exact reference model, ETC2 decoder, vector generator |
| `tests/cases/` | vectors written by `model/gen_vectors.py`, bad inputs for checks |
| `tests/lane/` | lane testbench against a cycle model, for the derivative's lane mutants |
| `tests/ingress/` | ingress testbench against a cycle model of occupancy and discard count, for the derivative's flush mutant |
| `tests/faults/` | faults planted by the sign-off run in copies of the project |
| `constraints/` | SDC by mode (func, bist, shift) and the pin order |
| `views/` | committed hand-off views of release 1.0: LEF abstract, Liberty models, SDC by mode, pin order; `views/eco1/` those of release 1.1; `views/l8/` those of the L=8 derivative with its shift procedure |
| `eco/` | release 1.1: the RTL and bench change as a patch on a copy of the sources, and the bench's design file for it; the L=8 derivative's own RTL patch |
| `derivatives/` | the L=8 derivative's design file, naming the patched copy that `make LANES=8` writes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the floorplan, scan, reset, code latency, abstract and timing model checks, estimates and pictures |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | runs table and run records |
