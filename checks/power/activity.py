#!/usr/bin/env python3
# Activity file check

import argparse
import re
import sys

UNITS = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}


def fail(message):
    print(f"activity: FAIL, {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="design instance, as tb/dut")
    parser.add_argument("--levels", nargs="*", default=[], help="hierarchical instances under the scope")
    parser.add_argument("--window-ps", required=True, help="START:END")
    parser.add_argument("--unknown", required=True, help="file for the nets unknown through the window")
    args = parser.parse_args()

    scope = args.scope.split("/")
    design_paths = {tuple(scope)} | {tuple(scope + [level]) for level in args.levels}
    timescale = None
    duration = None
    stack = []
    nets = 0
    toggling = 0
    unknown = []
    try:
        handle = open(args.saif)
    except OSError as error:
        fail(f"cannot read {args.saif}: {error}")
    with handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(TIMESCALE"):
                found = re.match(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", line)
                if not found or found.group(2) not in UNITS:
                    fail(f"unread timescale: {line}")
                timescale = int(found.group(1)) * UNITS[found.group(2)]
            elif line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(INSTANCE"):
                stack.append(unescape(line.split(None, 1)[1]))
            elif line == "(NET":
                stack.append(None)
            elif line == ")":
                if stack:
                    stack.pop()
            elif line.startswith("(") and stack and stack[-1] is None:
                path = tuple(stack[:-1])
                if path not in design_paths:
                    continue
                found = re.match(r"\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\)\s+\(TX (\d+)\)\s+\(TC (\d+)\)", line)
                if not found:
                    fail(f"unread net line: {line}")
                nets += 1
                if int(found.group(5)) > 0:
                    toggling += 1
                if duration and int(found.group(4)) >= duration:
                    prefix = "/".join(path[len(scope):])
                    name = unescape(found.group(1))
                    unknown.append(f"{prefix}/{name}" if prefix else name)

    if timescale is None or duration is None:
        fail(f"{args.saif} has no TIMESCALE or DURATION")
    if nets == 0:
        fail(f"no net of {args.scope} in {args.saif}")
    start, end = (int(value) for value in args.window_ps.split(":"))
    window_ns = (end - start) / 1000.0
    length_ns = duration * timescale * 1e9
    if abs(length_ns - window_ns) > 0.01 * window_ns:
        fail(f"the file covers {length_ns:.1f} ns, the window is {window_ns:.1f} ns")
    with open(args.unknown, "w") as out:
        out.write("".join(name + "\n" for name in unknown))
    print(f"activity: {length_ns:.1f} ns, {nets} nets, {toggling} toggling, {len(unknown)} unknown throughout")


if __name__ == "__main__":
    main()
