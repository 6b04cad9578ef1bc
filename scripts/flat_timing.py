import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import driver_delay  # noqa: E402
import netlist  # noqa: E402

TOP = "route_lookup"
PARTITIONS = ["lookup_bank", "chunk_fill"]
SESSIONS = [("func", "ss"), ("func", "ff"), ("shift", "ss"), ("shift", "ff")]


class CheckFailure(Exception):
    pass


# The top's metal-only change of release 1.2 is a stage after 6_final; the partitions end at 6_final.
FINAL_STAGES = ["6_final"]


def level_files(args, level):
    layout = os.path.join(args.build, level, "layout")
    stages = [args.stage] if args.stage else FINAL_STAGES
    stage = next((name for name in stages if os.path.isfile(os.path.join(layout, f"{name}.v"))), stages[-1])
    design = os.path.join(layout, f"{stage}.v")
    spef = os.path.join(layout, f"{stage}.spef")
    if not os.path.isfile(design):
        raise CheckFailure(f"no routed data: {design} not found")
    if args.no_spef:
        return design, None
    if not os.path.isfile(spef):
        raise CheckFailure(f"no parasitics: {spef} not found")
    return design, spef


def signoff_reference(args, partition, mode, corner):
    """The register that the partition's own sign-off counts port budgets from, and its arrival midway in ps."""
    path = os.path.join(args.build, "signoff", partition, "timing", mode, corner.upper(), "sta.tsv")
    if not os.path.isfile(path):
        raise CheckFailure(f"no sign-off timing facts: {path} not found")
    found = []
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference" and len(fields) == 4 and fields[1] == "clk":
                found.append((fields[2], 1000.0 * float(fields[3])))
    if len(found) != 1:
        raise CheckFailure(f"{path} names {len(found)} clk reference registers, not one")
    return found[0]


BOUNDS = re.compile(r"^set clk_input_transition_bounds \{slow \{([0-9.]+) ([0-9.]+)\} fast \{([0-9.]+) ([0-9.]+)\}\}\s*$")


def edge_bounds(args, partition):
    """The transition bounds at the clk port's driving cell that the partition's func SDC gives, by corner."""
    path = args.edge_bounds or os.path.join("constraints", f"{partition}_func.sdc")
    if not os.path.isfile(path):
        raise CheckFailure(f"no clk transition bounds: {path} not found")
    with open(path) as source:
        found = [line for line in source if line.startswith("set clk_input_transition_bounds")]
    if len(found) != 1:
        raise CheckFailure(f"{path} gives {len(found)} clk transition bounds, not one")
    text = found[0]
    match = BOUNDS.match(text.strip())
    if not match:
        raise CheckFailure(f"clk transition bounds not understood: {text.strip()[:80]}")
    low_ss, high_ss, low_ff, high_ff = [float(value) for value in match.groups()]
    return {"ss": (low_ss, high_ss), "ff": (low_ff, high_ff)}


