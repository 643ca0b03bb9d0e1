#!/usr/bin/env python3
# ============================================================================
# lef_compare.py    Compare two abstracts without their antenna lines
# ============================================================================
"""Usage: lef_compare.py REFERENCE CANDIDATE

Exits 0 only if both abstracts are equal line for line once every antenna
statement is taken out, and each holds a macro with pins.
"""

import sys


def significant_lines(path):
    lines = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.rstrip("\n")
            if text.strip().startswith("ANTENNA"):
                continue
            lines.append((number, text))
    return lines


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 2
    reference_path, candidate_path = sys.argv[1:]
    try:
        reference = significant_lines(reference_path)
        candidate = significant_lines(candidate_path)
    except OSError as error:
        print(f"lef compare: FAIL, {error}")
        return 1

    for path, lines in ((reference_path, reference), (candidate_path, candidate)):
        texts = [text.strip() for _, text in lines]
        if not any(text.startswith("MACRO ") for text in texts) or not any(text.startswith("PIN ") for text in texts):
            print(f"lef compare: FAIL, {path} holds no macro with pins")
            return 1

    differences = []
    for index in range(max(len(reference), len(candidate))):
        left = reference[index] if index < len(reference) else (None, "<end of file>")
        right = candidate[index] if index < len(candidate) else (None, "<end of file>")
        if left[1] != right[1]:
            differences.append((left, right))

    pins = sum(1 for _, text in reference if text.strip().startswith("PIN "))
    print(f"lef compare: {len(reference)} and {len(candidate)} lines without antenna statements, {pins} pins")
    if differences:
        for (left_number, left_text), (right_number, right_text) in differences[:10]:
            print(f"lef compare: line {left_number} of the reference: {left_text.strip()}")
            print(f"lef compare: line {right_number} of the candidate: {right_text.strip()}")
        print(f"lef compare: FAIL, {len(differences)} lines differ")
        return 1
    print("lef compare: PASS, equal without antenna statements")
    return 0


if __name__ == "__main__":
    sys.exit(main())
