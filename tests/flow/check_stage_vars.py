#!/usr/bin/env python3
# ============================================================================
# check_stage_vars.py
# Each flow stage gets the target-specific variables of its own target only
# ============================================================================

"""Runs make on goals that reach both levels' stages, from an empty build
folder, with STAGE replaced by tests/flow/stage_env.sh, which runs nothing
and records the variables that each stage gets. Every variable that a
target of the Makefile sets for itself is watched; a stage passes when the
watched variables in its environment are exactly those of its own target.
GNU make hands a target's variables to the prerequisites that it reaches
through that target unless they are private, so a leak depends on which
target reaches a stage first: each goal is run on its own, serially and
with -j 2. The stage calls that make plans (make -n) must all be recorded.

Usage: check_stage_vars.py [--makefile FILE] [GOAL...]
"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile

GOALS = ["top-final", "top-netlist", "top-gds", "top-handoff", "flow",
         "lane-final", "lane-power", "top-power"]
PRINTER = "tests/flow/stage_env.sh"
# target: [private|export|override ...] NAME op VALUE
ASSIGNMENT = re.compile(
    r"^(?P<target>[^\s:#=]+):\s+(?P<modifiers>(?:(?:private|export|override|unexport)\s+)*)"
    r"(?P<name>[A-Za-z_][A-Za-z0-9_]*)\s*(?::::|::|:|\+|\?|!)?=")
# A rule line whose first word is a target, followed by an assignment
RULE_WITH_ASSIGNMENT = re.compile(r"^[^\s:#=]+:(?!=)\s.*=")
CALL = re.compile(r"sh " + re.escape(PRINTER) + r" target=(\S*) (\S+) (\S+)")


def target_variables(makefile):
    """Target (or pattern) -> names of the variables that it sets."""
    own = {}
    with open(makefile) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("\t") or line.lstrip().startswith("#"):
                continue
            match = ASSIGNMENT.match(line)
            if match:
                own.setdefault(match["target"], set()).add(match["name"])
            elif RULE_WITH_ASSIGNMENT.match(line):
                sys.exit(f"STAGE VARS FAIL {makefile}:{number}: unparsed line: {line.rstrip()}")
    if not own:
        sys.exit(f"STAGE VARS FAIL {makefile}: no target-specific variable found")
    return own


def own_names(own, target):
    names = set()
    for pattern, found in own.items():
        if fnmatch.fnmatchcase(target, pattern.replace("%", "*")):
            names |= found
    return names


def run_make(makefile, goal, jobs, build, log, watched, dry):
    env = {key: value for key, value in os.environ.items() if key not in watched}
    env["STAGE_ENV_VARS"] = " ".join(sorted(watched))
    env["STAGE_ENV_LOG"] = log
    command = ["make", "-f", makefile, "--no-print-directory", f"-j{jobs}",
               "-n" if dry else "-i", f"BUILD={build}",
               f"STAGE=sh {PRINTER} target=$@", goal]
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        sys.exit(f"STAGE VARS FAIL {goal}: make timed out")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--makefile", default="Makefile")
    parser.add_argument("goals", nargs="*", default=GOALS)
    args = parser.parse_args()

    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
    own = target_variables(args.makefile)
    watched = set().union(*own.values())
    print(f"watched: {len(watched)} variables set by {len(own)} targets: {' '.join(sorted(watched))}")

    failures = 0
    for goal in args.goals:
        for jobs in (1, 2):
            with tempfile.TemporaryDirectory(prefix="stage_vars_") as work:
                build = os.path.join(work, "build")
                log = os.path.join(work, "stages.log")
                planned = run_make(args.makefile, goal, jobs, build, log, watched, dry=True)
                if planned.returncode != 0:
                    print(f"FAIL {goal} -j{jobs}: make -n exited {planned.returncode}")
                    print(planned.stderr[-2000:])
                    failures += 1
                    continue
                expected = {(m[1] or "-", m[2], m[3]) for m in CALL.finditer(planned.stdout)}
                if os.path.exists(build) and os.listdir(build):
                    print(f"FAIL {goal} -j{jobs}: make -n wrote into the build folder")
                    failures += 1
                run_make(args.makefile, goal, jobs, build, log, watched, dry=False)
                records = []
                if os.path.exists(log):
                    with open(log) as handle:
                        for line in handle:
                            fields = line.rstrip("\n").split("\t")
                            if len(fields) < 3:
                                sys.exit(f"STAGE VARS FAIL {goal}: unparsed record: {line.rstrip()}")
                            values = dict(field.split("=", 1) for field in fields[3:])
                            records.append((tuple(fields[:3]), values))
                seen = [key for key, _ in records]
                if not expected:
                    print(f"FAIL {goal} -j{jobs}: make -n planned no stage")
                    failures += 1
                missing = expected - set(seen)
                extra = set(seen) - expected
                repeated = {key for key in seen if seen.count(key) > 1}
                for key in sorted(missing):
                    print(f"FAIL {goal} -j{jobs}: planned stage not reached: {' '.join(key)}")
                for key in sorted(extra):
                    print(f"FAIL {goal} -j{jobs}: stage reached but not planned: {' '.join(key)}")
                for key in sorted(repeated):
                    print(f"FAIL {goal} -j{jobs}: stage run more than once: {' '.join(key)}")
                failures += len(missing) + len(extra) + len(repeated)
                leaks = 0
                for (target, folder, stage), values in records:
                    if target == "-":
                        print(f"FAIL {goal} -j{jobs}: {folder} {stage} called without a target")
                        leaks += 1
                        continue
                    got = set(values)
                    allowed = own_names(own, target)
                    for name in sorted(got - allowed):
                        print(f"FAIL {goal} -j{jobs}: {folder} {stage} (target {target}) "
                              f"gets {name}={values[name]}, which its target does not set")
                        leaks += 1
                    for name in sorted(allowed - got):
                        print(f"FAIL {goal} -j{jobs}: {folder} {stage} (target {target}) "
                              f"lacks its own target's {name}")
                        leaks += 1
                failures += leaks
                print(f"{goal} -j{jobs}: {len(records)} stages, {leaks} with a variable not their own")

    if failures:
        print(f"STAGE VARS FAIL: {failures} findings")
        return 1
    print("STAGE VARS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
