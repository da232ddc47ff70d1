#!/usr/bin/env python3
"""Queue reads of each die through an activity window."""

import argparse
import re
import sys

DIES = 4
TIME_UNITS_PS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6, "ms": 1e9, "s": 1e12}
TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()"\\])+')


class ParseError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_activity(activity_path, scope, wanted):
    # Stream the file's lists, keeping the header and the wanted nets of one scope, and no finished list
    timescale = None
    duration = None
    nets = {}
    stack = []
    instances = []
    with open(activity_path) as handle:
        for number, line in enumerate(handle, 1):
            for token in TOKEN.findall(line):
                if token == "(":
                    # Enter an instance's path when its first inner list opens
                    frame = stack[-1] if stack else None
                    if frame and frame[0] == "INSTANCE" and not (instances and instances[-1][0] == len(stack)):
                        names = [atom for atom in frame[1:] if not atom.startswith('"')]
                        if len(names) != 1:
                            raise ParseError(f"line {number}: instance without exactly one name")
                        instances.append((len(stack), unescape(names[0])))
                    stack.append([])
                    continue
                if not stack:
                    raise ParseError(f"line {number}: '{token}' outside every list")
                if token != ")":
                    stack[-1].append(token)
                    continue
                items = stack.pop()
                if not items:
                    raise ParseError(f"line {number}: empty list")
                head = items[0]
                if head == "INSTANCE" and instances and instances[-1][0] == len(stack) + 1:
                    instances.pop()
                elif head == "TIMESCALE" and not stack[1:]:
                    timescale = " ".join(items[1:])
                elif head == "DURATION" and not stack[1:]:
                    if len(items) != 2:
                        raise ParseError(f"line {number}: DURATION without one value")
                    duration = items[1]
                elif head in ("T0", "T1", "TX") and len(stack) >= 2 and stack[-2][:1] == ["NET"]:
                    if len(items) != 2 or not items[1].isdigit() or not stack[-1]:
                        raise ParseError(f"line {number}: {head} without one whole value in a named net")
                    name = unescape(stack[-1][0])
                    if "/".join(entry[1] for entry in instances) == scope and name in wanted:
                        times = nets.setdefault(name, {})
                        if head in times:
                            raise ParseError(f"line {number}: {head} twice for {name}")
                        times[head] = int(items[1])
    if stack:
        raise ParseError(f"{len(stack)} lists left open at the end of the file")
    return timescale, duration, nets


def time_unit_ps(timescale):
    match = re.fullmatch(r"\s*(1|10|100)\s*(fs|ps|ns|us|ms|s)\s*", timescale or "")
    if not match:
        return None
    return int(match.group(1)) * TIME_UNITS_PS[match.group(2)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True)
    parser.add_argument("--scope", default="mcs_tb/dut")
    parser.add_argument("--period-ns", type=float, required=True)
    options = parser.parse_args()

    def fail(reason):
        print(f"queue_reads: FAIL {reason}")
        return 1

    # Read the window and the die ports' handshakes
    wanted = {f"die{die}_{signal}" for die in range(DIES) for signal in ("valid", "ready")}
    try:
        timescale, duration, nets = read_activity(options.activity, options.scope, wanted)
    except OSError as error:
        return fail(f"cannot read {options.activity}: {error.strerror}")
    except (ParseError, UnicodeDecodeError) as error:
        return fail(f"cannot parse {options.activity}: {error}")
    unit_ps = time_unit_ps(timescale)
    if unit_ps is None:
        given = f" (TIMESCALE {timescale})" if timescale else ""
        return fail(f"no time unit understood in {options.activity}{given}")
    if duration is None or not duration.isdigit() or int(duration) == 0:
        return fail(f"no window duration in {options.activity}")
    duration = int(duration)
    missing = sorted(wanted - set(nets))
    if missing:
        return fail(f"no net {', '.join(missing)} in scope {options.scope} of {options.activity}")

    # Check that the window holds a whole number of core cycles
    # The simulator rounds the bench's half period to 1 ps, so a long window is not a whole number of nominal
    # cycles. The count is held within 1% of itself rather than to a fraction of a cycle.
    if options.period_ns <= 0:
        return fail(f"period {options.period_ns} ns is not positive")
    period = options.period_ns * 1000.0 / unit_ps
    cycles = duration / period
    whole = round(cycles)
    print(f"queue_reads: window {duration * unit_ps / 1000.0:.3f} ns, {cycles:.2f} cycles of "
          f"{options.period_ns} ns in {options.activity}")
    if whole < 1 or abs(cycles - whole) > 0.01 * whole:
        return fail(f"the window is not a whole number of {options.period_ns} ns cycles within 1%")

    # Check that every state time is known and that they add up to the window
    for name in sorted(wanted):
        times = nets[name]
        if "T0" not in times or "T1" not in times:
            return fail(f"{name} has no T0 or T1")
        unknown = times.get("TX", 0)
        if unknown:
            return fail(f"{name} is unknown for {unknown * unit_ps / 1000.0:.3f} ns of the window")
        if times["T0"] + times["T1"] + unknown != duration:
            return fail(f"T0, T1 and TX of {name} add up to {times['T0'] + times['T1'] + unknown}, "
                        f"not the duration {duration}")

    # Count the cycles with valid high, which are the transfers only while ready stays high
    failed = 0
    for die in range(DIES):
        valid = nets[f"die{die}_valid"]
        ready = nets[f"die{die}_ready"]
        if ready["T0"] != 0 or ready["T1"] != duration:
            print(f"FAIL die{die}: die{die}_ready low for {ready['T0'] * unit_ps / 1000.0:.3f} of "
                  f"{duration * unit_ps / 1000.0:.3f} ns of the window, so the activity cannot tell the cycles "
                  f"with an entry sent")
            failed += 1
            continue
        sent = valid["T1"] / period
        print(f"PASS die{die}: {round(sent)} of {whole} cycles with an entry sent, "
              f"{100.0 * valid['T1'] / duration:.1f}%")
    if failed:
        return fail(f"{failed} of {DIES} dies without a figure")
    print(f"queue_reads: PASS {DIES} dies")
    return 0


if __name__ == "__main__":
    sys.exit(main())
