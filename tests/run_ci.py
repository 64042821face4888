import subprocess
import sys
import time

STEPS = [
    ("model self-tests", ["python3", "tests/model/test_model.py"]),
    ("withdrawn-macro check fails on its bad case", ["make", "check-withdrawn-selftest"]),
    ("bench fails on bad later cases and passes a good pair", ["make", "bench-selftest"]),
    ("partition function: lock, design, bench, coverage, mutants",
     ["signoff", "run", "signoff/pbl_stream.toml", "--only", "lock,design,bench,coverage,mutants", "-j", "8",
      "--out", "build/ci/pbl_stream.function"]),
    ("top function: lock, design, bench, coverage, mutants",
     ["signoff", "run", "signoff/pbl_top.toml", "--only", "lock,design,bench,coverage,mutants", "-j", "8",
      "--out", "build/ci/pbl_top.function"]),
    ("partition flow through global placement", ["make", "place-stream"]),
    ("equivalence of the placed partition with the RTL", ["make", "equiv-stream"]),
    ("withdrawn-macro check on every netlist", ["make", "check-withdrawn"]),
    ("partition views for the top", ["make", "handoff-stream", "synth-top"]),
    ("equivalence of both levels with the frozen RTL", ["make", "equiv-frozen-stream", "equiv-frozen-top"]),
    ("frozen-RTL equivalence fails on a misgated pulse list", ["make", "equiv-frozen-selftest"]),
    ("partition early sign-off on the placed DEF",
     ["signoff", "run", "signoff/pbl_stream.toml", "--early", "build/pbl_stream/layout/3_place.def",
      "--out", "build/ci/pbl_stream.early"]),
    ("top early sign-off on the synthesized netlist",
     ["signoff", "run", "signoff/pbl_top.toml", "--early", "build/pbl_top/synth/synth.v",
      "--out", "build/ci/pbl_top.early"]),
    ("floorplan and scan targets", ["make", "check-targets-selftest", "check-constraints-selftest", "check-targets"]),
    ("spare use fails on its three bad layouts", ["make", "spare-use-selftest"]),
    ("spare distance fails on a layout without a group", ["make", "spare-distance-selftest"]),
    ("ECO change list and base-layer check fail on their bad cases", ["make", "eco-selftest"]),
    ("spare-cell change list takes the next group and stops on its bad cases", ["make", "eco-spares-selftest"]),
    ("cell classes fail on their bad cases", ["make", "cell-classes-selftest"]),
    ("clock-gating count of spare registers fails on its bad cases", ["make", "clock-gating-spare-selftest"]),
]


def main():
    passed, failed = 0, []
    for name, command in STEPS:
        start = time.time()
        print(f"== {name}: {' '.join(command)}", flush=True)
        done = subprocess.run(command)
        seconds = time.time() - start
        if done.returncode == 0:
            passed += 1
            print(f"PASS {name} ({seconds:.0f} s)", flush=True)
        else:
            failed.append(name)
            print(f"FAIL {name} (exit {done.returncode}, {seconds:.0f} s)", flush=True)
    for name in failed:
        print(f"failed: {name}")
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
