# Flow check of the last stage reached

import argparse
import fnmatch
import json
import os
import re
import sys

USAGE = """\
Judges the last stage that a level's layout flow reached, from its reports,
logs and metrics, and exits 1 if any check fails.

Each check fails unless the pending list holds its key, LEVEL_flow_CHECK:

  LEVEL_flow_unconstrained  an endpoint without a timing check
  LEVEL_flow_sdc            a constraint that matches nothing
  LEVEL_flow_macro          a macro placed outside the rules
  LEVEL_flow_supply         a supply pin left unjoined
  LEVEL_flow_unrouted       a signal net without wires, once routed
  LEVEL_flow_drc            a violation left by the router, once routed
  LEVEL_flow_setup          negative setup slack
  LEVEL_flow_hold           negative hold slack
  LEVEL_flow_slew           a pin over its slew limit, once routed
  LEVEL_flow_capacitance    a pin over its capacitance limit, once routed
  LEVEL_flow_fanout         a pin over its fanout limit, once routed

The limits are judged at each corner that --corners names, from the counts
that the stage's hook wrote with the held test ports freed, and from the
warnings of the routed stages that the table sorts under these checks.

A row of the table can hold a wording that the warning must match, and in it
the object that the warning names, with the names that the row admits. A
warning of such a code that names another object, or that no row of its code
reads, fails like an unclassified warning.

A missing report, metric or log, an unparsed line and an unclassified warning
fail and can't be listed. A pending row with one of these keys that covers no
failure fails too.
"""

# Stages of the flow in order, by their logs
STAGES = [
    "1_synth", "2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell",
    "2_4_floorplan_pdn", "3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp",
    "3_4_place_resized", "3_5_place_dp", "3_6_place_repair_timing", "4_1_cts",
    "5_1_grt", "5_2_route", "5_3_fillcell", "6_1_fill", "6_report",
]

# Stages whose hook writes the flow checks, by their metrics prefix
CHECKED_STAGES = {
    "3_6_place_repair_timing": "place_repair_timing",
    "5_1_grt": "globalroute",
    "6_report": "finish",
}
ROUTED_STAGES = ["finish"]
LIMITS = ["slew", "capacitance", "fanout"]
CHECKS = ["unconstrained", "sdc", "macro", "supply", "unrouted", "drc", "setup", "hold"] + LIMITS
MESSAGE_CHECKS = ["sdc", "supply", "macro", "other"] + LIMITS

# Logs from which a limit warning counts: those of the routed repair and after
ROUTED_LOGS_FROM = "5_2_route"
SDC_PLACE = re.compile(r"^\S+ line [0-9]+, ")
MESSAGE = re.compile(r"\[(WARNING|ERROR|CRITICAL) ([A-Z]+-[0-9]+)\]\s*(.*)")


class Judge:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.used_keys = set()
        self.failures = 0
        self.checks = 0

    def fail(self, item, detail):
        self.checks += 1
        self.failures += 1
        print(f"FAIL     {self.level} {item}: {detail}", flush=True)

    def judge(self, check, item, failed, detail):
        self.checks += 1
        key = f"{self.level}_flow_{check}"
        if not failed:
            print(f"PASS     {self.level} {item}: {detail}", flush=True)
        elif key in self.pending:
            self.used_keys.add(key)
            print(f"PENDING  {self.level} {item}: {detail} (listed as {key}: {self.pending[key]})", flush=True)
        else:
            self.failures += 1
            print(f"FAIL     {self.level} {item}: {detail}", flush=True)


def read_pending(path):
    pending = {}
    if not os.path.exists(path):
        print(f"note: no pending list at {path}, so nothing is listed", flush=True)
        return pending
    with open(path) as rows:
        for line in rows:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key, _, reason = text.partition(" ")
            pending[key] = reason.strip()
    return pending


