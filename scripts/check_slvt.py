#!/usr/bin/env python3
# usage: scripts/check_slvt.py LANE [TOP], each a netlist (.v), a DEF or an ODB
# (an ODB under openroad -python)
import os
import re
import sys

LIMIT_PCT = 28.0
LEFT_OUT = ("FILLER", "TAPCELL", "DECAP")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def masters(path):
    if not os.path.isfile(path):
        sys.exit(f"SLVT FAIL: no file {path}")
    if path.endswith(".odb"):
        import odb

        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        return [inst.getMaster().getName() for inst in database.getChip().getBlock().getInsts()]
    names = []
    if path.endswith(".def"):
        declared = None
        for line in open(path):
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                break
            elif declared is not None and line.lstrip().startswith("- "):
                names.append(line.split()[2])
        if declared != len(names):
            sys.exit(f"SLVT FAIL: {path} declares {declared} components, {len(names)} read")
        return names
    modules = 0
    for line in open(path):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if line.lstrip().startswith("module "):
            modules += 1
        elif match and match.group(1) not in KEYWORDS:
            names.append(match.group(1))
    if modules != 1:
        sys.exit(f"SLVT FAIL: {path} holds {modules} modules, one expected")
    return names


def count(path):
    cells = {"L": 0, "R": 0, "SL": 0}
    left_out = {prefix: 0 for prefix in LEFT_OUT}
    lanes = 0
    for name in masters(path):
        flavour = re.fullmatch(r"\w+_ASAP7_75t_(L|R|SL)", name)
        if name == "lane":
            lanes += 1
        elif name.startswith("fakeram"):
            continue
        elif flavour is None:
            sys.exit(f"SLVT FAIL: {path} has an instance of {name}, neither a kit cell, a macro nor the lane")
        elif name.startswith(LEFT_OUT):
            left_out[next(prefix for prefix in LEFT_OUT if name.startswith(prefix))] += 1
        else:
            cells[flavour.group(1)] += 1
    skipped = ", ".join(f"{number} {prefix}" for prefix, number in left_out.items())
    return cells, lanes, skipped


def share(label, cells):
    total = sum(cells.values())
    if total == 0:
        sys.exit(f"SLVT FAIL: {label} has no cells")
    pct = 100.0 * cells["SL"] / total
    verdict = "within" if pct <= LIMIT_PCT else "over"
    print(f"{label}: {cells['SL']} SLVT of {total} cells, {pct:.1f}%, {verdict} the limit of {LIMIT_PCT:.0f}%")
    return pct <= LIMIT_PCT


if len(sys.argv) not in (2, 3):
    sys.exit("SLVT FAIL: usage check_slvt.py LANE [TOP]")
lane, lane_blocks, lane_skipped = count(sys.argv[1])
print(f"lane: left out {lane_skipped}")
results = [lane_blocks == 0 and share("lane", lane)]
if len(sys.argv) == 3:
    top, lanes, top_skipped = count(sys.argv[2])
    print(f"top: left out {top_skipped}, {lanes} lane instances")
    results.append(lanes == 8 and share("top", top))
    both = {flavour: top[flavour] + 8 * lane[flavour] for flavour in top}
    results.append(share("top and eight lanes", both))
else:
    print("top not given: the top alone and both levels together are not checked")
print("SLVT PASS" if all(results) else "SLVT FAIL")
sys.exit(0 if all(results) else 1)
