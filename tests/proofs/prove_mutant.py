#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
PATCHES = ROOT / "tests" / "cases" / "mutants"

# PROOFS
# Each mutant is one patch of one RTL file. The miter holds the module as
# written and the patched copy, renamed with the suffix _mut, on shared inputs,
# and may instantiate other modules of the files it lists.
MF_FILES = ["rtl/pbl_cg.sv", "rtl/pbl_fe.sv", "rtl/pbl_mf.sv"]
WGEN_FILES = ["rtl/pbl_cg.sv", "rtl/pbl_wgen.sv"]
DLY_FILES = ["tests/proofs/sram_model.sv", "rtl/pbl_cg.sv", "rtl/pbl_bank.sv", "rtl/pbl_dly.sv"]
MITER_MODULES = {"mf_miter": ["pbl_fe"], "wgen_miter": [], "dly_miter": []}
MITERS_INSIDE = {"dly_miter"}
REGS_FILES = ["rtl/pbl_sync.sv", "rtl/pbl_regif.sv", "rtl/pbl_regs.sv"]
TSC_FILES = ["rtl/pbl_sync.sv", "rtl/pbl_tsc.sv"]

PROOFS = {
    "stream_0_xw_valid_no_reset": ("wgen_miter", WGEN_FILES, "clocked", "equivalent"),
    "stream_5_d_neg_inverted": ("mf_miter", MF_FILES, "clocked", "equivalent"),
    "top_97_cand_tc_enable_inverted": ("mf_miter", MF_FILES, "clocked", "equivalent"),
    "top_106_gap_max_slot9_stuck": ("mf_miter", MF_FILES, "clocked", "equivalent"),
    "bad_xw_valid_reset_high": ("wgen_miter", WGEN_FILES, "clocked", "different"),
    "bad_modes_start_reset_one": ("mf_miter", MF_FILES, "clocked", "different"),
    "top_11_word_bit4_inverted": ("dly_miter", DLY_FILES, "clocked", "equivalent"),
    "bad_read_row_ahead": ("dly_miter", DLY_FILES, "clocked", "different"),
}

# Every clock is modelled as a signal (clk2fflogic), so the asynchronous
# resets and the latches of the clock gates act as they are written.
MODELS = {
    "clocked": "clk2fflogic\n",
}

# The delay line's word counter runs through 2,048 words before it repeats,
# deeper than property-directed reachability gets, so those proofs skip it and
# hand the reduced miter that the other steps leave to BDD-based
# reachability.
DEEP = {"top_11_word_bit4_inverted", "bad_read_row_ahead"}

# PROPERTIES
# A counter that no bench run can bring to its end is checked from any start
# state instead: the property must hold as written, and a patch that breaks
# the counter's end must make it fail. None means the RTL as written.
PROPERTIES = {
    "regs_saturation": ("regs_saturation", REGS_FILES, None, "holds"),
    "stream_95_count_saturation": ("regs_saturation", REGS_FILES, "stream_95_count_saturation", "fails"),
    "tsc_count": ("tsc_count", TSC_FILES, None, "holds"),
    "top_15_tsc_bit42_stuck": ("tsc_count", TSC_FILES, "top_15_tsc_bit42_stuck", "fails"),
}

VERDICTS = {
    "Networks are equivalent": "equivalent",
    "The miter is proved unreachable": "equivalent",
    "Networks are not equivalent": "different",
    "was asserted in frame": "different",
}


def patched_file(patch):
    found = re.findall(r"^\+\+\+ b/(\S+)", patch.read_text(), flags=re.M)
    if len(found) != 1:
        raise SystemExit(f"{patch}: {len(found)} patched files, expected one")
    return found[0]


def build_mutant(name, work):
    patch = PATCHES / f"{name}.patch"
    source = patched_file(patch)
    mutant = work / Path(source).name
    done = subprocess.run(["patch", "--quiet", "-o", str(mutant), str(ROOT / source), str(patch)],
                          capture_output=True, text=True)
    if done.returncode != 0:
        raise SystemExit(f"{patch} does not apply to {source}: {done.stdout}{done.stderr}")
    text = mutant.read_text()
    module = re.search(r"^module\s+(\w+)", text, flags=re.M).group(1)
    mutant.write_text(re.sub(rf"^module\s+{module}\b", f"module {module}_mut", text, count=1, flags=re.M))
    return module, mutant


