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

The block is **not signed off**. The trial netlist is placed and meets the
placement target. The first pass through the clock tree and routing has run,
and the open items are listed in `signoff/pending`.

The targets of the specification against the measured results are given in
the following table. Figures come from commit f2488f1 unless the table says
otherwise, and each names its run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, L x cycles per block | at most 1,024 | 4 x 256 = 1,024 | bench `workload` |
| Lanes | 4 to 8 | 4 | bench `workload` |
| BIST, start to done | under 2,000 cycles | 647 | bench `bist_*` |
| Cells, buffers and ties aside | nearest 50,000 of L=4/8 | 46,876 (L=8: 65,622) | runs/001 |
| Utilization at floorplan | 52% | 51.3% | runs/002 |
| Outline | 1.6:1 | 177.12 x 112.32 um die, core 172.8 x 108.0 | runs/002 |
| Placed setup WNS at SS, func and bist | within -50 ps | -7.6 ps | runs/002 |
| SLVT share | at most 25% | 0.06% placed | runs/002 |
| Scan chains | 16, at most 800 flops | 16, 55 to 500 | `make check-floorplan` |
| Code latency | at most 8 cycles | 5 (RTL simulation) | spec section 10.1 |
| Setup and hold after routing, every mode | no negative slack | not met yet | signoff/pending |
| Static IR drop | at most 2.5% per rail | not measured yet | signoff/pending |

## Testing

The test command is

    bash .ci/run

which runs `make ci`: the reference model's self-check, the sign-off tool on
the RTL (`lock`, `design`, `bench`, `coverage`, `mutants`), the flow through
placement, the early sign-off run on the placed database, and the floorplan
and scan check with its failing case. It takes about 35 minutes on 8 threads.

`make signoff` rebuilds the block to GDS and runs every sign-off check. It
takes hours and runs outside CI.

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
