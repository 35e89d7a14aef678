#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grade_summary.py    Verdict of a whole sign-off over every configuration
# ----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

VERDICT = re.compile(r"^MAKE SIGNOFF (PASS|OPEN|FAIL)\b.*$", re.M)


def grade_verdict(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        return "FAIL", f"cannot read {path}: {error}"
    found = VERDICT.findall(text)
    if not found:
        return "FAIL", f"{path} has no MAKE SIGNOFF line"
    line = [match.group(0) for match in VERDICT.finditer(text)][-1]
    return found[-1], line


def main(paths):
    if not paths:
        print("MAKE SIGNOFF FAIL: no configuration log given")
        return 1
    verdicts = []
    print()
    print("Configurations")
    for path in paths:
        verdict, line = grade_verdict(path)
        verdicts.append(verdict)
        print(f"{verdict:<6} {Path(path).stem:<14} {line}")
    if "FAIL" in verdicts:
        print(f"MAKE SIGNOFF FAIL: {verdicts.count('FAIL')} of {len(paths)} configurations failed")
        return 1
    if "OPEN" in verdicts:
        print(f"MAKE SIGNOFF OPEN: {verdicts.count('OPEN')} of {len(paths)} configurations open")
        return 0
    print(f"MAKE SIGNOFF PASS: {len(paths)} configurations")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
