import argparse
import os
import re
import shlex
import signal
import subprocess
import sys

REPORT = re.compile(r"xprop cycle (\d+): (.*)$")
VERDICT = re.compile(r"xprop PASS after (\d+) cycles")


class CheckFailure(Exception):
    pass


def simulate(args, log_path):
    # The simulator runs in its own process group, so that a time-out also ends what it started.
    with open(log_path, "w") as log:
        process = subprocess.Popen(shlex.split(args.simulate), stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckFailure(f"timed out after {args.timeout} s, see {log_path}")


def check(args):
    os.makedirs(args.out, exist_ok=True)
    log_path = os.path.join(args.out, "simulation.log")
    status = simulate(args, log_path)

    # TESTBENCH OUTPUT
    reports = []
    cycles = None
    with open(log_path, errors="replace") as log:
        for line in log:
            found = REPORT.search(line)
            if found:
                reports.append((int(found.group(1)), found.group(2).strip()))
            found = VERDICT.search(line)
            if found:
                cycles = int(found.group(1))
    for cycle, text in reports[:10]:
        print(f"cycle {cycle}: {text}")

    # VERDICT
    # A report fails the run whatever the exit status, and the testbench's own PASS line is needed too.
    if reports:
        cycle, text = reports[0]
        raise CheckFailure(f"{len(reports)} reports, the first at cycle {cycle}: {text}")
    if status != 0:
        raise CheckFailure(f"simulator exit status {status} without a verdict, see {log_path}")
    if cycles is None:
        raise CheckFailure(f"the testbench printed no verdict, see {log_path}")
    return f"{cycles} cycles, no control output unknown after reset and every lookup answered"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="check name on the verdict line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="the simulator's whole command line")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    try:
        summary = check(args)
    except (CheckFailure, OSError, ValueError) as error:
        print(f"CHECK {args.name}: FAIL ({error})")
        return 1
    print(summary)
    print(f"CHECK {args.name}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
