#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|ENDCAP)")
FLAVOURS = (("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"))
MACROS = re.compile(r"^(fakeram|fakeregfile)")


def count(path, levels):
    counts = {"LVT": 0, "RVT": 0, "SLVT": 0, "physical": 0, "macros": 0}
    blocks = {}
    unknown = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            if PHYSICAL.match(master):
                counts["physical"] += 1
            elif MACROS.match(master):
                counts["macros"] += 1
            elif master in levels:
                blocks[master] = blocks.get(master, 0) + 1
            else:
                for flavour, suffix in FLAVOURS:
                    if master.endswith(suffix):
                        counts[flavour] += 1
                        break
                else:
                    unknown[master] = unknown.get(master, 0) + 1
    return counts, blocks, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, percent")
    parser.add_argument("--report", required=True)
    parser.add_argument("levels", nargs="+", help="MODULE=NETLIST, blocks before the levels that hold them")
    args = parser.parse_args()

    levels = dict(level.split("=", 1) for level in args.levels)
    lines = []
    failures = 0
    design = {"LVT": 0, "RVT": 0, "SLVT": 0}
    totals = {}

    # EACH LEVEL
    # A level's own cells, then the cells of the blocks that it places.
    for module, path in levels.items():
        counts, blocks, unknown = count(path, levels)
        cells = counts["LVT"] + counts["RVT"] + counts["SLVT"]
        whole = dict((flavour, counts[flavour]) for flavour in design)
        for block, copies in sorted(blocks.items()):
            if block not in totals:
                lines.append(f"FAIL {module}: {block} is read after the level that holds it")
                failures += 1
                continue
            for flavour in design:
                whole[flavour] += copies * totals[block][flavour]
        totals[module] = whole
        share = 100.0 * counts["SLVT"] / cells if cells else 0.0
        text = (f"{module}: {cells} cells, LVT {counts['LVT']}, RVT {counts['RVT']}, SLVT {counts['SLVT']}, "
                f"SLVT share {share:.1f} % (limit {args.limit:g} %); left out {counts['physical']} physical-only "
                f"cells, {counts['macros']} memories" + "".join(f", {copies} x {block}" for block, copies in sorted(blocks.items()))
                + f"; {path}")
        if unknown:
            lines.append(f"FAIL {module}: cells of no known threshold: {unknown}")
            failures += 1
        if not cells:
            lines.append(f"FAIL {module}: no cells read")
            failures += 1
        elif share > args.limit:
            lines.append(f"FAIL {text}")
            failures += 1
        else:
            lines.append(text)

    # WHOLE DESIGN
    top = list(levels)[-1]
    whole = totals[top]
    cells = sum(whole.values())
    share = 100.0 * whole["SLVT"] / cells if cells else 0.0
    text = (f"whole design ({top} with its blocks): {cells} cells, LVT {whole['LVT']}, RVT {whole['RVT']}, "
            f"SLVT {whole['SLVT']}, SLVT share {share:.1f} % (limit {args.limit:g} %)")
    if not cells or share > args.limit:
        lines.append(f"FAIL {text}")
        failures += 1
    else:
        lines.append(text)
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"{verdict} SLVT share: {failures} failures, whole design {share:.1f} %, limit {args.limit:g} %")

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
