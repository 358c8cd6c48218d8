#!/usr/bin/env python3
"""usage: route_overflow.py LOG [LOG...] REPORT

Lists the total global-route overflow after the first route and after every later route of
each log, and fails on any overflow, on a log without a route and on a route without a figure."""

import hashlib
import os
import re
import sys

COMMAND = re.compile(r"^global_route(\s|$)")
FULL_START = re.compile(r"^\[INFO GRT-0020\]")
INCREMENTAL_START = re.compile(r"^\[INFO GRT-(0009|0752)\]")
EDGE_LINE = re.compile(r"^\[INFO GRT-9010\]")
EDGE_FIGURE = re.compile(r"^\[INFO GRT-9010\] (\d+) gcell edges? exceeds? the adjusted capacity by (\d+) tracks?[;.]")
TABLE_START = re.compile(r"^\[INFO GRT-0096\]")
TOTAL_ROW = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)$")
ROUTER_ERROR = re.compile(r"^\[ERROR GRT-\d+\]")
ROUTER_LINE = re.compile(r"^$|^\[(INFO|WARNING) GRT-\d+\]")
REPORT_OPTION = re.compile(r"-congestion_report_file\s+(\S+)")
WROTE = re.compile(r"^wrote (\S+) sha256=([0-9a-f]{64})\b")
REPORT_ENTRY = re.compile(r"comment: capacity:\d+ usage:\d+ congestion:(\d+)")
EMPTY_SHA256 = hashlib.sha256(b"").hexdigest()

SOURCES = {"edges": "GRT-9010", "table": "GRT-0096 table", "report": "congestion report",
           "carried": "empty session, the route before"}


def report_overflow(path, digest):
    """Overflow from the congestion report that a route wrote, where the log's digest vouches for it."""
    if digest == EMPTY_SHA256:
        return 0
    if not os.path.exists(path):
        return None
    with open(path, "rb") as handle:
        data = handle.read()
    if hashlib.sha256(data).hexdigest() != digest:
        return None
    return sum(int(value) for value in REPORT_ENTRY.findall(data.decode(errors="replace")))


class Route:
    def __init__(self, line, kind):
        self.line = line
        self.kind = kind
        self.figures = {}
        self.problems = []
        self.report = None
        self.written = None
        self.empty_session = False

    def overflow(self):
        values = set(self.figures.values())
        return values.pop() if len(values) == 1 else None


