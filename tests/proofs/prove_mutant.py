#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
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
PPL_FILES = ["rtl/pbl_cg.sv", "rtl/pbl_ppl.sv"]
FE_FILES = ["rtl/pbl_cg.sv", "rtl/pbl_fe.sv"]
STREAM_FILES = ["tests/proofs/sram_word.sv", "rtl/pbl_cg.sv", "rtl/pbl_sync.sv", "rtl/pbl_regif.sv", "rtl/pbl_regs.sv",
                "rtl/pbl_rnode.sv", "rtl/pbl_fe.sv", "rtl/pbl_mf.sv", "rtl/pbl_cfe.sv", "rtl/pbl_amap.sv",
                "rtl/pbl_ppl.sv", "rtl/pbl_wgen.sv", "rtl/pbl_bank.sv", "rtl/pbl_dly.sv", "rtl/pbl_stream.sv"]
MITER_MODULES = {"mf_miter": ["pbl_fe"], "wgen_miter": [], "dly_miter": [], "ppl_miter": [], "fe_miter": [],
                 "regs_miter": [], "stream_miter": []}
MITERS_INSIDE = {"dly_miter", "wgen_partner_miter"}
MEMORIES = {"stream_miter"}

# A miter that holds assumptions keeps them as AIGER constraints. Signal
# correspondence then merges the copies under the constraints, and the
# constraints are folded into the output before the remaining steps.
CONSTRAINED = {"wgen_partner_miter"}
REGS_FILES = ["rtl/pbl_sync.sv", "rtl/pbl_regif.sv", "rtl/pbl_regs.sv"]
REGS_GATED_FILES = ["rtl/pbl_cg.sv"] + REGS_FILES
TSC_FILES = ["rtl/pbl_sync.sv", "rtl/pbl_tsc.sv"]

PROOFS = {
    "stream_0_xw_valid_no_reset": ("wgen_miter", WGEN_FILES, "clocked", "equivalent"),
    "stream_5_d_neg_inverted": ("mf_miter", MF_FILES, "clocked", "equivalent"),
    "stream_24_hull_start_bit11": ("wgen_partner_miter", WGEN_FILES, "clocked", "equivalent"),
    "top_97_cand_tc_enable_inverted": ("mf_miter", MF_FILES, "clocked", "equivalent"),
    "bad_xw_valid_reset_high": ("wgen_miter", WGEN_FILES, "clocked", "different"),
    "bad_hull_start_bit15": ("wgen_partner_miter", WGEN_FILES, "clocked", "different"),
    "bad_modes_start_reset_one": ("mf_miter", MF_FILES, "clocked", "different"),
    "top_11_word_bit4_inverted": ("dly_miter", DLY_FILES, "clocked", "equivalent"),
    "bad_read_row_ahead": ("dly_miter", DLY_FILES, "clocked", "different"),

    # Survivors of the gated RTL. A register that lost its reset sits behind a
    # gate that is open during reset, so it loads its input at every edge of
    # the reset; a gate stuck open loads the register's input where it held.
    "stream_1_xw_valid_no_reset": ("wgen_miter", WGEN_FILES, "clocked", "equivalent"),
    "bad_xw_valid_gated_reset_high": ("wgen_miter", WGEN_FILES, "clocked", "different"),
    "bad_step_no_reset": ("ppl_miter", PPL_FILES, "clocked", "different"),
    "stream_107_acc_im_gate_open": ("fe_miter", FE_FILES, "clocked", "equivalent"),
    "stream_110_acc_re_gate_phase_stuck": ("fe_miter", FE_FILES, "clocked", "different"),
    "bad_acc_im_gate_phase_only": ("fe_miter", FE_FILES, "clocked", "different"),
    "top_97_count_gate_open": ("regs_miter", REGS_GATED_FILES, "clocked", "equivalent"),
    "bad_count_gate_no_access": ("regs_miter", REGS_GATED_FILES, "clocked", "different"),
    "stream_28_rec_amp_no_reset": ("stream_miter", STREAM_FILES, "clocked", "equivalent"),
    "top_15_blank_q_no_reset": ("stream_miter", STREAM_FILES, "clocked", "equivalent"),
    "bad_rec_amp_reset_one": ("stream_miter", STREAM_FILES, "clocked", "different"),
}

