# Flow check self-test

import argparse
import os
import re
import shutil
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_flow.py")


def copy_run(args, folder):
    logs = os.path.join(folder, "logs")
    reports = os.path.join(folder, "reports")
    shutil.copytree(args.logs, logs)
    os.makedirs(reports)
    for name in os.listdir(args.reports):
        if name.startswith("flow_checks_") or name == "5_route_drc.rpt":
            shutil.copy2(os.path.join(args.reports, name), reports)
    return logs, reports


# Edit a file in place and give it back its times, so that the stage order stays
def edit(path, change):
    times = os.stat(path)
    with open(path, errors="replace") as source:
        text = source.read()
    changed = change(text)
    if changed == text:
        sys.exit(f"selftest: the edit changed nothing in {path}")
    with open(path, "w") as target:
        target.write(changed)
    os.utime(path, ns=(times.st_atime_ns, times.st_mtime_ns))


def put_miss(key, entry):
    def change(text):
        pattern = re.compile(rf"^{key} [0-9]+$", re.M)
        if not pattern.search(text):
            sys.exit(f"selftest: no line {key} in the report")
        return pattern.sub(f"{key} 1\n  {entry}", text, count=1)
    return change


def drop_line(key):
    return lambda text: re.sub(rf"^{key} [0-9]+\n", "", text, count=1, flags=re.M)


def run_check(args, logs, reports, pending):
    command = [sys.executable, CHECK, "--level", args.level, "--logs", logs, "--reports", reports,
               "--messages", args.messages, "--pending", pending, "--corners", *args.corners]
    for entry in args.session_logs:
        command += ["--session-log", entry]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Runs the flow check on copies of a run, each with one miss put in.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--messages", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--session-log", action="append", default=[], dest="session_logs")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    # Take the warning codes that the table sorts under the slew check
    slew_codes = []
    with open(args.messages) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if not line.startswith("#") and len(fields) > 1 and fields[1] == "slew":
                slew_codes.append(fields[0])
    if not slew_codes:
        sys.exit(f"selftest: {args.messages} sorts no warning under slew")

    # Name the last routed log and the corners
    session_names = [entry.split(":", 1)[0] for entry in args.session_logs]
    routed_log = (session_names or ["6_report"])[-1] + ".log"
    first_corner, first_label = (args.corners[0].split("=") + [args.corners[0]])[:2]
    last_corner, last_label = (args.corners[-1].split("=") + [args.corners[-1]])[:2]
    report = "flow_checks_finish.rpt"

    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    with open(os.path.join(args.work, "pending_slew"), "w") as listed:
        with open(args.pending) as pending:
            listed.write(pending.read())
        listed.write(f"{args.level}_flow_slew slew miss put in by the self-test\n")

    # Cases: name, file, edit, pending list, expected exit code, line the check must print
    cases = [
        ("unchanged run", None, None, args.pending, 0, f"{args.level}: flow check PASSED"),
        ("one slew miss in the report", report,
         put_miss(f"slew_violations_{first_corner}", "u_self_test/SE 339.89 320.00"),
         args.pending, 1, f"FAIL     {args.level} slew limit at {first_label}"),
        ("one capacitance miss in the report", report,
         put_miss(f"capacitance_violations_{last_corner}", "u_self_test/Y 25.10 23.04"),
         args.pending, 1, f"FAIL     {args.level} capacitance limit at {last_label}"),
        ("one fanout miss in the report", report,
         put_miss(f"fanout_violations_{first_corner}", "u_self_test/Y 65 64"),
         args.pending, 1, f"FAIL     {args.level} fanout limit at {first_label}"),
        ("a report without the slew count", report, drop_line(f"slew_violations_{first_corner}"),
         args.pending, 1, f"FAIL     {args.level} report: no count of slew_violations_{first_corner}"),
        ("one slew warning in the routed log", routed_log,
         lambda text: text + f"[WARNING {slew_codes[0]}] u_self_test/SE misses its slew limit.\n",
         args.pending, 1, f"FAIL     {args.level} slew limit warnings: 1 warnings"),
        ("one slew miss that the pending list holds", report,
         put_miss(f"slew_violations_{first_corner}", "u_self_test/SE 339.89 320.00"),
         os.path.join(args.work, "pending_slew"), 0, f"PENDING  {args.level} slew limit at {first_label}"),
    ]

    failures = 0
    for number, (name, target, change, pending, expected, line) in enumerate(cases, 1):
        folder = os.path.join(args.work, f"case{number}")
        logs, reports = copy_run(args, folder)
        if change is not None:
            edit(os.path.join(reports if target == report else logs, target), change)
        code, output = run_check(args, logs, reports, pending)
        with open(os.path.join(folder, "check.log"), "w") as log:
            log.write(output)
        verdict = "passed" if code == 0 else "failed"
        if code == expected and line in output:
            print(f"selftest: {name}: the check {verdict}, as it must", flush=True)
        else:
            failures += 1
            print(f"selftest: {name}: the check {verdict} (exit {code}) without the line {line!r}, "
                  f"see {folder}/check.log", flush=True)
    print(f"selftest: {len(cases) - failures} passed, {failures} failed", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
