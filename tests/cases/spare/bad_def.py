#!/usr/bin/env python3
"""Copies a DEF with one spare group removed, scattered or put to use, or with a placement blockage the distance check cannot read."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "flow"))
import spare_distance  # noqa: E402


def statements(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not found:
        sys.exit(f"bad_def: no {name} section")
    return found, [part.strip() for part in found.group(1).split(";") if part.strip()]


def rewrite(text, name, kept):
    found, _ = statements(text, name)
    body = "".join(f"    {statement} ;\n" for statement in kept)
    return text[:found.start()] + f"{name} {len(kept)} ;\n{body}END {name}" + text[found.end():]


def worst_group(args):
    # The group whose removal leaves the farthest site farthest away.
    lefs = args.lef + (spare_distance.lefs_of_views(args.views) if args.views else [])
    masters, sites = spare_distance.read_lefs(lefs)
    design = spare_distance.read_def(args.def_path, masters, sites)
    whole, _ = spare_distance.read_groups(design, args.spares, spare_distance.spare_usage(args.def_path))
    results = []
    for group in sorted(whole):
        others = {name: box for name, box in whole.items() if name != group}
        logic, _, _ = spare_distance.measure(design, masters, others)
        results.append((logic[0] / design["scale"], group))
    distance, group = max(results)
    print(f"bad_def: without {group} the farthest site lies {distance:.2f} um from a whole group")
    return group


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--drop", help="group to remove, or 'worst'")
    parser.add_argument("--scatter", help="group whose last cell moves to the start of the first row")
    parser.add_argument("--use", help="group whose first tied input moves to a net of its own")
    parser.add_argument("--polygon", action="store_true", help="add a placement blockage drawn as a polygon")
    parser.add_argument("--views")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--spares")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_path).read_text()
    if args.drop:
        group = worst_group(args) if args.drop == "worst" else args.drop
        prefix = group + "_"
        _, components = statements(text, "COMPONENTS")
        kept = [statement for statement in components if not statement.split()[1].startswith(prefix)]
        if len(kept) == len(components):
            sys.exit(f"bad_def: {args.def_path} has no cell of {group}")
        text = rewrite(text, "COMPONENTS", kept)
        if re.search(r"^NETS\s+\d+", text, re.M):
            _, nets = statements(text, "NETS")
            nets = [re.sub(rf"\(\s*{re.escape(prefix)}\S*\s+\S+\s*\)\s*", "", statement) for statement in nets
                    if not statement.split()[1].startswith(prefix)]
            text = rewrite(text, "NETS", nets)
        print(f"bad_def: removed {len(components) - len(kept)} cells of {group}")
    if args.scatter:
        row = re.search(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", text, re.M)
        _, components = statements(text, "COMPONENTS")
        cells = [index for index, statement in enumerate(components)
                 if statement.split()[1].startswith(args.scatter + "_")]
        if not row or not cells:
            sys.exit(f"bad_def: {args.def_path} has no row or no cell of {args.scatter}")
        components[cells[-1]] = re.sub(r"(PLACED|FIXED)\s*\(\s*-?\d+\s+-?\d+\s*\)",
                                       rf"\1 ( {row.group(1)} {row.group(2)} )", components[cells[-1]])
        text = rewrite(text, "COMPONENTS", components)
        print(f"bad_def: {components[cells[-1]].split()[1]} moved to ({row.group(1)}, {row.group(2)})")
    if args.use:
        _, nets = statements(text, "NETS")
        member = re.compile(rf"\(\s*{re.escape(args.use)}_\w+\s+\S+\s*\)")
        tied = [index for index, statement in enumerate(nets)
                if re.fullmatch(rf"{re.escape(args.use)}_lo\d*", statement.split()[1]) and member.search(statement)]
        if not tied:
            sys.exit(f"bad_def: {args.def_path} has no tied input of {args.use}")
        pin = member.search(nets[tied[0]]).group(0)
        nets[tied[0]] = nets[tied[0]].replace(pin, "", 1)
        nets.append(f"- {args.use}_taken {pin}")
        text = rewrite(text, "NETS", nets)
        print(f"bad_def: {pin} moved to {args.use}_taken")
    if args.polygon:
        shape = "- PLACEMENT POLYGON ( 0 0 ) ( 10000 0 ) ( 10000 3780 ) ( 0 3780 )"
        if re.search(r"^BLOCKAGES\s+\d+", text, re.M):
            _, blockages = statements(text, "BLOCKAGES")
            text = rewrite(text, "BLOCKAGES", blockages + [shape])
        else:
            text = text.replace("\nEND DESIGN", f"\nBLOCKAGES 1 ;\n    {shape} ;\nEND BLOCKAGES\nEND DESIGN")
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