# Rows of the table: code, check, meaning, and for a narrowed row the wording
# the warning must match, with one group for the object it names, and the names
# (globs, space-separated) that the row admits
class MessageRow:
    def __init__(self, code, check, wording, names):
        self.code = code
        self.check = check
        self.wording = wording
        self.names = names
        self.count = 0
        self.logs = set()
        self.objects = []

    def label(self):
        admits = " ".join(self.names) if self.names else "by its wording alone"
        return f"{self.code} {self.check}, {admits}"

    def admits(self, text):
        match = self.wording.search(text)
        if not match:
            return None, None
        if not self.names:
            return True, None
        named = match.group(1)
        return any(fnmatch.fnmatchcase(named, glob) for glob in self.names), named


def read_messages(path):
    messages = {}
    with open(path) as table:
        for line in table:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2 or fields[1] not in MESSAGE_CHECKS or len(fields) > 5 or "" in fields[3:]:
                sys.exit(f"check_flow: unreadable row in {path}: {line.strip()}")
            wording, names = None, []
            if len(fields) > 3:
                try:
                    wording = re.compile(fields[3])
                except re.error as error:
                    sys.exit(f"check_flow: bad wording in {path} ({error}): {line.strip()}")
                names = fields[4].split() if len(fields) > 4 else []
                if wording.groups > 1 or bool(names) != (wording.groups == 1):
                    sys.exit(f"check_flow: a wording needs one group and names, or neither: {line.strip()}")
            rows = messages.setdefault(fields[0], [])
            # A bare row beside others would admit every warning of its code
            if rows and (wording is None or rows[0].wording is None):
                sys.exit(f"check_flow: {fields[0]} has a row without a wording beside others in {path}")
            rows.append(MessageRow(fields[0], fields[1], wording, names))
    return messages


# Find the row that admits a warning, or the reason that none does
def admitting_row(rows, text):
    outside = []
    for row in rows:
        if row.wording is None:
            return row, None
        admitted, named = row.admits(text)
        if admitted:
            return row, named
        if admitted is False:
            outside.append((row, named))
    if outside:
        globs = " ".join(glob for row, _ in outside for glob in row.names)
        return None, f"names {outside[0][1]}, outside its rows ({globs})"
    return None, "in a wording that no row of it reads"


# Walk the stages until one is missing or older than the one before
# A supply net found cut off is whole again if a later grid check in the same
# log says so, as after a join that a hook makes once the grid is built
CUT_NET = re.compile(r"Cut off from the main part of net (\S+):")


def superseded_cut(text, later_lines):
    match = CUT_NET.search(text)
    if not match:
        return False
    whole = f"[INFO PSM-0040] All shapes on net {match.group(1)} are connected."
    return any(whole in line for line in later_lines)


# A session of the level's own has a log and no metrics, and goes by its log's time
def stage_order(session_logs):
    order = []
    for log_name in STAGES:
        order.append((log_name, ".json"))
        order.extend((name, ".log") for name, after in session_logs if after == log_name)
    return order


def reached_stages(logs, session_logs):
    reached = []
    last_time = 0.0
    for log_name, kind in stage_order(session_logs):
        marker = os.path.join(logs, log_name + kind)
        if not os.path.exists(marker) or os.path.getmtime(marker) < last_time:
            break
        last_time = os.path.getmtime(marker)
        reached.append(log_name)
    return reached


# Read the hook's report: a count a line, names indented below it
def read_flow_checks(path, judge):
    counts = {}
    names = {}
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.rstrip("\n")
            field = re.fullmatch(r"(\w+) (\S+)", text)
            if text.startswith("  ") and current is not None and text.strip():
                names[current].append(text.strip())
            elif field:
                current = field.group(1)
                counts[current] = field.group(2)
                names[current] = []
            else:
                judge.fail("report", f"unparsed line {number} of {path}: {text!r}")
    return counts, names


def count_of(counts, key, path, judge):
    if counts is None:
        print(f"NOT RUN  {judge.level} {key}: no report", flush=True)
        return None
    value = counts.get(key)
    if value is None or not value.isdigit():
        judge.fail("report", f"no count of {key} in {path}")
        return None
    return int(value)


