import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import driver_delay  # noqa: E402

TOP = "route_lookup"
PARTITIONS = ["lookup_bank", "chunk_fill"]
MODES = ["func", "shift"]
CHECKS = [("setup", "ss"), ("hold", "ff")]

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[0-9.]+)\s.*-(min|max)\b.*\[get_ports \{([^}]+)\}\]\s*$")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)\s+clk\s*$")
PERIOD = re.compile(r"^create_clock\s+-name\s+clk\s+-period\s+([0-9.]+)\s")


class BudgetError(Exception):
    pass


def number(text):
    return None if text.startswith("-" * 3) else float(text)


def read_budgets(path):
    """Each port's input or output delay, min and max, with the clock's period and uncertainty."""
    if not os.path.isfile(path):
        raise BudgetError(f"no partition constraints: {path} not found")
    budgets = {}
    clock = {}
    with open(path) as source:
        for line in source:
            delay = DELAY.match(line)
            uncertainty = UNCERTAINTY.match(line)
            period = PERIOD.match(line)
            if delay:
                kind, value, side, port = delay.groups()
                budgets.setdefault(port, {})[(kind, side)] = float(value)
            elif uncertainty:
                clock[uncertainty.group(1)] = float(uncertainty.group(2))
            elif period:
                clock["period"] = float(period.group(1))
    for key in ("period", "setup", "hold"):
        if key not in clock:
            raise BudgetError(f"{path} gives no {key} of clk")
    if not budgets:
        raise BudgetError(f"{path} holds no port budgets")
    return budgets, clock


def read_reference(path):
    if not os.path.isfile(path):
        raise BudgetError(f"no reference arrival: {path} not found")
    with open(path) as source:
        lines = [line.rstrip("\n").split("\t") for line in source if not line.startswith("#")]
    if len(lines) != 1 or len(lines[0]) != 8:
        raise BudgetError(f"{path} not understood")
    level, mode, corner, pin, early, late, port_early, port_late = lines[0]
    # Times count from the clk port. The timer gave the port itself 0 ps on these layouts.
    return {"pin": pin, "early": float(early) - float(port_early), "late": float(late) - float(port_late)}


