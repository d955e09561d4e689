#!/usr/bin/env python3
# Verdict of one equivalence job

import json
import sys
from pathlib import Path

# Print one line: equivalent, differs POINT FRAMES, undecided REASON or
# failed REASON. Only exit code 0 of the checker is a pass, so the code and the
# report must agree.
work = Path(sys.argv[1])
status = int(sys.argv[2])
report_path = work / "report.json"
if not report_path.is_file():
    print(f"failed no report, exit code {status}")
    sys.exit(0)
try:
    report = json.loads(report_path.read_text())
except json.JSONDecodeError as error:
    print(f"failed unreadable report ({error})")
    sys.exit(0)

verdict = report.get("verdict", "")
why = " ".join(str(report.get("why", "")).split())
if status == 0 and verdict == "EQUIVALENT":
    print("equivalent")
elif status == 1 and verdict == "NOT-EQUIVALENT":
    differences = report.get("comparison", {}).get("differences", [])
    if differences:
        first = differences[0]
        print(f"differs {first.get('golden', '?')} {first.get('frames', '?')}")
    else:
        print(f"failed a difference without a trace: {why}")
elif status == 2:
    print(f"undecided {why or verdict}")
else:
    print(f"failed exit code {status}, {verdict}: {why}")
