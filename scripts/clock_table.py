import argparse
import os
import shlex
import subprocess
import sys

LEVELS = ["lookup_bank", "chunk_fill", "route_lookup"]
TOP = "route_lookup"
CORNERS = ["ss", "ff"]

# Stages that hold a clock tree, latest first
STAGES = ["6_final", "5_route", "5_1_grt", "4_cts"]

INSERTION_LIMIT = {"clk": 595.0, "csr_clk": 714.0}   # ps
SKEW_LIMIT = 100.0                                    # ps, over the clk registers of both levels


class CheckFailure(Exception):
    pass


def tree_stage(build, level, stages):
    for stage in stages:
        if os.path.isfile(os.path.join(build, level, "layout", f"{stage}.def")):
            return stage
    raise CheckFailure(f"no clock tree: {stages[-1]} not found for {level} in {build}/{level}/layout")


def arrivals(args, level, stage, corner):
    path = os.path.join(args.out, f"{level}_{corner}.tsv")
    if os.path.exists(path):
        os.remove(path)
    environment = dict(os.environ, CLOCK_LEVEL=level, CLOCK_LAYOUT_DIR=os.path.join(args.build, level, "layout"),
                       CLOCK_STAGE=stage, CLOCK_CORNER=corner, CLOCK_OUT=path, CLOCK_EXTRA_SDC=args.extra_sdc or "")
    log_path = os.path.join(args.out, f"{level}_{corner}.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(args.openroad) + [args.script], env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckFailure(f"arrivals of {level} at {corner} timed out after {args.timeout} s, see {log_path}")
    if result.returncode != 0 or not os.path.isfile(path):
        raise CheckFailure(f"arrivals of {level} at {corner} failed (exit status {result.returncode}), see {log_path}")
    table = {"registers": [], "partitions": []}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("stage", "parasitics") and len(fields) == 2:
                table[fields[0]] = fields[1]
            elif fields[0] == "port" and len(fields) == 4 and fields[2] == "clk":
                table["port"] = float(fields[3])
            elif fields[0] == "port_loads" and len(fields) == 4 and fields[2] == "clk":
                table["port_loads"] = float(fields[3])
            elif fields[0] == "register" and len(fields) == 5:
                table["registers"].append((fields[1], fields[2], fields[3], float(fields[4])))
            elif fields[0] == "partition" and len(fields) == 5:
                table["partitions"].append((fields[1], fields[2], fields[3], float(fields[4])))
            else:
                raise CheckFailure(f"{path} line {number} not understood: {line.strip()[:60]}")
    if not table["registers"] or "port" not in table or "port_loads" not in table:
        raise CheckFailure(f"no arrivals at the clk port, its loads and the registers in {path}")

    # The top's times count from its clk port. A partition's count from the loads of its clk port, past
    # the driving cell that its SDC gives the port: that cell stands for the buffer that drives the
    # partition's clock pin in the top, whose delay the top's arrival at the pin already holds.
    port = table["port"] if level == TOP else table["port_loads"]
    table["registers"] = [(name, kind, clock, time - port) for name, kind, clock, time in table["registers"]]
    table["partitions"] = [(name, master, clock, time - port) for name, master, clock, time in table["partitions"]]
    return table


def mean(values):
    return sum(values) / len(values)


def check(args):
    os.makedirs(args.out, exist_ok=True)
    stages = {level: tree_stage(args.build, level, args.stages.split()) for level in LEVELS}
    lines = ["# made by scripts/clock_table.py"]
    failures = []
    for corner in CORNERS:
        levels = {level: arrivals(args, level, stages[level], corner) for level in LEVELS}
        for level in LEVELS:
            lines.append(f"{level}: {levels[level]['stage']}, parasitics {levels[level]['parasitics']}, {corner}")

        # Rows: the top's own registers by clock, then each partition instance. A partition's clock pin
        # has as target the mean of the top's clk registers less the mean inside the partition.
        rows = []
        top_registers = levels[TOP]["registers"]
        for clock in sorted({register[2] for register in top_registers}):
            times = [register[3] for register in top_registers if register[2] == clock]
            rows.append((f"{TOP} ({clock})", clock, 0.0, None, min(times), max(times), len(times)))
        top_mean = mean([register[3] for register in top_registers if register[2] == "clk"])
        instances = levels[TOP]["partitions"]
        if len(instances) != 5:
            raise CheckFailure(f"{len(instances)} partition clock pins at the top, expected 5")
        for name, master, clock, insertion in sorted(instances):
            inner = [register[3] for register in levels[master]["registers"] if register[2] == "clk"]
            if not inner:
                raise CheckFailure(f"no clk registers in {master}")
            rows.append((name, clock, insertion, top_mean - mean(inner), min(inner), max(inner), len(inner)))

        lines.append("")
        lines.append(f"Corner {corner}: late arrival of the rising edge in ps, derates applied. Registers include SRAMs.")
        lines.append(f"{'instance':<24}{'clock':<9}{'port':>8}{'target':>8}{'internal':>10}{'internal':>10}"
                     f"{'total':>8}{'limit':>7}{'registers':>11}")
        lines.append(f"{'':<24}{'':<9}{'':>8}{'':>8}{'earliest':>10}{'latest':>10}{'latest':>8}")
        for name, clock, insertion, target, earliest, latest, count in rows:
            port = f"{'-':>8}{'-':>8}" if target is None else f"{insertion:8.1f}{target:8.1f}"
            limit = INSERTION_LIMIT.get(clock, float("nan"))
            lines.append(f"{name:<24}{clock:<9}{port}{earliest:10.1f}{latest:10.1f}{insertion + latest:8.1f}"
                         f"{limit:7.0f}{count:11d}")
        for name, clock, insertion, target, earliest, latest, count in rows:
            limit = INSERTION_LIMIT.get(clock)
            if limit is None:
                failures.append(f"no insertion limit for clock {clock}")
            elif insertion + latest > limit:
                failures.append(f"{name} insertion {insertion + latest:.1f} ps over {limit:.0f} at {corner}")
        # Spare flip-flops that a metal-only change joined to the tree are sinks like any register.
        for level in LEVELS:
            for name, kind, clock, time in sorted(levels[level]["registers"]):
                if name.startswith("spare_"):
                    lines.append(f"spare flip-flop on the tree: {level} {name} ({clock}) at {time:.1f} ps")
        core = [row for row in rows if row[1] == "clk"]
        latest = max(row[2] + row[5] for row in core)
        skew = latest - min(row[2] + row[4] for row in core)
        lines.append(f"{'PASS' if latest <= INSERTION_LIMIT['clk'] else 'FAIL'} insertion of clk at {corner}: "
                     f"{latest:.1f} ps, limit {INSERTION_LIMIT['clk']:.0f} ps")
        lines.append(f"{'PASS' if skew <= SKEW_LIMIT else 'FAIL'} skew of clk over both levels at {corner}: "
                     f"{skew:.1f} ps, limit {SKEW_LIMIT:.0f} ps")
        if skew > SKEW_LIMIT:
            failures.append(f"skew {skew:.1f} ps over {SKEW_LIMIT:.0f} at {corner}")
        lines.append("")
    with open(os.path.join(args.out, "clock_table.txt"), "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        raise CheckFailure("; ".join(failures[:4]))
    return stages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="check name on the verdict line")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--script", default="scripts/clock_arrivals.tcl")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--stages", default=" ".join(STAGES), help="stages to read, latest first")
    parser.add_argument("--extra-sdc", help="constraints read after each level's own")
    args = parser.parse_args()
    try:
        check(args)
    except (CheckFailure, OSError, ValueError) as error:
        print(f"CHECK {args.name}: FAIL ({error})")
        return 1
    print(f"CHECK {args.name}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
