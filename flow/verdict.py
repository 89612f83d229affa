#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="test output with PASS and FAIL lines")
    parser.add_argument("known", help="known misses, one 'case: reason' or 'case/check: reason' a line")
    parser.add_argument("--require", action="append", default=[], help="a line that must appear, as a regular expression")
    args = parser.parse_args()

    with open(args.log) as handle:
        lines = handle.read().splitlines()
    known = {}
    with open(args.known) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                name, _, reason = line.partition(":")
                known[name.strip()] = reason.strip()

    problems = []
    for pattern in args.require:
        if not any(re.search(pattern, line) for line in lines):
            problems.append(f"no line matches '{pattern}', so the run did not finish")

    results = [(m.group(1), m.group(2).strip()) for m in (re.match(r"^(PASS|FAIL)\s+(.*)$", line) for line in lines) if m]
    if not results:
        problems.append("no PASS or FAIL line found")
    seen = set()
    for verdict, text in results:
        entry = next((name for name in known if text == name or text.startswith((name + ":", name + " "))), None)
        if verdict == "FAIL" and entry is None:
            problems.append(f"FAIL {text}")
        elif verdict == "FAIL":
            seen.add(entry)
            print(f"known miss: {text} ({known[entry]})")
        elif entry is not None:
            problems.append(f"{text} passes but is listed as a known miss; take it off the list")
    # a case that reports its checks is listed by the check that fails, never as a whole
    checked_cases = {text.split("/", 1)[0] for _, text in results if re.match(r"^[^\s:/]+/\w+(:|\s|$)", text)}
    for name in known:
        if "/" not in name and name in checked_cases:
            problems.append(f"known miss '{name}' names a whole case that reports its checks; list the check that fails")
    for name in known:
        if name not in seen and not any(text == name or text.startswith((name + ":", name + " ")) for _, text in results):
            problems.append(f"known miss '{name}' did not run")

    passed = sum(1 for verdict, _ in results if verdict == "PASS")
    print(f"{passed} passed, {len(seen)} known misses, {len(problems)} problems")
    for problem in problems:
        print(f"  {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
