#!/usr/bin/env python3
import argparse
import json
import re
import sys

DROP = re.compile(r"^\s*([0-9]+(?:\.[0-9]+)?)\s*%")


def drops(path, rails):
    try:
        with open(path) as file:
            report = json.load(file)
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return {rail: f"no IR items in {path} ({error.__class__.__name__}: {error})" for rail in rails}
    found = {}
    for rail in rails:
        texts = [item.get("text", "") for item in items if item.get("name") == f"drop/{rail}"]
        if len(texts) != 1:
            found[rail] = f"{len(texts)} items drop/{rail} in {path}"
            continue
        match = DROP.match(texts[0])
        found[rail] = float(match.group(1)) if match else f"unparsable drop/{rail} in {path}: '{texts[0]}'"
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="drop of the whole hierarchy, percent")
    parser.add_argument("--share", type=float, required=True, help="each level's own part, percent")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--report", required=True)
    parser.add_argument("levels", nargs="+", help="LEVEL=report.json")
    args = parser.parse_args()

    levels = dict(level.split("=", 1) for level in args.levels)
    figures = {level: drops(path, args.rails) for level, path in levels.items()}
    lines = [f"{level}: {path}" for level, path in levels.items()]
    failures = 0
    worst = 0.0
    for rail in args.rails:
        parts = [(level, figures[level][rail]) for level in levels]
        missing = [value for level, value in parts if isinstance(value, str)]
        if missing:
            lines.extend(f"FAIL {rail}: {reason}" for reason in missing)
            failures += len(missing)
            continue
        total = sum(value for level, value in parts)
        worst = max(worst, total)
        text = (f"{rail}: " + " + ".join(f"{level} {value:.3f} %" for level, value in parts)
                + f" = {total:.3f} % (limit {args.limit:g} %)")
        over = [level for level, value in parts if value > args.share]
        if over:
            text += f"; over the level's own {args.share:g} %, judged by its sign-off: {', '.join(over)}"
        if total > args.limit:
            lines.append(f"FAIL {text}")
            failures += 1
        else:
            lines.append(text)
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"{verdict} IR split: {failures} failures, worst rail {worst:.3f} % of the supply, limit {args.limit:g} %")

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
