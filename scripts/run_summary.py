#!/usr/bin/env python3
"""Summary of one `make signoff` run, as reStructuredText for the run record

Reads a run's log and build folder: the wall time of every stage at each
level, each step's verdict in the order the run took them, and the last lines
of the sign-off command at each level. A file that is missing, or a log line
that this script cannot read, stops it with an error, so a summary is never
written from part of a run.

    python3 scripts/run_summary.py --log RUN.log --build BUILD_FOLDER
"""

import argparse
import os
import re
import sys

LEVELS = ["picrite_cluster", "picrite"]
STEP_START = re.compile(r"^== (\S+) \((\d\d:\d\d)\)$")
STEP_FAILED = re.compile(r"^== (\S+): FAILED(?: \((.*)\))?$")
STEP_SKIPPED = re.compile(r"^== (\S+): not run, (\S+) failed$")
STEP_COUNT = re.compile(r"^signoff: (\d+) passed, (\d+) failed$")
STAGE_TIME = re.compile(r"^(\S+) (\d+) s$")


def fail(message):
    sys.exit(f"run_summary: {message}")


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read().splitlines()


def stage_times(build, level):
    """(stage, seconds) in the order the level ran them; a stage run twice keeps both."""
    times = []
    for name in ["stage_times.txt", os.path.join("views", "times.txt")]:
        path = os.path.join(build, level, name)
        if name != "stage_times.txt" and not os.path.isfile(path):
            continue
        for line in read_lines(path):
            match = STAGE_TIME.match(line)
            if not match:
                fail(f"unread line in {path}: {line!r}")
            prefix = "views " if name != "stage_times.txt" else ""
            times.append((prefix + match.group(1), int(match.group(2))))
    if not times:
        fail(f"no stage times for {level}")
    return times


def steps(log):
    """Each step with its start time and verdict, and the run's own count."""
    order = []
    verdict = {}
    count = None
    for line in log:
        if match := STEP_START.match(line):
            name = match.group(1)
            if name not in verdict:
                order.append(name)
            verdict[name] = ["pass", match.group(2)]
        elif match := STEP_FAILED.match(line):
            if match.group(1) not in verdict:
                order.append(match.group(1))
                verdict[match.group(1)] = ["fail", ""]
            verdict[match.group(1)][0] = "fail" + (f" ({match.group(2)})" if match.group(2) else "")
        elif match := STEP_SKIPPED.match(line):
            order.append(match.group(1))
            verdict[match.group(1)] = [f"not run, {match.group(2)} failed", ""]
        elif match := STEP_COUNT.match(line):
            count = (int(match.group(1)), int(match.group(2)))
    if count is None:
        fail("the log has no closing count 'signoff: N passed, M failed'; the run has not ended")
    if count[0] + count[1] != len(order):
        fail(f"the log counts {sum(count)} steps and names {len(order)}")
    return order, verdict, count


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True, help="the output of make signoff")
    parser.add_argument("--build", required=True, help="the run's build folder")
    args = parser.parse_args()

    out = []
    for level in LEVELS:
        times = stage_times(args.build, level)
        total = sum(seconds for _, seconds in times)
        out.append(f"Stages of ``{level}``, wall time (total {total / 3600:.2f} h of stages):")
        out.append("")
        out += table(["Stage", "Time"], [(name, f"{seconds:,} s") for name, seconds in times])
        out.append("")

    order, verdict, count = steps(read_lines(args.log))
    out.append(f"Steps in the order run ({count[0]} passed, {count[1]} failed):")
    out.append("")
    out += table(["Step", "Started", "Verdict"], [(name, verdict[name][1], verdict[name][0]) for name in order])
    out.append("")

    for level in LEVELS:
        lines = [line for line in read_lines(os.path.join(args.build, "signoff", f"{level}.log")) if line.strip()]
        last = [line for line in lines if line.startswith("SIGNOFF ")]
        if not last:
            fail(f"no verdict line in the sign-off log of {level}")
        out.append(f"Sign-off of ``{level}``, last lines:")
        out.append("")
        out.append("::")
        out.append("")
        out += ["    " + line for line in lines[-3:]]
        out.append("")
    print("\n".join(out))


if __name__ == "__main__":
    main()
