#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a placed or routed DEF."""
import argparse
import re
import sys

LIMIT_PCT = 25.0
NOT_COUNTED = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    counts = {}
    in_components = False
    try:
        with open(args.def_file) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    in_components = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif in_components and line.lstrip().startswith("-"):
                    master = line.split()[2]
                    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
                    if match and not NOT_COUNTED.match(master):
                        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    except OSError as error:
        print(f"cannot read {args.def_file}: {error}")
        return 1

    total = sum(counts.values())
    if not total:
        print(f"no standard cells in {args.def_file}")
        return 1
    share = 100.0 * counts.get("SL", 0) / total
    for flavour in ("R", "L", "SL"):
        print(f"{flavour:3s} {counts.get(flavour, 0):7d}")
    verdict = "ok" if share <= LIMIT_PCT else "MISS"
    print(f"SLVT share {share:.2f}% of {total} cells (limit {LIMIT_PCT:.0f}%) {verdict}")
    return 0 if share <= LIMIT_PCT else 1


if __name__ == "__main__":
    sys.exit(main())