def read_boundary(path, sta, corner, work):
    """Clock origin of each instance (see below), and each partition pin's times from the top."""
    if not os.path.isfile(path):
        raise BudgetError(f"no boundary timing: {path} not found")
    clocks = {}
    transitions = {}
    pins = {}
    with open(path) as source:
        for number_, line in enumerate(source, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock" and len(fields) == 10:
                if fields[5] == "rise":
                    early, late = number(fields[6]), number(fields[7])
                    if early is None or late is None:
                        raise BudgetError(f"{path} line {number_}: no rising clk arrival at {fields[1]}/clk")
                    clocks[fields[1]] = (early, late)
            elif fields[0] == "transition" and len(fields) == 6:
                least, largest = number(fields[4]), number(fields[5])
                if least is None or largest is None:
                    raise BudgetError(f"{path} line {number_}: no transition at the clock pin buffer of {fields[1]}")
                transitions[fields[1]] = (fields[2], fields[3], least, largest)
            elif fields[0] in ("input", "output") and len(fields) == 10:
                times = [number(value) for value in fields[6:10]]
                entry = pins.setdefault((fields[1], fields[3]), {"master": fields[2], "direction": fields[0],
                                                                 "min": [], "max": []})
                entry["min"] += [time for time in (times[0], times[2]) if time is not None]
                entry["max"] += [time for time in (times[1], times[3]) if time is not None]
            elif fields[0] == "untimed" and len(fields) == 5:
                pins.setdefault((fields[1], fields[3]), {"master": fields[2], "direction": fields[4],
                                                         "min": [], "max": []})
            else:
                raise BudgetError(f"{path} line {number_} not understood: {line.strip()[:60]}")
    if not clocks:
        raise BudgetError(f"{path} holds no partition clock pin")
    if set(transitions) != set(clocks):
        raise BudgetError(f"{path} gives the transition at {sorted(transitions)}, the clock at {sorted(clocks)}")
    # The partition alone counts its clock from its driving cell's input plus that cell's no-load delay,
    # since the timer adds only the delay beyond it; the top's clock at each instance counts from there too.
    origins = {}
    for cell in sorted({entry[1] for entry in transitions.values()}):
        chosen = sorted(name for name, entry in transitions.items() if entry[1] == cell)
        try:
            delays = driver_delay.no_load_delays(
                sta, corner, cell, [transitions[name][2:4] for name in chosen],
                os.path.join("constraints", f"{transitions[chosen[0]][0]}_func.sdc"), work)
        except driver_delay.DelayError as error:
            raise BudgetError(f"{path}: {error}")
        for name, (delay_early, delay_late) in zip(chosen, delays):
            early, late = clocks[name]
            origins[name] = (early + delay_early + late + delay_late) / 2
    return origins, pins


def slack_of(check, direction, times, clock_pin, budgets, clock, reference):
    """Offset of the top's time from the instance's clock pin, the partition's limit there, and the slack.

    Inputs: the top's data arrival against the latest (setup) or earliest (hold) arrival that the
    partition's input delay allows. Outputs: the top's required time against the latest (setup) or
    earliest (hold) change that the partition's output delay and uncertainty promise. As in the
    partition's own sign-off, the reference register's late arrival serves both setup checks and its
    early arrival both hold checks."""
    side = "max" if check == "setup" else "min"
    budget = budgets[(direction, side)]
    if not times[side]:
        return budget, None, None, None
    if direction == "input" and check == "setup":
        offset = max(times["max"]) - clock_pin
        limit = reference["late"] + budget
        return budget, offset, limit, limit - offset
    if direction == "input":
        offset = min(times["min"]) - clock_pin
        limit = reference["early"] + budget
        return budget, offset, limit, offset - limit
    if check == "setup":
        offset = min(times["max"]) - clock_pin
        limit = clock["period"] + reference["late"] - budget - clock["setup"]
        return budget, offset, limit, offset - limit
    offset = max(times["min"]) - clock_pin
    limit = reference["early"] - budget + clock["hold"]
    return budget, offset, limit, limit - offset


def value(number_):
    return "" if number_ is None else f"{number_:.1f}"


def evaluate(args):
    os.makedirs(args.out, exist_ok=True)
    rows = {partition: [] for partition in PARTITIONS}
    placed = {}
    summary = []
    missed = []
    for mode in MODES:
        for check, corner in CHECKS:
            clocks, pins = read_boundary(os.path.join(args.work, f"boundary_{mode}_{corner}.tsv"), args.sta, corner,
                                         os.path.join(args.work, "driver_delay"))
            for partition in PARTITIONS:
                budgets, clock = read_budgets(os.path.join(args.sdc, f"{partition}_{mode}_{corner}.sdc"))
                reference = read_reference(os.path.join(args.work, f"{partition}_{mode}_{corner}.reference"))
                positions = sorted({instance for (instance, pin), entry in pins.items() if entry["master"] == partition})
                if placed.setdefault(partition, positions) != positions:
                    raise BudgetError(f"{partition} has other instances in {mode} at {corner}: {positions}")
                if not positions:
                    raise BudgetError(f"no instance of {partition} in the boundary timing of {mode} at {corner}")
                names = sorted({pin for instance, pin in pins if instance in positions})
                worst = None
                by_position = {position: None for position in positions}
                untimed = []
                for name in names:
                    if name not in budgets:
                        raise BudgetError(f"{partition} pin {name} has no budget in its {mode} constraints")
                    direction = pins[(positions[0], name)]["direction"]
                    cells = []
                    slacks = []
                    budget = limit = None
                    for position in positions:
                        if (position, name) not in pins:
                            raise BudgetError(f"{position}/{name} missing from the boundary timing of {mode} at {corner}")
                        if position not in clocks:
                            raise BudgetError(f"no clock pin arrival of {position} in {mode} at {corner}")
                        budget, offset, position_limit, slack = slack_of(
                            check, direction, pins[(position, name)], clocks[position], budgets[name], clock, reference)
                        limit = position_limit if position_limit is not None else limit
                        cells += [value(offset), value(slack)]
                        if slack is not None:
                            slacks.append((slack, position))
                            if by_position[position] is None or slack < by_position[position][0]:
                                by_position[position] = (slack, name)
                    if not slacks:
                        untimed.append(name)
                        worst_here = ("", "")
                    else:
                        low = min(slacks)
                        worst_here = (value(low[0]), low[1])
                        if worst is None or low[0] < worst[0]:
                            worst = (low[0], name, low[1])
                        if low[0] < 0:
                            missed.append(f"{partition} {mode} {check} {name} at {low[1]}: {low[0]:.1f} ps")
                    rows[partition].append([mode, check, corner, name, direction, value(budget), value(limit)]
                                           + cells + list(worst_here))
                if worst is None:
                    raise BudgetError(f"no timed pin of {partition} in {mode} at {corner}")
                line = (f"{partition:<12} {mode:<6} {check:<6} {corner}  worst {worst[0]:7.1f} ps at "
                        f"{worst[2]}/{worst[1]}")
                summary.append(line)
                for position in positions:
                    slack, name = by_position[position]
                    summary.append(f"{'':<12} {'':<6} {'':<6} {'':<4}{position:<13}{slack:7.1f} ps  {name}")
                if untimed:
                    summary.append(f"{'':<12} {'':<6} {'':<6} {'':<4}untimed (no path): {', '.join(untimed)}")
    header = ["mode", "check", "corner", "pin", "direction", "budget_ps", "limit_ps"]
    origin = "# made by scripts/partition_budgets.py"
    for partition, table in rows.items():
        names = placed[partition]
        with open(os.path.join(args.out, f"{partition}_budgets.csv"), "w") as output:
            output.write(origin + "\n")
            output.write(",".join(header + [f"{name}_{kind}" for name in names for kind in ("ps", "slack_ps")]
                                  + ["worst_slack_ps", "worst_position"]) + "\n")
            for row in table:
                output.write(",".join(row) + "\n")
    text = [origin, "Partition port budgets against the routed top: slack of the worst pin in ps, "
            "overall and in each position. Setup at ss, hold at ff, sign-off parasitics.", ""] + summary
    if missed:
        text += ["", f"MISSED: {len(missed)} pin budgets, the worst 40 here and all in the tables"] + \
            sorted(missed, key=lambda line: float(line.rsplit(": ", 1)[1].split()[0]))[:40]
    else:
        text += ["", "Every timed partition pin meets its budget in every position."]
    with open(os.path.join(args.out, "summary.txt"), "w") as output:
        output.write("\n".join(text) + "\n")
    print("\n".join(text[1:]))
    return missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="boundary timing and reference arrivals")
    parser.add_argument("--sdc", required=True, help="the partitions' resolved SDC")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sta", default="sta -no_splash -exit", help="the timer, for the driving cell's no-load delay")
    args = parser.parse_args()
    try:
        missed = evaluate(args)
    except (BudgetError, OSError, ValueError, KeyError) as error:
        print(f"partition budgets: {error}", file=sys.stderr)
        return 1
    if missed:
        print(f"partition budgets: MISSED {len(missed)} pin budgets, see {args.out}/summary.txt", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
