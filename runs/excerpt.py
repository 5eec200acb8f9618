#!/usr/bin/env python3
"""Excerpt of a whole sign-off run for a run record.

usage: excerpt.py HEADING SIGNOFF_LOG REPORT_JSON [STEP_LOG ...] > runs/signoff-NNN/NAME.txt

Writes HEADING, the group verdict lines and the closing lines of the run's log
(the lines that do not start with a space), the items of the slack, IR,
electrical, clocks, drc, frozen and goals groups from report.json, and then
each STEP_LOG's lines that carry a verdict (the summary of make signoff, the
clock report). Fails on a missing file, a report without those groups, or a
log without its SIGNOFF line.
"""
import json
import sys

GROUPS = ("slack", "ir", "electrical", "clocks", "drc", "frozen", "goals")


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    heading, log_path, report_path, step_logs = argv[1], argv[2], argv[3], argv[4:]
    with open(log_path) as log:
        lines = [line.rstrip("\n") for line in log]
    verdicts = [line for line in lines if line and not line.startswith(" ")
                and not line.startswith("signoff ") and not line.startswith("note")]
    if not any(line.startswith("SIGNOFF ") for line in verdicts):
        sys.exit(f"excerpt: {log_path} has no SIGNOFF line")
    with open(report_path) as handle:
        report = json.load(handle)
    checks = report["checks"]
    out = [heading, ""] + verdicts + ["", "Items of the slack, IR, electrical, clocks, drc, frozen and goals groups (from report.json):"]
    for group in GROUPS:
        if group not in checks:
            sys.exit(f"excerpt: {report_path} has no group {group}")
        for item in checks[group].get("items", []):
            out.append(f"{group} {item['name']} {item['status']} {item['text']}")
    for step_log in step_logs:
        with open(step_log) as handle:
            kept = [line.rstrip("\n") for line in handle
                    if line.startswith(("PASS", "FAIL", "clock_report:", "check_layout:", "compare_frozen:", "Sign-off summary"))]
        if not kept:
            sys.exit(f"excerpt: {step_log} has no verdict line")
        out += ["", f"{step_log.split('/')[-1]}:"] + kept
    print("\n".join(out))


if __name__ == "__main__":
    main(sys.argv)
