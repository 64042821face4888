import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', 'model'))
sys.path.insert(0, os.path.join(HERE, '..', 'cases'))

import gen_cases
import pbl_model
import vectors


def compare(name, expected, produced, digits):
    mismatches = [line for line in range(len(expected)) if expected[line] != produced[line]]
    for line in mismatches[:10]:
        print('%s line %d: file %0*x, model %0*x' % (name, line, digits, expected[line],
                                                     digits, produced[line]))
    return len(mismatches)


def main():
    parser = argparse.ArgumentParser(description='Re-run the model on a case folder and '
                                                 'compare its expected outputs.')
    parser.add_argument('folders', nargs='+')
    arguments = parser.parse_args()
    try:
        depth = gen_cases.rtl_ppl_depth()
    except gen_cases.DepthError as error:
        print('FAILED: %s' % error)
        return 1

    failed = 0
    for folder in arguments.folders:
        try:
            case, expected = vectors.read_case(folder)
        except (OSError, ValueError, KeyError) as error:
            print('%s: cannot read case: %s' % (folder, error))
            failed += 1
            continue
        result = pbl_model.simulate(case, depth)
        count = compare('exp_smp', expected['exp_smp'], result.exp_smp, 18)
        count += compare('exp_ring', expected['exp_ring'], result.exp_ring, 3)
        print('%s: %s' % (folder, 'match' if count == 0 else '%d lines differ' % count))
        if count:
            failed += 1
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
