#!/usr/bin/env python3
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402


def first_window_late(depth):
    offsets, centres, opening = gen_cases.calibrate_dme_x(depth)
    return gen_cases.scenario_dme_x(depth, offsets, centres, opening + 4)


def pointer_moved(depth):
    original = gen_cases.Case.noise

    def noise(case, *args, **kwargs):
        original(case, *args, **kwargs)
        if case.name == "dme_y":
            case.dme(2, 4875, gen_cases.LOW, 110)

    gen_cases.Case.noise = noise
    try:
        return gen_cases.build("dme_y", depth)
    finally:
        gen_cases.Case.noise = original


def crc_byte_marked(depth):
    original = gen_cases.Case.frame

    def frame(case, edge, node, address, write=False, data=0, corrupt=None, length=gen_cases.FRAME_BYTES):
        if corrupt == (10, 0xFF):
            corrupt = None
            tag = original(case, edge, node, address, write, data, None, length)
            for offset in range(7, 11):
                case.ring[edge + offset][0] ^= 0xFF
            return tag
        return original(case, edge, node, address, write, data, corrupt, length)

    gen_cases.Case.frame = frame
    try:
        return gen_cases.build("ring", depth)
    finally:
        gen_cases.Case.frame = original


# Each altered case must miss its purpose and stop the generator.
MISSES = {
    "dme_x with the first window four samples late": first_window_late,
    "dme_y with one more unpaired pulse on stream 2": pointer_moved,
    "ring with the whole CRC complemented instead of its last byte": crc_byte_marked,
}


def main():
    depth = gen_cases.rtl_ppl_depth()
    failed = 0
    for name, build in MISSES.items():
        case, check = build(depth)
        result = gen_cases.pbl_model.simulate(case.model_case(), depth)
        try:
            check(result, gen_cases.decode_ring(result.exp_ring))
        except gen_cases.CaseError as error:
            print(f"PASS {name}: stopped ({error})")
            continue
        print(f"FAIL {name}: passed its checks, but must miss")
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
