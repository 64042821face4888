#!/usr/bin/env python3
"""SRAM macro set of the installed kit, less the withdrawn shapes."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

WITHDRAWN = {
    "RM_IHPSG13_1P_1024x64_c2_bm_bist": "withdrawn by the SG13G2 memory release",
}

ROLES = ("slow", "typ", "fast")
ROLE_NAMES = {"slow": "slow", "typical": "typ", "typ": "typ", "fast": "fast"}


def kit_folder():
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("macros: PDK_ROOT is not set")
    return Path(root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"


def module_names(text):
    return re.findall(r"^\s*module\s+(\w+)", text, flags=re.MULTILINE)


def scan(kit):
    if not (kit / "lef").is_dir():
        sys.exit(f"macros: no LEF folder in {kit}")

    # BEHAVIOURAL CORES
    cores = {}
    for path in sorted((kit / "verilog").glob("*.v")):
        for name in module_names(path.read_text(errors="replace")):
            if not name.startswith("RM_"):
                cores[name] = str(path)

    macros = {}
    for lef in sorted((kit / "lef").glob("*.lef")):
        name = lef.stem
        if name in WITHDRAWN:
            continue

        libs = {}
        for lib in sorted((kit / "lib").glob(f"{name}_*.lib")):
            corner = lib.stem[len(name) + 1:]
            if corner.split("_")[0] in ROLES:
                libs[corner] = str(lib)

        model = kit / "verilog" / f"{name}.v"
        verilog = []
        if model.is_file():
            verilog.append(str(model))
            text = model.read_text(errors="replace")
            for core, path in cores.items():
                if re.search(rf"^\s*{core}\b", text, flags=re.MULTILINE) and path not in verilog:
                    verilog.append(path)

        views = {"lef": str(lef), "lib": libs, "verilog": verilog}
        for kind, suffix in (("gds", ".gds"), ("cdl", ".cdl")):
            path = kit / kind / f"{name}{suffix}"
            views[kind] = str(path) if path.is_file() else None
        macros[name] = views

    return macros


def write_if_changed(path, text):
    if path.is_file() and path.read_text() == text:
        return False
    tmp = path.with_suffix(path.suffix + ".tmp")
    tmp.write_text(text)
    tmp.replace(path)
    return True


def command_list(args):
    kit = Path(args.kit) if args.kit else kit_folder()
    macros = scan(kit)
    if not macros:
        sys.exit(f"macros: no macro found in {kit}")
    dropped = sorted(name for name in WITHDRAWN if (kit / "lef" / f"{name}.lef").is_file())

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    record = {"kit": str(kit), "withdrawn": sorted(WITHDRAWN), "macros": macros}
    changed = write_if_changed(out / "macros.json", json.dumps(record, indent=2, sort_keys=True) + "\n")

    rows = ["name\tlef\tgds\tverilog\t" + "\t".join(f"lib_{role}" for role in ROLES)]
    for name, views in macros.items():
        by_role = {corner.split("_")[0]: path for corner, path in views["lib"].items()}
        rows.append("\t".join([name, views["lef"], views["gds"] or "-", " ".join(views["verilog"]) or "-"]
                              + [by_role.get(role, "-") for role in ROLES]))
    changed |= write_if_changed(out / "macros.tsv", "\n".join(rows) + "\n")

    if changed:
        print(f"macros: {len(macros)} macros listed in {out / 'macros.json'}, "
              f"dropped: {' '.join(dropped) or 'none found'}")


def pick_lib(name, views, corner):
    libs = views["lib"]
    if corner in libs:
        return libs[corner]
    role = ROLE_NAMES.get(corner, corner.split("_")[0])
    found = [path for key, path in sorted(libs.items()) if key.split("_")[0] == role]
    if len(found) != 1:
        sys.exit(f"macros: {name} has no single Liberty view for corner {corner} (found {len(found)})")
    return found[0]


def command_views(args):
    try:
        record = json.loads(Path(args.list).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"macros: cannot read the macro list {args.list}: {error}")

    for name in args.names:
        if name in record["withdrawn"]:
            sys.exit(f"macros: {name} is withdrawn and has no views")
        if name not in record["macros"]:
            sys.exit(f"macros: {name} is not in the macro list {args.list}")
        views = record["macros"][name]
        if args.kind == "lib":
            if not args.corner:
                sys.exit("macros: Liberty views need --corner")
            paths = [pick_lib(name, views, args.corner)]
        elif args.kind == "verilog":
            paths = views["verilog"]
        else:
            paths = [views[args.kind]]
        if not paths or None in paths:
            sys.exit(f"macros: {name} has no {args.kind} view")
        for path in paths:
            if not Path(path).is_file():
                sys.exit(f"macros: {path} is listed but missing")
            print(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("list", help="write the macro list of the kit")
    listing.add_argument("--kit", help="SRAM folder of the kit (default: from PDK_ROOT)")
    listing.add_argument("--out", required=True, help="folder for macros.json and macros.tsv")
    listing.set_defaults(run=command_list)

    views = commands.add_parser("views", help="print view paths of listed macros")
    views.add_argument("--list", required=True, help="macros.json written by 'list'")
    views.add_argument("--kind", required=True, choices=("lef", "lib", "gds", "cdl", "verilog"))
    views.add_argument("--corner", help="corner name or role (slow, typical, fast) for Liberty")
    views.add_argument("names", nargs="+")
    views.set_defaults(run=command_views)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
