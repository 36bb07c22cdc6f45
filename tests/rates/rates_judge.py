import argparse
import re
import sys

TICKS = (391, 466)
PIPES = 8


def tick_checks(tick):
    names = [f"setting-{tick}-slow", f"setting-{tick}-fast"]
    for pipe in range(PIPES):
        names += [f"rate-{tick}-pipe{pipe}-slow", f"rate-{tick}-pipe{pipe}-fast", f"tally-{tick}-pipe{pipe}"]
    return names + [f"burst-{tick}", f"tally-{tick}-burst", f"balance-{tick}", f"timebase-{tick}"]


def all_checks(ticks):
    return [name for tick in ticks for name in tick_checks(tick)] + ["config", "verdicts"]


RESULT = re.compile(r"^(PASS|FAIL) ([a-z0-9-]+): \S")


def judge(log, status, checks):
    try:
        lines = open(log, errors="replace").read().splitlines()
    except OSError as error:
        lines = []
        print(f"FAIL log: {error.strerror}: {log}")
        status = status or 1

    results = {}
    unparsed = []
    for line in lines:
        if not line.startswith(("PASS", "FAIL")):
            continue
        match = RESULT.match(line)
        if not match:
            unparsed.append(line)
            continue
        print(line)
        results.setdefault(match.group(2), []).append(match.group(1))

    failures = sorted(name for name, verdicts in results.items() if "FAIL" in verdicts)
    for name in checks:
        if name not in results:
            print(f"FAIL {name}: no line in the log")
            failures.append(name)
    for line in unparsed:
        print(f"FAIL log: unparsed line: {line[:120]}")
        failures.append("log")
    if status != 0:
        print(f"FAIL simulator: exit status {status}")
        failures.append("simulator")
    if "RATES PASS" not in lines and "RATES FAIL" not in lines:
        print("FAIL bench: no closing line")
        failures.append("bench")

    passed = sum(1 for name in checks if results.get(name) == ["PASS"])
    return passed, len(failures)


def main():
    parser = argparse.ArgumentParser(description="judge a log of the rates testbench")
    parser.add_argument("log")
    parser.add_argument("status", type=int)
    parser.add_argument("--seconds", type=int)
    parser.add_argument("--ticks", type=int, nargs="+", default=list(TICKS), help="the ticks of the run, in order")
    args = parser.parse_args()
    checks = all_checks(args.ticks)

    passed, failed = judge(args.log, args.status, checks)
    if args.seconds is not None:
        print(f"simulation {args.seconds} s")
    print(f"{passed} passed, {failed} failed")
    print("RATES PASS" if failed == 0 and passed == len(checks) else "RATES FAIL")
    return 0 if failed == 0 and passed == len(checks) else 1


if __name__ == "__main__":
    sys.exit(main())
