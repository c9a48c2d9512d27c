"""Runs bench cases alone through signoff's bench check on two copies of the design: every case
must pass on the first and fail on the second.

    python3 eco/compare_runs.py --limits LIMITS --out FOLDER --run PREFIX --cases NAME ...
        --pass DESIGN --fail DESIGN [--macros NAME ...]
"""

import argparse
import json
import os
import re
import subprocess
import sys


def bench_outcomes(side, design_path, args):
    """{case: (passed, text)} of the bench check on one copy."""
    folder = os.path.join(args.out, side)
    os.makedirs(folder, exist_ok=True)
    with open(design_path) as file:
        design = json.load(file)
    design["bench"]["plusargs"] = {case: f"{args.run}{case}" for case in args.cases}
    design_copy = os.path.join(folder, "design.json")
    with open(design_copy, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    config = os.path.join(folder, f"compare_{side}.toml")
    with open(config, "w") as file:
        file.write(f'include = "{args.limits}"\ndesign = "{design_copy}"\n')
        for macro in args.macros:
            file.write(f'\n[[macro]]\nname = "{macro}"\n')
    report_folder = os.path.join(folder, "signoff")
    command = ["signoff", "run", config, "--only", "bench", "--out", report_folder]
    with open(os.path.join(folder, "signoff.log"), "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    report_path = os.path.join(report_folder, "report.json")
    if not os.path.isfile(report_path):
        raise SystemExit(f"compare: signoff wrote no report for {side}; see {folder}/signoff.log")
    with open(report_path) as file:
        report = json.load(file)
    items = {item["name"]: item for item in report["checks"].get("bench", {}).get("items", [])}
    outcomes = {}
    for case in args.cases:
        item = items.get(f"run/{case}")
        if item is None:
            raise SystemExit(f"compare: the bench check of {side} has no run {case}; see {folder}/signoff.log")
        outcomes[case] = (item["status"] == "pass", first_failure(item.get("text", ""), args.skip))
    return outcomes


def first_failure(text, skip):
    """The first failed check in the run's log that does not contain skip, and how many failed."""
    log = re.search(r"see (\S+\.log)", text)
    if not log or not os.path.isfile(log[1]):
        return text
    with open(log[1], errors="replace") as file:
        failures = [line.strip() for line in file if line.startswith("BENCH FAIL ") and "checks failed" not in line]
    kept = [line for line in failures if not (skip and skip in line)]
    return f"{len(failures)} failed, {len(failures) - len(kept)} of them '{skip}'; first other: " + (kept[0] if kept else "none")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="plusargs that the case name completes")
    parser.add_argument("--cases", nargs="+", required=True)
    parser.add_argument("--skip", default="", help="failures to pass over when the first one is reported")
    parser.add_argument("--macros", nargs="*", default=[], help="macros that the configuration names")
    parser.add_argument("--pass", dest="passing", required=True)
    parser.add_argument("--fail", dest="failing", required=True)
    args = parser.parse_args()

    passing = bench_outcomes("pass", args.passing, args)
    failing = bench_outcomes("fail", args.failing, args)
    lines = [f"{'case':<16}{'first copy':<12}{'second copy':<12}first failure on the second copy"]
    wrong = 0
    for case in args.cases:
        good = passing[case][0] and not failing[case][0]
        wrong += not good
        lines.append(f"{case:<16}{'PASS' if passing[case][0] else 'FAIL':<12}{'PASS' if failing[case][0] else 'FAIL':<12}"
                     f"{failing[case][1][:220] if not failing[case][0] else ''}")
    lines.append(f"compare: {len(args.cases) - wrong} passed, {wrong} failed")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "results.txt"), "w") as file:
        file.write(f"first copy {args.passing}, second copy {args.failing}\n" + text)
    print(text, end="")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