def session(args, mode, corner, netlists, parasitics, instances, references=()):
    path = os.path.join(args.out, f"{mode}_{corner}.tsv")
    if os.path.exists(path):
        os.remove(path)
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=path,
                       FLAT_NETLISTS=" ".join(netlists), FLAT_SPEF=" ".join(parasitics),
                       FLAT_INSTANCES=" ".join(instances), FLAT_EXTRA_SDC=args.extra_sdc or "",
                       FLAT_REFERENCES=" ".join(f"{name} {{{pin}}}" for name, pin in references))
    log_path = os.path.join(args.out, f"{mode}_{corner}.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(args.sta) + [args.script], env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckFailure(f"{mode} at {corner} timed out after {args.timeout} s, see {log_path}")
    if result.returncode != 0 or not os.path.isfile(path):
        raise CheckFailure(f"{mode} at {corner} failed (exit status {result.returncode}), see {log_path}")
    with open(log_path) as log:
        text = log.read()
    if any(line.startswith("Error") for line in text.splitlines()):
        raise CheckFailure(f"{mode} at {corner}: the timer reported an error, see {log_path}")
    totals = {}
    boundaries = {}
    edges = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "total" and len(fields) == 4:
                totals[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "boundary" and len(fields) == 4 and fields[3] == "unparsed":
                raise CheckFailure(f"{mode} at {corner}: {fields[1]} report across {fields[2]} not understood")
            elif fields[0] == "boundary" and len(fields) == 4:
                boundaries[(fields[1], fields[2])] = float(fields[3]) if fields[3] else None
            elif fields[0] == "edge" and len(fields) == 11:
                edges[fields[1]] = (fields[2], *[float(value) for value in fields[3:11]])
            else:
                raise CheckFailure(f"{path} line {number} not understood: {line.strip()[:60]}")
    expected = {"setup", "hold"} if corner == "ss" else {"hold"}
    if set(totals) != expected:
        raise CheckFailure(f"{path} holds {sorted(totals)}, expected {sorted(expected)}")
    if {name for name, _ in references} != set(edges):
        raise CheckFailure(f"{path} gives the clock edge at {sorted(edges)}, expected {sorted(n for n, _ in references)}")
    return totals, boundaries, edges


def check(args):
    os.makedirs(args.out, exist_ok=True)
    top_netlist, top_spef = level_files(args, TOP)
    netlists = [top_netlist]
    spefs = {}
    for partition in PARTITIONS:
        design, spef = level_files(args, partition)
        netlists.append(design)
        spefs[partition] = spef
    modules = netlist.read([top_netlist])
    instances = sorted((instance.name, instance.cell) for instance in modules[TOP].instances
                       if instance.cell in PARTITIONS)
    if len(instances) != 5:
        raise CheckFailure(f"{len(instances)} partition instances in {top_netlist}, expected 5")
    parasitics = []
    if not args.no_spef:
        parasitics = ["-", top_spef]
        for name, cell in instances:
            parasitics += [name, spefs[cell]]
    names = [name for name, _ in instances]
    print(f"netlists: {' '.join(netlists)}")
    print(f"parasitics: {' '.join(parasitics[1::2]) if parasitics else 'none'}")

    lines = [f"{'mode':<7}{'corner':<8}{'check':<7}{'WNS ps':>9}{'TNS ps':>11}  worst across each boundary (ps)",
             f"{'':<41}" + "".join(f"{name:>14}" for name in names)]
    failures = []
    edge_lines = []
    for mode, corner in SESSIONS:
        # In func, each partition's sign-off reference register is timed here too (not without parasitics).
        references = []
        alone = {}
        if mode == "func" and not args.no_spef:
            for name, cell in instances:
                pin, midway = signoff_reference(args, cell, mode, corner)
                references.append((name, pin))
                alone[name] = (pin, midway)
        totals, boundaries, edges = session(args, mode, corner, netlists, parasitics, names, references)
        cells = dict(instances)
        # The partition alone counts its clock from its driving cell's input plus that cell's no-load
        # delay (the timer adds only the delay beyond it), so the top's times count from the same point.
        names_in_order = sorted(edges)
        try:
            delays = {}
            for buffer in sorted({edges[name][0] for name in names_in_order}):
                chosen = [name for name in names_in_order if edges[name][0] == buffer]
                found = driver_delay.no_load_delays(
                    args.sta, corner, buffer, [edges[name][7:9] for name in chosen],
                    os.path.join("constraints", f"{cells[chosen[0]]}_func.sdc"), args.out)
                delays.update(zip(chosen, found))
        except driver_delay.DelayError as error:
            raise CheckFailure(f"{mode} at {corner}: {error}")
        for name in names_in_order:
            buffer, pin_early, pin_late, early, late, least, largest, _, _ = edges[name]
            delay_early, delay_late = delays[name]
            origin_early, origin_late = pin_early + delay_early, pin_late + delay_late
            pin, midway = alone[name]
            here = (early + late) / 2 - (origin_early + origin_late) / 2
            low, high = edge_bounds(args, cells[name])[corner]
            inside = low <= least and largest <= high
            edge_lines.append(f"{corner:<6}{name:<14}{early - origin_early:9.1f}{late - origin_late:9.1f}{here:9.1f}"
                              f"{midway:9.1f}{here - midway:+9.1f}{delay_early:8.1f}{delay_late:8.1f}"
                              f"{least:8.1f}{largest:8.1f}  [{low:g}, {high:g}]  {buffer}  {pin}")
            if not inside:
                failures.append(f"clock edge at {name} at {corner}: transition {least:.1f} to {largest:.1f} ps "
                                f"outside its bounds [{low:g}, {high:g}]")
        for check_name in ("setup", "hold"):
            if check_name not in totals:
                continue
            worst, total = totals[check_name]
            across = "".join(f"{boundaries.get((check_name, name)):14.1f}"
                             if boundaries.get((check_name, name)) is not None else f"{'-':>14}" for name in names)
            lines.append(f"{mode:<7}{corner:<8}{check_name:<7}{worst:9.1f}{total:11.1f}{across}")
            if worst < 0:
                failures.append(f"{check_name} {mode} {corner} WNS {worst:.1f} ps")
    if edge_lines:
        lines += ["", "Clock edge, func: the reference register of each partition's sign-off, in the top through both netlists",
                  "from the input of the buffer at the partition's clock pin plus that buffer's no-load delay at the",
                  "transition there (early at the least, late at the largest, derated as the partition's SDC derates",
                  "cells), and in the partition alone (sign-off's arrival midway, which counts from its clk port's",
                  "driving cell in the same way), in ps.",
                  "The transition at that buffer's input must lie within the bounds of the partition's SDC.",
                  f"{'corner':<6}{'instance':<14}{'early':>9}{'late':>9}{'midway':>9}{'alone':>9}{'top-alone':>9}"
                  f"{'nl min':>8}{'nl max':>8}{'tr min':>8}{'tr max':>8}  bounds  buffer  register"]
        lines += edge_lines
    with open(os.path.join(args.out, "flat_timing.txt"), "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        raise CheckFailure("; ".join(failures))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="check name on the verdict line")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--script", default="scripts/flat_timing.tcl")
    parser.add_argument("--stage", default="", help="layout stage to read; default the latest final stage")
    parser.add_argument("--no-spef", action="store_true", help="time without parasitics, to try the script early")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--extra-sdc", help="constraints read after the top's own")
    parser.add_argument("--edge-bounds", help="a file whose clk_input_transition_bounds line replaces the partitions' own")
    args = parser.parse_args()
    try:
        check(args)
    except (CheckFailure, netlist.NetlistError, OSError, ValueError) as error:
        print(f"CHECK {args.name}: FAIL ({error})")
        return 1
    print(f"CHECK {args.name}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
