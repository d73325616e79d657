# Flow check cases from log excerpts

import argparse
import os
import re
import shutil
import sys

from check_flow_selftest import copy_run, edit, run_check

FIELDS = ("log", "excerpt", "failures", "expect")


def read_case(folder):
    case = {"name": os.path.basename(os.path.normpath(folder))}
    with open(os.path.join(folder, "case.txt")) as source:
        for line in source:
            key, _, value = line.rstrip("\n").partition(" ")
            if key in FIELDS:
                case[key] = value
    missing = [key for key in FIELDS if key not in case]
    if missing:
        sys.exit(f"cases: {folder}/case.txt has no {', '.join(missing)}")
    if not case["failures"].isdigit():
        sys.exit(f"cases: {folder}/case.txt gives failures as {case['failures']!r}")
    return case


def failed_items(output):
    verdict = re.search(r"flow check (PASSED|FAILED), ([0-9]+) of [0-9]+ items failed", output)
    return int(verdict.group(2)) if verdict else None


def main():
    parser = argparse.ArgumentParser(description="Runs the flow check on copies of a run, each with a case's log excerpt added.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--messages", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--session-log", action="append", default=[], dest="session_logs")
    parser.add_argument("--case", action="append", required=True, dest="cases", help="a folder with a case.txt")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    cases = [read_case(folder) for folder in args.cases]

    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)

    # Check the run as it is, so that a failure below is the excerpt's
    folder = os.path.join(args.work, "unchanged")
    logs, reports = copy_run(args, folder)
    code, output = run_check(args, logs, reports, args.pending)
    with open(os.path.join(folder, "check.log"), "w") as log:
        log.write(output)
    if code != 0:
        print(f"cases: the unchanged run fails the check, see {folder}/check.log", flush=True)
        sys.exit(1)
    print("cases: the unchanged run passed", flush=True)

    # Add each excerpt to its log and check again
    failures = 0
    for case in cases:
        folder = os.path.join(args.work, case["name"])
        logs, reports = copy_run(args, folder)
        with open(case["excerpt"]) as source:
            excerpt = source.read()
        edit(os.path.join(logs, case["log"] + ".log"), lambda text: text + excerpt)
        code, output = run_check(args, logs, reports, args.pending)
        with open(os.path.join(folder, "check.log"), "w") as log:
            log.write(output)
        failed = failed_items(output)
        expected = int(case["failures"])
        if code == 1 and failed == expected and case["expect"] in output:
            print(f"cases: {case['name']}: the check failed {failed} items, with the expected line", flush=True)
        else:
            failures += 1
            print(f"cases: {case['name']}: exit {code}, {failed} items failed against {expected}, "
                  f"expected line {'found' if case['expect'] in output else 'missing'}, see {folder}/check.log",
                  flush=True)
    print(f"cases: {len(cases) - failures} passed, {failures} failed", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
