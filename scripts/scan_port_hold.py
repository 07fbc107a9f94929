#!/usr/bin/env python3
# ============================================================================
# scan_port_hold.py
# Scan port hold slack from sign-off's shift timing
# ============================================================================

# Sign-off's hold.rpt keeps only the worst five paths of each group, so the
# figures come from its sta.tsv, which holds every endpoint's slack with its
# startpoint. Times there are in ns, and the table is in ps.

import os
import sys

CORNERS = ("TT", "FF")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_slacks(path):
    """Hold slack in ps of each path from a scan_in and to a scan_out port."""
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    scan_in, scan_out = {}, {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "min":
                continue
            if len(fields) != 7:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            _, _, check, _, value, endpoint, startpoint = fields
            try:
                slack_ps = float(value) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: cannot read the slack '{value}'")
            if check == "hold" and startpoint.startswith("scan_in["):
                scan_in[startpoint] = min(slack_ps, scan_in.get(startpoint, slack_ps))
            elif check == "output hold" and endpoint.startswith("scan_out["):
                scan_out[endpoint] = min(slack_ps, scan_out.get(endpoint, slack_ps))
    return scan_in, scan_out


def main():
    if len(sys.argv) != 2:
        fail("usage: scan_port_hold.py SIGNOFF_DIR")
    signoff_dir = sys.argv[1]
    slacks = {corner: read_slacks(os.path.join(signoff_dir, "timing", "shift", corner, "sta.tsv"))
              for corner in CORNERS}

    ports = sorted(set(slacks["FF"][0]) | set(slacks["TT"][0]), key=lambda name: int(name[8:-1]))
    if len(ports) != 16:
        fail(f"{len(ports)} scan inputs found in the shift timing, expected 16")

    print(f"{'chain':>5}  {'scan_in_tt_ps':>13}  {'scan_in_ff_ps':>13}  {'scan_out_tt_ps':>14}  {'scan_out_ff_ps':>14}")
    worst = None
    for chain in range(16):
        cells = []
        for index, port in ((0, f"scan_in[{chain}]"), (1, f"scan_out[{chain}]")):
            for corner in CORNERS:
                table = slacks[corner][index]
                if port not in table:
                    fail(f"{port} has no hold slack at {corner}")
                cells.append(table[port])
                worst = table[port] if worst is None else min(worst, table[port])
        print(f"{chain:>5}  {cells[0]:>13.1f}  {cells[1]:>13.1f}  {cells[2]:>14.1f}  {cells[3]:>14.1f}")
    verdict = "PASS" if worst >= 0 else "FAIL"
    print(f"{verdict} scan port hold in shift: worst {worst:.1f} ps at TT and FF")
    return 0 if worst >= 0 else 1


if __name__ == "__main__":
    sys.exit(main())