# A mutant whose site the clock gates removed keeps its patch against the RTL
# it was drawn on, and its item fails with the reason.
SITE_GONE = {
    "stream_5_d_neg_inverted": "no site in the gated RTL: d_neg sits behind u_cg_peak, which holds it outside "
                               "slot 1, so no hold path reads d_neg and there is nothing to invert",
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

# The direct miters of mutants 106 and 23 stayed undecided (PDR to frame 11
# in 15 minutes, and undecided at 900 s), and both are proved by
# induction instead. They run only when named.
DIRECT = {
    "top_106_direct": ("top_106_gap_max_slot9_stuck", "mf_miter", MF_FILES, "clocked", "equivalent"),
    "stream_23_direct": ("stream_23_source_tc_no_reset", "ppl_miter", PPL_FILES, "clocked", "equivalent"),
}

# INDUCTIVE PROOFS
# A harness that needs helper assertions to close is proved by k-induction.
# Each names its harness, its files and the patch of its mutant copy (None
# for a property of the RTL as written). A harness with a mutant copy labels
# its comparison of the ports "ports", and a patch expected to differ must
# fail that assertion, not only a helper.
MFW_FILES = ["rtl/pbl_cg.sv"] + REGS_FILES + ["rtl/pbl_fe.sv", "rtl/pbl_mf.sv"]
XW_FILES = ["rtl/pbl_cg.sv"] + REGS_FILES + ["rtl/pbl_ppl.sv", "rtl/pbl_wgen.sv"]

INDUCTIONS = {
    "mf_windows": ("mf_windows", MFW_FILES, None, "holds"),
    "xw_control": ("xw_control", XW_FILES, None, "holds"),
    "xw_bounds": ("xw_bounds", XW_FILES, None, "holds"),
    "wgen_partner_hull": ("wgen_partner_hull", WGEN_FILES, None, "holds"),
    "top_106_gap_max_slot9_stuck": ("mf_gap_miter", MF_FILES, "top_106_gap_max_slot9_stuck", "equivalent"),
    "bad_modes_end_reset_one": ("mf_gap_miter", MF_FILES, "bad_modes_end_reset_one", "different"),
    "stream_11_edge_gate_open": ("mf_edge_miter", MF_FILES, "stream_11_edge_gate_open", "equivalent"),
    "stream_25_source_tc_no_reset": ("ppl_source_miter", PPL_FILES, "stream_23_source_tc_no_reset", "equivalent"),
}

# PROPERTIES
# A counter that no bench run can bring to its end is checked from any start
# state instead: the property must hold as written, and a patch that breaks
# the counter's end must make it fail. None means the RTL as written.
PROPERTIES = {
    "regs_saturation": ("regs_saturation", REGS_GATED_FILES, None, "holds"),
    "stream_95_count_saturation": ("regs_saturation", REGS_GATED_FILES, "stream_95_count_saturation", "fails"),
    "tsc_count": ("tsc_count", TSC_FILES, None, "holds"),
    "top_15_tsc_bit42_stuck": ("tsc_count", TSC_FILES, "top_15_tsc_bit42_stuck", "fails"),
}

VERDICTS = {
    "Networks are equivalent": "equivalent",
    "The miter is proved unreachable": "equivalent",
    "Networks are not equivalent": "different",
    "was asserted in frame": "different",
}


class PatchError(Exception):
    pass


def patched_file(patch):
    found = re.findall(r"^\+\+\+ b/(\S+)", patch.read_text(), flags=re.M)
    if len(found) != 1:
        raise PatchError(f"{patch}: {len(found)} patched files, expected one")
    return found[0]


def build_mutant(patch_name, work):
    patch = PATCHES / f"{patch_name}.patch"
    source = patched_file(patch)
    mutant = work / f"{Path(source).stem}_mut.sv"
    done = subprocess.run(["patch", "--quiet", "-o", str(mutant), str(ROOT / source), str(patch)],
                          capture_output=True, text=True)
    if done.returncode != 0:
        raise PatchError(f"{patch} does not apply to {source}: {done.stdout}{done.stderr}")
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
    gated = "rtl/pbl_cg.sv" in files
    if gated:
        sources.insert(0, HERE / "cg_model.sv")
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
    # 48-bit sum. Behind clock gates every clock is a signal, so a closed
    # gate holds its registers.
    names = " ".join(path.name for path in sources)
    files_section = "\n".join(str(path) for path in sources)
    clocks = "multiclock on\n" if gated else ""
    (work / "check.sby").write_text(f"""[options]
mode prove
depth 4
{clocks}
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


# A harness may share its body with another through include files, which
# then hold checks of the harness too. Only includes named in the harness
# itself are found.
def includes_of(harness):
    text = (HERE / f"{harness}.sv").read_text()
    return [HERE / name for name in re.findall(r'^\s*`include "([^"]+)"', text, re.M)]


def own_checks(harness):
    paths = [HERE / f"{harness}.sv"] + includes_of(harness)
    return " ".join(f"a:src=*{path.name}*" for path in paths) + " %u" * (len(paths) - 1)


# A k-induction stops after ten minutes, undecided.
INDUCTION_SECONDS = 600


def check_induction(name, out):
    harness, files, patch, wanted = INDUCTIONS[name]
    work = out / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    sources = [HERE / "cg_model.sv"] + [ROOT / f for f in files]
    if patch is not None:
        _, mutant = build_mutant(patch, work)
        sources.append(mutant)
    sources.append(HERE / f"{harness}.sv")

    # Every clock is a signal, as in the other proofs, so the clock gates'
    # latches act as written. The design's own assertions are left to their
    # checks, and the copies start in a reset that the harness assumes.
    names = " ".join(path.name for path in sources)
    files_section = "\n".join(str(path) for path in sources + includes_of(harness))
    (work / "check.sby").write_text(f"""[options]
mode prove
depth 2
multiclock on
timeout {INDUCTION_SECONDS}

[engines]
smtbmc z3

[script]
read_slang {names} --top {harness}
hierarchy -top {harness}
chformal -remove t:$check {own_checks(harness)} %d
prep -top {harness}
setundef -zero -init

[files]
{files_section}
""")
    # The solvers run in a session of their own, so a time-out stops them
    # too.
    with subprocess.Popen(["sby", "-f", "check.sby"], cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                          text=True, start_new_session=True) as run:
        try:
            text = run.communicate(timeout=INDUCTION_SECONDS + 120)[0]
        except subprocess.TimeoutExpired:
            os.killpg(run.pid, signal.SIGTERM)
            text = run.communicate()[0] + "\ntime-out of the proof run\n"
    (work / "sby.log").write_text(text)
    where = f"see {work / 'sby.log'}"
    if "DONE (PASS" in text:
        return "holds" if wanted == "holds" else "equivalent", wanted, where
    if "DONE (FAIL" not in text:
        return "undecided", wanted, where
    if wanted == "holds":
        return "fails", wanted, where

    # A difference counts only where the comparison of the ports failed.
    lines = (HERE / f"{harness}.sv").read_text().splitlines()
    port_line = next(number for number, line in enumerate(lines, 1) if line.strip().startswith("ports :"))
    if re.search(rf"failed assertion .* at {harness}\.sv:{port_line}\.", text):
        return "different", wanted, where
    return "undecided", wanted, where + ", no port differs"


def yosys_script(miter, module, files, mutant, model, aiger):
    # A miter that looks into the copies is elaborated with them; one that
    # uses the global clock is read by Yosys's own parser.
    sources = [str(HERE / "cg_model.sv")] + [str(ROOT / f) for f in files] + [str(mutant)]
    if miter in MITERS_INSIDE:
        read = f"read_slang {' '.join(sources)} {HERE / (miter + '.sv')} --top {miter}\n"
    else:
        tops = " ".join(f"--top {top}" for top in [module, f"{module}_mut"] + MITER_MODULES[miter])
        read = f"read_slang {' '.join(sources)} {tops}\nread_verilog -formal -sv {HERE / (miter + '.sv')}\n"
    if miter in CONSTRAINED:
        elaborate = (f"hierarchy -top {miter}\nchformal -remove t:$check {own_checks(miter)} %d\n"
                     f"prep -top {miter}\nflatten\nchformal -lower\n")
    else:
        elaborate = f"prep -top {miter}\nchformal -remove\nflatten\n"
    # The channel estimator's angle table is a ROM.
    if miter in MEMORIES:
        elaborate += "memory_map\n"
    return f"""{read}{elaborate}{MODELS[model]}setundef -zero -init
opt -fast
techmap
opt -fast
dffunmap
aigmap
opt_clean
write_aiger -zinit {aiger}
"""


def prove(name, out, seconds):
    if name in DIRECT:
        patch, miter, files, model, wanted = DIRECT[name]
    else:
        patch = name
        miter, files, model, wanted = PROOFS[name]
    work = out / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    module, mutant = build_mutant(patch, work)

    # Both copies start from all zeros.
    aiger = work / "miter.aig"
    (work / "miter.ys").write_text(yosys_script(miter, module, files, mutant, model, aiger))
    with open(work / "yosys.log", "w") as log:
        if subprocess.run(["yosys", "-q", "-s", str(work / "miter.ys")], stdout=log, stderr=log).returncode:
            return "error", wanted, f"yosys failed, see {work / 'yosys.log'}"

    pdr = "-p " if name in DEEP else ""
    merge = "scorr -c; print_stats; fold; print_stats; " if miter in CONSTRAINED else ""
    command = f"read_aiger {aiger}; print_stats; {merge}dprove -v {pdr}-T {seconds}"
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


# A miter that signal correspondence has reduced to no registers goes to a
# combinational check, which answers with these words alone on a line.
CEC_VERDICTS = {"UNSATISFIABLE": "equivalent", "SATISFIABLE": "different"}


def verdict_of(text):
    found = {meaning for line in text.splitlines() for phrase, meaning in VERDICTS.items() if phrase in line}
    found |= {CEC_VERDICTS[line.split()[0]] for line in text.splitlines()
              if line.split() and line.split()[0] in CEC_VERDICTS}
    if "different" in found:
        return "different"
    return "equivalent" if found == {"equivalent"} else "undecided"


def main():
    parser = argparse.ArgumentParser(description="Prove that a patched RTL module matches the one as written, "
                                                 "or that a changed one differs.")
    parser.add_argument("names", nargs="*", help="proofs and properties to run (default: all of "
                                                 f"{', '.join(list(PROOFS) + list(INDUCTIONS) + list(PROPERTIES))}; "
                                                 f"also {', '.join(DIRECT)})")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "proofs")
    parser.add_argument("--seconds", type=int, default=900, help="limit of the reachability step")
    args = parser.parse_args()
    args.out = args.out.resolve()
    known = list(PROOFS) + list(INDUCTIONS) + list(PROPERTIES)
    names = args.names or known
    unknown = [name for name in names if name not in known and name not in DIRECT]
    if unknown:
        print(f"FAILED: no proof named {', '.join(unknown)}")
        return 1

    failed = []
    # A patch that no longer applies fails its own item, and the others still
    # run.
    for name in names:
        try:
            if name in SITE_GONE:
                verdict, wanted, where = "error", PROOFS[name][-1], SITE_GONE[name]
            elif name in PROOFS or name in DIRECT:
                verdict, wanted, where = prove(name, args.out, args.seconds)
            elif name in INDUCTIONS:
                verdict, wanted, where = check_induction(name, args.out)
            else:
                verdict, wanted, where = check_property(name, args.out)
        except PatchError as error:
            entry = PROOFS.get(name) or DIRECT.get(name) or INDUCTIONS.get(name) or PROPERTIES[name]
            verdict, wanted, where = "error", entry[-1], str(error).strip().replace("\n", " ")
        status = "PASS" if verdict == wanted else "FAIL"
        print(f"{status} {name}: {verdict}, expected {wanted} ({where})", flush=True)
        if status == "FAIL":
            failed.append(name)
    print(f"{len(names) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