def listing(items, limit=5):
    if not items:
        return ""
    shown = ", ".join(items[:limit])
    more = f" and {len(items) - limit} more" if len(items) > limit else ""
    return f" ({shown}{more})"


def check_level(args, pending, messages):
    judge = Judge(args.level, pending)
    logs = args.logs
    reports = args.reports
    print(f"Checking {args.level}: logs {logs}, reports {reports}", flush=True)

    # Find the last stage reached
    reached = reached_stages(logs, args.session_logs)
    if not reached:
        judge.fail("stages", f"no stage metrics in {logs}")
        return judge
    checked = [name for name in reached if name in CHECKED_STAGES]
    sessions = [name for name, _ in args.session_logs]
    if not checked:
        judge.fail("stages", f"the flow stopped at {reached[-1]}, before the first checked stage")
        return judge
    stage_log = checked[-1]
    stage = CHECKED_STAGES[stage_log]
    routed = stage in ROUTED_STAGES
    print(f"Last stage reached: {reached[-1]}; flow checks of {stage_log} ({stage})", flush=True)

    # Read the metrics of the last stage that timed the design
    timed_log = None
    for log_name in reversed(reached):
        if log_name in sessions:
            continue
        with open(os.path.join(logs, log_name + ".json")) as source:
            metrics = json.load(source)
        timed = [key for key in metrics if key.endswith("__timing__setup__ws")]
        if timed:
            timed_log = log_name
            timed_stage = timed[0][:-len("__timing__setup__ws")]
            break

    # Read the hook's report of the stage
    flow_checks = os.path.join(reports, f"flow_checks_{stage}.rpt")
    if not os.path.exists(flow_checks):
        judge.fail("report", f"missing {flow_checks}")
        counts, names = None, {}
    else:
        counts, names = read_flow_checks(flow_checks, judge)
        if counts.get("stage") != stage:
            judge.fail("report", f"{flow_checks} names stage {counts.get('stage')}")
        previous = reached[reached.index(stage_log) - 1]
        previous_marker = previous + (".log" if previous in sessions else ".json")
        if os.path.getmtime(flow_checks) < os.path.getmtime(os.path.join(logs, previous_marker)):
            judge.fail("report", f"{flow_checks} is older than the stage before {stage_log}")

    # Classify the warnings of every stage reached
    found = {check: [] for check in MESSAGE_CHECKS if check != "other"}
    unclassified = set()
    refused = set()
    stage_names = [name for name, _ in stage_order(args.session_logs)]
    routed_from = stage_names.index(ROUTED_LOGS_FROM)
    for log_name in reached:
        path = os.path.join(logs, log_name + ".log")
        if not os.path.exists(path):
            judge.fail("log", f"missing {path}")
            continue
        with open(path, errors="replace") as log:
            lines = log.readlines()
        for number, line in enumerate(lines):
            match = MESSAGE.search(line)
            if not match:
                continue
            severity, code, text = match.groups()
            if code == "PSM-9098" and superseded_cut(text, lines[number + 1:]):
                print(f"note: {log_name}: {code} on a net that a later grid check finds whole", flush=True)
                continue
            if severity != "WARNING":
                judge.fail("log", f"{log_name}: {severity} {code} {text[:160]}")
            elif code not in messages:
                if (log_name, code) not in unclassified:
                    unclassified.add((log_name, code))
                    judge.fail("log", f"{log_name}: unclassified warning {code} {text[:160]}")
                continue
            row, named = admitting_row(messages[code], text)
            if row is None:
                if (log_name, code, named) not in refused:
                    refused.add((log_name, code, named))
                    judge.fail("log", f"{log_name}: {code} {named}: {text[:160]}")
                continue
            if row.wording is not None:
                row.count += 1
                row.logs.add(log_name)
                if named is not None and named not in row.objects:
                    row.objects.append(named)
            if row.check in LIMITS and stage_names.index(log_name) < routed_from:
                # A limit missed before routing is the routed repair's to mend
                continue
            elif row.check != "other":
                # Each stage reads the constraints again from its own copy
                message = SDC_PLACE.sub("", text)
                entry = f"{code} {message[:160]}"
                if entry not in found[row.check]:
                    found[row.check].append(entry)
    print(f"Read the logs of {len(reached)} stages", flush=True)

    # Name the narrowed rows and what they admitted
    for rows in messages.values():
        for row in rows:
            if row.wording is None:
                continue
            if row.count:
                print(f"Matched by pattern: {row.label()}: {row.count} warnings in {len(row.logs)} logs"
                      f"{listing(row.objects, 3)}", flush=True)
            else:
                print(f"Matched by pattern: {row.label()}: none", flush=True)

    # Unconstrained endpoints
    count = count_of(counts, "unconstrained_endpoints", flow_checks, judge)
    if count is not None:
        judge.judge("unconstrained", "unconstrained endpoints", count > 0,
                    f"{count} at {stage}{listing(names['unconstrained_endpoints'])}")

    # Constraints that match nothing
    judge.judge("sdc", "constraints that match nothing", len(found["sdc"]) > 0,
                f"{len(found['sdc'])} warnings in the logs{listing(found['sdc'], 3)}")

    # Macros
    macros = count_of(counts, "macros", flow_checks, judge)
    illegal = count_of(counts, "illegal_macros", flow_checks, judge)
    if macros is not None and illegal is not None:
        judge.judge("macro", "macro placement", illegal > 0 or len(found["macro"]) > 0,
                    f"{illegal} of {macros} macros illegal at {stage}{listing(names['illegal_macros'], 3)}, "
                    f"{len(found['macro'])} warnings in the logs{listing(found['macro'], 3)}")

    # Supply pins
    pins = count_of(counts, "supply_pins", flow_checks, judge)
    open_pins = count_of(counts, "unconnected_supply_pins", flow_checks, judge)
    if pins is not None and open_pins is not None:
        judge.judge("supply", "supply pins", open_pins > 0 or len(found["supply"]) > 0,
                    f"{open_pins} of {pins} pins without a net at {stage}{listing(names['unconnected_supply_pins'])}, "
                    f"{len(found['supply'])} warnings in the logs{listing(found['supply'], 3)}")

    # Unrouted nets and router violations, once routed
    if routed:
        nets = count_of(counts, "signal_nets", flow_checks, judge)
        unrouted = count_of(counts, "unrouted_nets", flow_checks, judge)
        if nets is not None and unrouted is not None:
            judge.judge("unrouted", "unrouted nets", unrouted > 0,
                        f"{unrouted} of {nets} signal nets at {stage}{listing(names['unrouted_nets'])}")
    elif "5_2_route" in reached:
        judge.fail("report", f"the flow routed, but its last flow checks are those of {stage}")
    if "5_2_route" in reached:
        check_drc(logs, reports, judge)
    else:
        print(f"NOT RUN  {args.level} unrouted nets and router violations: {stage} is before routing", flush=True)

    # Slew, capacitance and fanout limits, once routed
    if routed:
        check_limits(args.corners, counts, names, flow_checks, found, stage, judge)
    else:
        print(f"NOT RUN  {args.level} slew, capacitance and fanout limits: {stage} is before the routed repair",
              flush=True)

    # Setup and hold slack
    if timed_log is None:
        judge.fail("metrics", f"no stage in {logs} has a worst setup slack")
    else:
        for kind in ("setup", "hold"):
            key = f"{timed_stage}__timing__{kind}__ws"
            if not isinstance(metrics.get(key), (int, float)):
                judge.fail("metrics", f"no {key} in {timed_log}.json")
                continue
            slack = metrics[key]
            judge.judge(kind, f"worst {kind} slack", slack < 0, f"{slack:.1f} ps at {timed_stage}")

    # Pending rows of this level that cover nothing
    for key in sorted(pending):
        if key.startswith(f"{args.level}_flow_"):
            check = key[len(f"{args.level}_flow_"):]
            if check not in CHECKS:
                judge.fail("pending", f"unknown key {key}")
            elif key not in judge.used_keys:
                judge.fail("pending", f"{key} is listed, but its check did not fail")
    return judge


