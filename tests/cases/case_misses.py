#!/usr/bin/env python3
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402


def first_window_late(depth):
    offsets, centres, opening = gen_cases.calibrate_dme_x(depth)
    return gen_cases.scenario_dme_x(depth, offsets, centres, opening + 4)


def no_pointer_shift(depth):
    channel = gen_cases.DME_Y_SHIFT_CHANNEL
    gen_cases.DME_Y_SHIFT_CHANNEL = None
    original = gen_cases.Case.dme

    def dme(case, streams, centre, amplitude, channel):
        if channel is not None:
            original(case, streams, centre, amplitude, channel)

    gen_cases.Case.dme = dme
    try:
        return gen_cases.build("dme_y", depth)
    finally:
        gen_cases.Case.dme = original
        gen_cases.DME_Y_SHIFT_CHANNEL = channel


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
    "dme_y without the pulse that moves stream 2's pointer": no_pointer_shift,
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
