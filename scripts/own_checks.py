#!/usr/bin/env python3
# ============================================================================
# own_checks.py    Own checks in separate make calls, with a summary
# ============================================================================

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

# A recipe that cannot start its check prints "NOT RUN: reason" and fails.
NOT_RUN = re.compile(r"^NOT RUN: (.*)$", re.M)
NO_RULE = re.compile(r"No rule to make target '([^']+)'")
STOPPED = re.compile(r"\*\*\* \[(?:[^\]]*?:\d+: )?([^\]]+)\] Error \d+")


def verdict(name, status, output):
    """PASS, FAIL or NOT RUN, with the reason for anything but a pass."""
    if status == 0:
        return "PASS", ""
    reasons = NOT_RUN.findall(output)
    if reasons:
        return "NOT RUN", "; ".join(dict.fromkeys(reasons))
    missing = NO_RULE.search(output)
    if missing:
        return "NOT RUN", f"no {missing.group(1)}"

    # make names the target whose recipe failed. An input of the check that
    # could not be built leaves the check itself unrun.
    stopped = STOPPED.findall(output)
    if stopped and stopped[-1] != name:
        return "NOT RUN", f"{stopped[-1]} could not be built"
    failures = re.findall(r"^FAIL .*$", output, re.M)
    return "FAIL", failures[-1].removeprefix("FAIL ") if failures else f"exit {status}"


def run_check(make, name, settings, logs):
    logs.mkdir(parents=True, exist_ok=True)
    command = [*make, "--no-print-directory", name, *settings]
    print(f"==== {name}", flush=True)
    lines = []
    with open(logs / f"{name}.log", "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, errors="replace")
        except OSError as error:
            return "NOT RUN", f"make did not start: {error}"
        for line in process.stdout:
            sys.stdout.write(line)
            log.write(line)
            lines.append(line)
        status = process.wait()
    sys.stdout.flush()
    return verdict(name, status, "".join(lines))


def pending_names(path):
    if path is None:
        return set()
    if not path.is_file():
        raise SystemExit(f"cannot read {path}")
    return {line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")}


def main():
    parser = argparse.ArgumentParser(usage="%(prog)s [options] CHECK... [NAME=VALUE...] [-- MAKE_OPTION...]")
    parser.add_argument("words", nargs="+", metavar="CHECK or NAME=VALUE",
                        help="make targets of the checks, and settings passed to every call")
    parser.add_argument("--make", default="make")
    parser.add_argument("--logs", type=Path, default=Path("build/own/logs"))
    parser.add_argument("--pending", type=Path,
                        help="list whose checks, when they fail, are reported as open")

    # make does not hand -o and -W down to the calls it starts, so they are
    # given after -- and passed on here.
    words = sys.argv[1:]
    options = []
    if "--" in words:
        split = words.index("--")
        words, options = words[:split], words[split + 1:]
    arguments = parser.parse_args(words)

    settings = [word for word in arguments.words if "=" in word] + options
    checks = [word for word in arguments.words if "=" not in word]
    if not checks:
        parser.error("no check named")
    pending = pending_names(arguments.pending)
    make = shlex.split(arguments.make)

    results = []
    for name in checks:
        result, reason = run_check(make, name, settings, arguments.logs)
        if result == "FAIL" and name in pending:
            result, reason = "OPEN", f"listed in {arguments.pending} ({reason})"
        results.append((name, result, reason))

    # Summary
    print("\nOwn checks")
    width = max(len(name) for name in checks)
    for name, result, reason in results:
        print(f"  {name:<{width}}  {result:<7}  {reason}".rstrip())
    counts = {result: sum(entry[1] == result for entry in results) for result in ("PASS", "FAIL", "NOT RUN", "OPEN")}
    print(f"Own checks ended with {counts['PASS']} passed, {counts['FAIL']} failed, "
          f"{counts['NOT RUN']} not run and {counts['OPEN']} open")
    return 1 if counts["FAIL"] or counts["NOT RUN"] else 0


if __name__ == "__main__":
    sys.exit(main())
