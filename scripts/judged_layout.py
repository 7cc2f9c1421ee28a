#!/usr/bin/env python3
import hashlib
import json
import pathlib
import sys

# Exit 0 only where the sign-off report judged exactly this final DEF.
report_path, layout = sys.argv[1], sys.argv[2]
report = json.loads(pathlib.Path(report_path).read_text())
digest = hashlib.sha256(pathlib.Path(layout).read_bytes()).hexdigest()
if report.get("inputs", {}).get(layout) != digest:
    sys.exit(f"judged_layout: {report_path} did not judge {layout} (sha256 {digest[:8]})")
if report.get("verdict") != "PASS":
    sys.exit(f"judged_layout: {report_path} is {report.get('verdict')}, not PASS")
print(f"judged_layout: {report.get('name')} PASS on {layout} sha256 {digest[:8]}")