# Limits at each corner, with the ports that the count freed
def check_limits(corners, counts, names, path, found, stage, judge):
    held = count_of(counts, "held_ports", path, judge)
    freed = "" if held is None else f", {held} held ports freed{listing(names['held_ports'])}"
    for corner, label in corners:
        unparsed = count_of(counts, f"unparsed_limit_lines_{corner}", path, judge)
        if unparsed:
            judge.fail("report", f"{unparsed} unparsed lines of the limit report at {corner} in {path}"
                       f"{listing(names[f'unparsed_limit_lines_{corner}'], 2)}")
        for kind in LIMITS:
            count = count_of(counts, f"{kind}_violations_{corner}", path, judge)
            if count is not None:
                judge.judge(kind, f"{kind} limit at {label}", count > 0,
                            f"{count} pins over at {stage}{listing(names[f'{kind}_violations_{corner}'], 3)}{freed}")
    for kind in LIMITS:
        judge.judge(kind, f"{kind} limit warnings", len(found[kind]) > 0,
                    f"{len(found[kind])} warnings in the routed logs{listing(found[kind], 3)}")


# Router violations: the metric and the report must agree
def check_drc(logs, reports, judge):
    metrics_path = os.path.join(logs, "5_2_route.json")
    report_path = os.path.join(reports, "5_route_drc.rpt")
    with open(metrics_path) as source:
        metrics = json.load(source)
    metric = metrics.get("detailedroute__route__drc_errors")
    if not isinstance(metric, int):
        judge.fail("metrics", f"no detailedroute__route__drc_errors in {metrics_path}")
        return
    if not os.path.exists(report_path):
        judge.fail("report", f"missing {report_path}")
        return
    violations = []
    known = re.compile(r"\s*(srcs:.*|bbox\s*=.*|comment:.*|congestion.*|)$")
    with open(report_path) as report:
        for number, line in enumerate(report, 1):
            kind = re.match(r"\s*violation type:\s*(.*)", line)
            if kind:
                violations.append(kind.group(1).strip())
            elif not known.match(line.rstrip("\n")):
                judge.fail("report", f"unparsed line {number} of {report_path}: {line.strip()!r}")
    if len(violations) != metric:
        judge.fail("report", f"{report_path} lists {len(violations)} violations, the metrics {metric}")
    judge.judge("drc", "router violations", metric > 0,
                f"{metric} left by the router{listing(sorted(set(violations)))}")


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, help="level name, such as cle_part")
    parser.add_argument("--logs", required=True, help="the flow's log folder of the level")
    parser.add_argument("--reports", required=True, help="the flow's report folder of the level")
    parser.add_argument("--messages", required=True, help="table of the layout tool's warnings")
    parser.add_argument("--pending", default="signoff/pending", help="pending list")
    parser.add_argument("--corners", nargs="+", required=True,
                        help="the flow's corners at which the limits hold, as NAME or NAME=LABEL (slow=SS)")
    parser.add_argument("--session-log", action="append", default=[], dest="session_logs",
                        help="a session of the level's own, as NAME:STAGE, whose log follows that stage's")
    args = parser.parse_args()
    args.corners = [tuple(entry.split("=", 1)) if "=" in entry else (entry, entry) for entry in args.corners]
    for entry in args.session_logs:
        if ":" not in entry or entry.split(":", 1)[1] not in STAGES:
            parser.error(f"--session-log {entry}: give NAME:STAGE with a stage of {', '.join(STAGES)}")
    args.session_logs = [tuple(entry.split(":", 1)) for entry in args.session_logs]

    pending = read_pending(args.pending)
    messages = read_messages(args.messages)
    judge = check_level(args, pending, messages)
    verdict = "FAILED" if judge.failures else "PASSED"
    print(f"{args.level}: flow check {verdict}, {judge.failures} of {judge.checks} items failed", flush=True)
    sys.exit(1 if judge.failures else 0)


if __name__ == "__main__":
    main()
