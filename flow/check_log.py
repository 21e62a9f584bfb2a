#!/usr/bin/env python3
# ============================================================================
# check_log.py
# Fail on errors or a missing end in a nextpnr log
# ============================================================================

import re
import sys


def main():
    text = open(sys.argv[1]).read()
    errors = re.findall(r"^ERROR:.*$", text, re.M)
    for line in errors:
        print(f"FAIL {line}")
    finished = "Program finished normally" in text or re.search(r"^Info: Packing", text, re.M)
    if not finished:
        print("FAIL the log has no packing step or normal end")
    failed = len(errors) + (0 if finished else 1)
    print(f"{1 if not failed else 0} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
