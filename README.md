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

![Routed layout](doc/layout.png)

The picture is written by `flow/gds.py` from the routed database. Input
buffers are in the west column pair, candidate banks in the middle, and the
lanes and compare tree fill the east.

## Status

The block is **not signed off**. The first full sign-off run on the routed
block (run 005, configuration and constraints of commit e71ffd0) passed 25
checks, among them setup and hold in every mode at SS, TT and FF, LVS,
equivalence, gate simulation, coverage and mutants. It failed DRC in the
power grid's stacked vias, the clock slew limit on one leaf net and the
port-buffer rule on the scan inputs. With the specification's macro power
estimates added, the static IR drop also misses (3.2% on VSS). These misses and their causes are in
`signoff/pending` and `runs/005_first_signoff.rst`. The RTL is frozen at
commit e71ffd0, where 52% utilization gives a 177.12 x 112.32 um die.

The targets of the specification against the measured results are given in
the following table. Each figure names its run in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, L x cycles per block | at most 1,024 | 4 x 256 = 1,024 | bench `workload`, 005 |
| Lanes | 4 to 8 | 4 | 001 |
| BIST, start to done | under 2,000 cycles | 647 | bench `bist_*`, 005 |
| Cells, buffers and ties aside | nearest 50,000 of L=4/8 | 46,862 (L=8: 65,622) | 001, 005 |
| Utilization | 52% | 52.0% | 005 |
| Outline | 1.6:1 | 177.12 x 112.32 um die, core 172.8 x 108.0 | 002 |
| Placed setup WNS at SS | within -50 ps | -7.6 ps | 002 |
| Setup slack, all modes and corners | at least 0 | +5.6 ps (func, SS) | 005 |
| Hold slack, all modes and corners | at least 0 | +0.3 ps (shift, FF) | 005 |
| Static IR drop per rail | at most 2.5% | VDD 2.80%, VSS 3.21% with the macro estimates | 005, pending |
| SLVT share | at most 25% | 0.33% | 005 |
| Scan chains | 16, at most 800 flops | 16, 55 to 500, shift simulation 16 of 16 | `make scan-sim`, 005 |
| DRC | no marker beyond a stock block's | 92 markers in 2 rules | 005, pending |
| Clock pin slew at TT | at most 60 ps | 101.8 ps on 20 pins | 005, pending |
| Code latency | at most 8 cycles | 5, not yet a committed check | pending |

## Testing

The test command is

    bash .ci/run

which runs `make ci`: the reference model's self-check, the sign-off tool on
the RTL (`lock`, `design`, `bench`, `coverage`, `mutants`), the flow through
placement, the early sign-off run on the placed database, and the floorplan
and scan check with its failing case. It took 13 minutes on 8 threads on a clean clone.

`make signoff` rebuilds the block to GDS and views, runs every sign-off
check and the project's floorplan, scan shift and four-state reset checks. It
takes about two hours on 8 threads and runs outside CI.

## Tools

The flow needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, KLayout and Python 3, and the
ASAP7 kit under `$FLOW_HOME/platforms/asap7`. Only `SIGNOFF PASS` from
`signoff run signoff/thebe_tce.toml` counts as signed off.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and the macros' behavioural models |
| `model/` | bit-exact reference model, ETC2 decoder, vector generator |
| `tests/cases/` | vectors written by `model/gen_vectors.py`, bad inputs for checks |
| `constraints/` | SDC by mode: func, bist, shift |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | runs table and run records |
