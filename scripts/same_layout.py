#!/usr/bin/env python3
# ============================================================================
# same_layout.py : the sign-off run judged this layout
# ============================================================================
#
# Usage:  same_layout.py REPORT DEF
# Reads:  REPORT, sign-off's report.json, whose "inputs" give the hash of
#         every file that the run read; DEF, the final layout to hand off
# Writes: one line on standard output
# Checks: the report lists a DEF at DEF's path, relative to the project's
#         root, and its SHA-256 equals DEF's. Exit 1 otherwise: the
#         sign-off SPEFs beside the report are then another layout's.

import hashlib
import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        print("same_layout: FAIL, usage: same_layout.py REPORT DEF")
        return 1
    report_path, def_path = sys.argv[1], sys.argv[2]
    try:
        with open(report_path) as handle:
            inputs = json.load(handle)["inputs"]
        with open(def_path, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
    except (OSError, ValueError, KeyError) as error:
        print(f"same_layout: FAIL, {error}")
        return 1
    key = os.path.relpath(os.path.abspath(def_path))
    if key not in inputs:
        print(f"same_layout: FAIL, {report_path} lists no input {key}")
        return 1
    if inputs[key] != digest:
        print(f"same_layout: FAIL, {key} is {digest[:12]}, sign-off judged {inputs[key][:12]}")
        return 1
    print(f"same_layout: {key} ({digest[:12]}) is the layout that {report_path} judged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