def read_log(path):
    routes = []
    route = None
    # router messages right behind a command line still belong to its route
    quiet = False
    table_line = None
    # the line of the last command, and whether it opened an incremental session
    last_command = None

    def start(line, kind):
        nonlocal route
        route = Route(line, kind)
        routes.append(route)

    def figure(line, source, value):
        # the edge summary comes before the table, so a second figure of either kind is a new route
        if route is None or source in route.figures or (source == "edges" and "table" in route.figures):
            start(line, "unmarked")
        route.figures[source] = value

    with open(path, errors="replace") as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip()

            if table_line is not None:
                if text.startswith("Total"):
                    match = TOTAL_ROW.match(text)
                    if match:
                        figure(table_line, "table", int(match.group(1)))
                    else:
                        if route is None:
                            start(table_line, "unmarked")
                        route.problems.append(f"line {number}: unreadable Total row: {text}")
                    table_line = None
                    continue
                if text.startswith("[") or COMMAND.match(text):
                    if route is None:
                        start(table_line, "unmarked")
                    route.problems.append(f"line {table_line}: congestion table without a Total row")
                    table_line = None

            if COMMAND.match(text):
                if "-start_incremental" not in text.split():
                    start(number, "incremental" if "-end_incremental" in text.split() else "full")
                    option = REPORT_OPTION.search(text)
                    route.report = option.group(1) if option else None
                    route.empty_session = "-end_incremental" in text.split() and last_command == "start"
                    quiet = True
                last_command = "start" if "-start_incremental" in text.split() else "route"
                continue
            if text and not text.startswith(("[", "wrote ")) and re.match(r"^[a-z_:]+(\s|$)", text):
                last_command = "other"

            wrote = WROTE.match(text)
            if wrote and route is not None and route.report == wrote.group(1) and route.written is None:
                route.written = wrote.groups()

            full = FULL_START.match(text)
            incremental = INCREMENTAL_START.match(text)
            if full or incremental:
                kind = "full" if full else "incremental"
                if route is not None and quiet and not route.figures and route.kind in (kind, "unmarked"):
                    route.kind = kind
                else:
                    start(number, kind)
                quiet = True
                continue

            if EDGE_LINE.match(text):
                match = EDGE_FIGURE.match(text)
                if match:
                    figure(number, "edges", int(match.group(2)))
                else:
                    if route is None:
                        start(number, "unmarked")
                    route.problems.append(f"line {number}: unreadable edge summary: {text}")
            elif TABLE_START.match(text):
                table_line = number
            elif ROUTER_ERROR.match(text):
                if route is None:
                    start(number, "unmarked")
                route.problems.append(f"line {number}: {text}")

            if not ROUTER_LINE.match(text):
                quiet = False

    if table_line is not None:
        if route is None:
            start(table_line, "unmarked")
        route.problems.append(f"line {table_line}: congestion table without a Total row")

    # a clean incremental route prints nothing unless run with -verbose, so silence is not taken as zero
    # nor is a missing report, though a report that the log vouches for stands in for the figure. An
    # incremental session with no command between its start and its end changes no route, so a quiet
    # one keeps the figure of the route before it.
    for index, route in enumerate(routes):
        if not route.figures and route.written is not None:
            value = report_overflow(*route.written)
            if value is not None:
                route.figures["report"] = value
        if not route.figures and route.empty_session and index > 0 and routes[index - 1].overflow() is not None:
            route.figures["carried"] = routes[index - 1].overflow()
        if not route.figures:
            route.problems.append("no overflow figure after the route")
        elif route.overflow() is None:
            found = ", ".join(f"{SOURCES[source]} {value}" for source, value in sorted(route.figures.items()))
            route.problems.append(f"the figures disagree: {found}")
    return routes


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    logs = sys.argv[1:-1]
    lines = []
    failures = []
    overflows = []
    count = 0

    for path in logs:
        lines.append(f"log {path}")
        try:
            routes = read_log(path)
        except OSError as error:
            failures.append(f"{path}: {error.strerror}")
            continue
        if not routes:
            failures.append(f"{path}: no global route found")
            continue
        lines.append(f"{'route':>5} {'line':>6}  {'kind':<12} {'overflow':>8}  from")
        for index, route in enumerate(routes, 1):
            count += 1
            value = route.overflow()
            read_from = " and ".join(SOURCES[source] for source in sorted(route.figures)) or "-"
            lines.append(f"{index:>5} {route.line:>6}  {route.kind:<12} {'-' if value is None else value:>8}  {read_from}")
            for problem in route.problems:
                failures.append(f"{path} route {index}: {problem}")
            if value is not None:
                overflows.append(value)

    lines.extend(failures)
    figures = ", ".join(str(value) for value in overflows)
    summary = f"{count} global route{'' if count == 1 else 's'}"
    if failures:
        verdict = f"FAIL route_overflow: {len(failures)} unread or failed item{'' if len(failures) == 1 else 's'} in {summary}"
        if overflows:
            verdict += f", overflow {figures} tracks"
    elif any(overflows):
        verdict = f"FAIL route_overflow: {summary}, overflow {figures} tracks"
    else:
        verdict = f"PASS route_overflow: {summary}, overflow {figures} tracks"
    lines.append(verdict)

    with open(sys.argv[-1], "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict.startswith("PASS") else 1)


if __name__ == "__main__":
    main()
