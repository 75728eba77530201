# ----------------------------------------------------------------------------
# compare_abstracts.py    Grades' abstract LEFs compared line by line
# ----------------------------------------------------------------------------

import argparse
import sys


def geometry(path):
    # Comment lines name the commit and the generator, and are left out
    with open(path) as lef:
        lines = [line.rstrip() for line in lef]
    return [(number, line) for number, line in enumerate(lines, 1)
            if line.strip() and not line.lstrip().startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("others", nargs="+")
    arguments = parser.parse_args()

    try:
        reference = geometry(arguments.reference)
    except OSError as error:
        print(f"compare_abstracts: FAIL {error}")
        return 1
    if not any(line.startswith("MACRO") for _, line in reference):
        print(f"compare_abstracts: FAIL no MACRO in {arguments.reference}")
        return 1

    failures = 0
    for path in arguments.others:
        try:
            other = geometry(path)
        except OSError as error:
            print(f"compare_abstracts: FAIL {error}")
            failures += 1
            continue
        differences = [(left, right) for left, right in zip(reference, other) if left[1] != right[1]]
        if len(reference) != len(other):
            differences.append(((len(reference), "end"), (len(other), "end")))
        verdict = "PASS" if not differences else "FAIL"
        print(f"compare_abstracts: {verdict} {path}: {len(other)} lines against {len(reference)}, "
              f"{len(differences)} differ")
        for (left_number, left), (right_number, right) in differences[:10]:
            print(f"compare_abstracts:   line {left_number}: {left.strip()}")
            print(f"compare_abstracts:   line {right_number}: {right.strip()}")
        failures += bool(differences)

    print(f"compare_abstracts: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
