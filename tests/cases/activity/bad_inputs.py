#!/usr/bin/env python3
import argparse
import copy
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "flow"))

import activity  # noqa: E402


def cut(vcd, out):
    """The first half of the dump's lines, as a run that stopped early leaves it."""
    with open(vcd) as handle:
        lines = handle.readlines()
    with open(out, "w") as handle:
        handle.writelines(lines[:len(lines) // 2])


def drop(vcd, out, record, path):
    """The dump without the variable of one register group."""
    target = f"{record['dump_top']}.bench.{record['instance']}.{path}"
    scopes = []
    dropped = 0
    with open(vcd) as source, open(out, "w") as handle:
        for line in source:
            words = line.split()
            if words[:1] == ["$scope"]:
                scopes.append(words[2])
            elif words[:1] == ["$upscope"]:
                scopes.pop()
            elif words[:1] == ["$var"] and ".".join(scopes + [words[4]]) == target:
                dropped += 1
                continue
            elif words[:1] == ["$enddefinitions"]:
                handle.write(line)
                handle.writelines(source)
                break
            handle.write(line)
    if dropped != 1:
        sys.exit(f"bad_inputs: {dropped} variables named {path} in {vcd}")


def extra(record, path, out):
    """The register list and its dump top with one more group, which the RTL lacks."""
    groups = record["groups"]
    model = next(group for group in groups if not group["elements"])
    added = copy.deepcopy(model)
    added.update(path=path, group=path.split(".", 1)[-1], signals={path: model["signals"][model["path"]]})
    changed = dict(record, groups=groups + [added])
    out.mkdir(parents=True, exist_ok=True)
    (out / "registers.json").write_text(json.dumps(changed, indent=1) + "\n")
    (out / f"{record['dump_top']}.sv").write_text(activity.dump_module(changed))


def main():
    parser = argparse.ArgumentParser(description="Bad inputs of the activity measurement.")
    parser.add_argument("--registers", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--drop", required=True, help="register group left out of the dump")
    parser.add_argument("--extra", required=True, help="register group added to the list")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    record = json.loads(Path(args.registers).read_text())
    args.out.mkdir(parents=True, exist_ok=True)
    cut(args.vcd, args.out / "cut.vcd")
    drop(args.vcd, args.out / "drop.vcd", record, args.drop)
    extra(record, args.extra, args.out / "extra")
    print(f"bad_inputs: cut.vcd, drop.vcd without {args.drop}, extra/ with {args.extra}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
