"""Decides whether sign-off's whole runs allow a hand-off.

Usage: python3 scripts/handoff_verdict.py STANDINS ROOT REPORT.json [REPORT.json ...]

A level may hand off at SIGNOFF PASS, or at SIGNOFF OPEN when every open item
is covered by a pending row whose reason starts with 'tool:' and by a line
of STANDINS (key pattern, make target, result file under ROOT) whose result
file ends in a PASS line. Any other verdict, an open item of the project's
own, a missing stand-in or a stand-in that did not pass stops the hand-off.
The lines printed go into the hand-off manifest.
"""
import csv
import fnmatch
import json
import os
import sys


def read_standins(path):
    rows = []
    with open(path, newline="") as handle:
        for row in csv.reader(line for line in handle if line.strip() and not line.startswith("#")):
            if len(row) != 3:
                raise SystemExit(f"HANDOFF VERDICT FAIL: {path}: a line needs key,target,result: {row}")
            rows.append([field.strip() for field in row])
    return rows


def standin_result(root, result):
    path = os.path.join(root, result)
    if not os.path.isfile(path):
        return None, f"no result file {result}"
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if not lines:
        return None, f"empty result file {result}"
    last = lines[-1]
    return (" PASS" in last and " FAIL" not in last), last


def judge(report_path, standins, root, out):
    failures = []
    if not os.path.isfile(report_path):
        return [f"no sign-off report {report_path}"]
    with open(report_path) as handle:
        report = json.load(handle)
    name, verdict = report.get("name"), report.get("verdict")
    out.append(f"{name} sign-off {verdict}")
    if verdict == "PASS":
        return failures
    if verdict != "OPEN":
        return [f"{name}: verdict {verdict}"]
    opened = 0
    for check, result in report["checks"].items():
        for item in result.get("items", []):
            if item.get("status") == "pass":
                continue
            key = f"{name}:{check}:{item['name']}"
            reason = item.get("pending")
            if reason is None:
                failures.append(f"{key}: {item.get('status')} without a pending row")
                continue
            opened += 1
            if not reason.startswith("tool:"):
                failures.append(f"{key}: open under a row that is not a tool row ({reason[:80]})")
                continue
            matches = [row for row in standins if fnmatch.fnmatchcase(key, row[0])]
            if not matches:
                failures.append(f"{key}: no stand-in listed")
                continue
            out.append(f"  open {key} [{reason[:120]}{'...' if len(reason) > 120 else ''}]")
            for _, target, result_file in matches:
                passed, text = standin_result(root, result_file)
                out.append(f"    stand-in make {target}: {text}")
                if not passed:
                    failures.append(f"{key}: stand-in make {target} did not pass ({text})")
    if opened == 0:
        failures.append(f"{name}: verdict OPEN with no open item")
    return failures


def main(argv):
    if len(argv) < 4:
        print(__doc__)
        return 2
    standins = read_standins(argv[1])
    out, failures = [], []
    for report_path in argv[3:]:
        failures += judge(report_path, standins, argv[2], out)
    print("\n".join(out))
    for failure in failures:
        print(f"HANDOFF VERDICT FAIL: {failure}")
    if failures:
        return 1
    print(f"HANDOFF VERDICT PASS: {len(argv) - 3} levels")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