def check_property(name, out):
    harness, files, patch, wanted = PROPERTIES[name]
    work = out / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    sources = [ROOT / f for f in files]
    if patch is not None:
        source = patched_file(PATCHES / f"{patch}.patch")
        mutant = work / Path(source).name
        done = subprocess.run(["patch", "--quiet", "-o", str(mutant), str(ROOT / source),
                               str(PATCHES / f"{patch}.patch")], capture_output=True, text=True)
        if done.returncode != 0:
            return "error", wanted, f"{patch} does not apply: {done.stdout}{done.stderr}"
        sources = [mutant if f == ROOT / source else f for f in sources]
    sources.append(HERE / f"{harness}.sv")

    # Registers start from any value, so the counters' ends are reached in
    # the first step. The induction runs on z3, because the time stamp is a
    # 48-bit sum.
    names = " ".join(path.name for path in sources)
    files_section = "\n".join(str(path) for path in sources)
    (work / "check.sby").write_text(f"""[options]
mode prove
depth 4

[engines]
smtbmc z3

[script]
read_slang {names} --top {harness}
prep -top {harness}

[files]
{files_section}
""")
    done = subprocess.run(["sby", "-f", "check.sby"], cwd=work, capture_output=True, text=True, timeout=1800)
    (work / "sby.log").write_text(done.stdout + done.stderr)
    verdict = {"PASS": "holds", "FAIL": "fails"}.get(
        next((word for word in ("PASS", "FAIL") if f"DONE ({word}" in done.stdout), ""), "undecided")
    return verdict, wanted, f"see {work / 'sby.log'}"


def yosys_script(miter, module, files, mutant, model, aiger):
    # A miter that looks into the copies is elaborated with them; one that
    # uses the global clock is read by Yosys's own parser.
    sources = [str(HERE / "cg_model.sv")] + [str(ROOT / f) for f in files] + [str(mutant)]
    if miter in MITERS_INSIDE:
        read = f"read_slang {' '.join(sources)} {HERE / (miter + '.sv')} --top {miter}\n"
    else:
        tops = " ".join(f"--top {top}" for top in [module, f"{module}_mut"] + MITER_MODULES[miter])
        read = f"read_slang {' '.join(sources)} {tops}\nread_verilog -formal -sv {HERE / (miter + '.sv')}\n"
    return f"""{read}prep -top {miter}
chformal -remove
flatten
{MODELS[model]}setundef -zero -init
opt -fast
techmap
opt -fast
dffunmap
aigmap
opt_clean
write_aiger -zinit {aiger}
"""


def prove(name, out, seconds):
    miter, files, model, wanted = PROOFS[name]
    work = out / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    module, mutant = build_mutant(name, work)

    # Both copies start from all zeros.
    aiger = work / "miter.aig"
    (work / "miter.ys").write_text(yosys_script(miter, module, files, mutant, model, aiger))
    with open(work / "yosys.log", "w") as log:
        if subprocess.run(["yosys", "-q", "-s", str(work / "miter.ys")], stdout=log, stderr=log).returncode:
            return "error", wanted, f"yosys failed, see {work / 'yosys.log'}"

    pdr = "-p " if name in DEEP else ""
    command = f"read_aiger {aiger}; print_stats; dprove -v {pdr}-T {seconds}"
    try:
        done = subprocess.run(["yosys-abc", "-c", command], cwd=work, capture_output=True, text=True,
                              timeout=seconds + 600)
        text = done.stdout + done.stderr
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode() + "\ntime-out of the proof run\n"
    (work / "abc.log").write_text(text)
    verdict = verdict_of(text)
    reduced = work / "sm01.aig"
    if verdict == "undecided" and name in DEEP and reduced.exists():
        command = f"read_aiger {reduced}; print_stats; reach -F 100000 -B 10000000 -T {seconds}"
        try:
            done = subprocess.run(["yosys-abc", "-c", command], cwd=work, capture_output=True, text=True,
                                  timeout=seconds + 600)
            text = done.stdout + done.stderr
        except subprocess.TimeoutExpired as expired:
            text = (expired.stdout or b"").decode() + "\ntime-out of the proof run\n"
        (work / "reach.log").write_text(text)
        verdict = verdict_of(text)
        return verdict, wanted, f"see {work / 'reach.log'}"
    return verdict, wanted, f"see {work / 'abc.log'}"


def verdict_of(text):
    found = {meaning for line in text.splitlines() for phrase, meaning in VERDICTS.items() if phrase in line}
    if "different" in found:
        return "different"
    return "equivalent" if found == {"equivalent"} else "undecided"


def main():
    parser = argparse.ArgumentParser(description="Prove that a patched RTL module matches the one as written, "
                                                 "or that a changed one differs.")
    parser.add_argument("names", nargs="*", help="proofs and properties to run (default: all of "
                                                 f"{', '.join(list(PROOFS) + list(PROPERTIES))})")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "proofs")
    parser.add_argument("--seconds", type=int, default=900, help="limit of the reachability step")
    args = parser.parse_args()
    args.out = args.out.resolve()
    names = args.names or list(PROOFS) + list(PROPERTIES)
    unknown = [name for name in names if name not in PROOFS and name not in PROPERTIES]
    if unknown:
        print(f"FAILED: no proof named {', '.join(unknown)}")
        return 1

    failed = []
    for name in names:
        if name in PROOFS:
            verdict, wanted, where = prove(name, args.out, args.seconds)
        else:
            verdict, wanted, where = check_property(name, args.out)
        status = "PASS" if verdict == wanted else "FAIL"
        print(f"{status} {name}: {verdict}, expected {wanted} ({where})", flush=True)
        if status == "FAIL":
            failed.append(name)
    print(f"{len(names) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
