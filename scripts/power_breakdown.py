"""Power breakdown of one level from a sign-off power run.

Reads the sign-off output folder of a run that includes the power check (power/instances.tsv, the
activity that the power was computed with, layout/final.v and report.json) and prints, as reStructuredText:

- the level's power by class of cell: clock network (tree buffers and inverters, clock gates),
  flip-flops, combinational logic, hold cells, spare cells, SRAMs, hardened partitions, with leakage in
  a column of its own, and the part that sign-off adds outside the cells' Liberty (the fixed figure per
  SRAM of the power limits, and each partition's own run);
- every clock gate, with the rate at which its enable is high over the window and the registers and
  macros that it clocks;
- the flip-flops behind no clock gate, by unit, with the rate at which their output changes.

Rates are per cycle of the clock that the gate or flop is on: an enable that is high in 30% of the
window reads 0.30, a flop whose output changes in one cycle of ten reads 0.10. It fails on any
instance, pin or clock that it cannot place, and never prints a partial table.
"""
import argparse
import json
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


class BreakdownError(Exception):
    pass


SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_PINS = {"CLK", "clk"}
CLASSES = ["clock gates", "clock tree", "flip-flops", "combinational", "hold cells", "spare cells",
           "SRAMs", "partitions"]
PARTITION_CELLS = {"lookup_bank", "chunk_fill"}


def read_tsv(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path} line {number}: {len(fields)} fields")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError as error:
                raise BreakdownError(f"{path} line {number}: {error}") from error
            rows.append((name, cell, internal, switching, leakage, total))
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((?P<name>.*)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as script:
        for number, line in enumerate(script, start=1):
            line = line.rstrip("\n")
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise BreakdownError(f"{path} line {number}: unparsed activity line {line[:80]!r}")
            name = match.group("name").replace("\\", "")
            activity[name] = (float(match.group("rate")), float(match.group("duty")))
    if not activity:
        raise BreakdownError(f"{path}: no activity")
    return activity


def plain(name):
    return name[1:] if name.startswith("\\") else name


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "(level's own registers)"


def classify(name, cell):
    base = cell.split("_ASAP7")[0]
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell in PARTITION_CELLS:
        return "partitions"
    if name.startswith("spare_"):
        return "spare cells"
    if CLOCK_GATE.match(base):
        return "clock gates"
    if SEQUENTIAL.match(base):
        return "flip-flops"
    if name.startswith("hold"):
        return "hold cells"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="sign-off output folder of a run with the power check")
    parser.add_argument("--level", required=True)
    parser.add_argument("--clock", default="clk", help="the clock port whose rate is the cycle")
    parser.add_argument("--top-gates", type=int, default=0, help="list only this many gates (0: all)")
    args = parser.parse_args()

    paths = {
        "tsv": os.path.join(args.run, "power", "instances.tsv"),
        "activity": os.path.join(args.run, "activity", "activity.tcl"),
        "netlist": os.path.join(args.run, "layout", "final.v"),
        "report": os.path.join(args.run, "report.json"),
    }
    for path in paths.values():
        if not os.path.isfile(path):
            raise BreakdownError(f"missing {path}")

    rows = read_tsv(paths["tsv"])
    activity = read_activity(paths["activity"])
    with open(paths["report"]) as report_file:
        report = json.load(report_file)
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        raise BreakdownError(f"{paths['report']}: the power check did not pass")
    total_mw = power["figures"]["power_mw"]["value"]
    window = [note for note in power.get("notes", []) if "activity is counted from" in note]

    modules = netlist.read([paths["netlist"]])
    if args.level not in modules:
        raise BreakdownError(f"{paths['netlist']}: no module {args.level}")
    module = modules[args.level]
    instances = {plain(instance.name): instance for instance in module.instances}

    if args.clock not in activity:
        raise BreakdownError(f"no activity on the clock port {args.clock}")
    clock_hz = activity[args.clock][0] / 2.0
    if clock_hz <= 0:
        raise BreakdownError(f"clock {args.clock} does not toggle")

    # Drivers of each net, through the cells' output pins (Q, QN, Y, GCLK and any macro output)
    driver = {}
    for name, instance in instances.items():
        for pin, nets in instance.pins.items():
            if pin in ("Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L"):
                for net in nets:
                    driver[net] = (name, pin)
    for left, right in module.assigns:
        driver.setdefault(left, ("assign", right))

    # Clock network: every buffer, inverter and gate on the way back from a clock pin
    clock_nets = set()
    for name, instance in instances.items():
        if name.startswith("spare_"):
            continue
        for pin in CLOCK_PINS:
            net = instance.bit(pin)
            if net is not None:
                clock_nets.add(net)
    frontier = list(clock_nets)
    clock_tree = set()
    while frontier:
        net = frontier.pop()
        source = driver.get(net)
        if source is None or source[0] == "assign":
            continue
        name = source[0]
        cell = instances[name].cell.split("_ASAP7")[0]
        if PASS_THROUGH.match(cell) or CLOCK_GATE.match(cell):
            if not CLOCK_GATE.match(cell):
                clock_tree.add(name)
            upstream = instances[name].bit("A") if not CLOCK_GATE.match(cell) else instances[name].bit("CLK")
            if upstream is None:
                raise BreakdownError(f"clock cell {name} ({cell}) has no single input")
            if upstream not in clock_nets:
                clock_nets.add(upstream)
                frontier.append(upstream)

    def gate_of(net):
        """The clock gate that a clock net is behind, or None."""
        seen = set()
        while net not in seen:
            seen.add(net)
            source = driver.get(net)
            if source is None or source[0] == "assign":
                return None
            name = source[0]
            cell = instances[name].cell.split("_ASAP7")[0]
            if CLOCK_GATE.match(cell):
                return name
            if not PASS_THROUGH.match(cell):
                raise BreakdownError(f"clock net {net} is driven by {name} ({cell}), neither buffer nor gate")
            net = instances[name].bit("A")
        raise BreakdownError(f"clock loop at {net}")

    # Classes
    classes = {key: [0.0, 0.0, 0] for key in CLASSES}     # dynamic W, leakage W, count
    seen = set()
    for name, cell, internal, switching, leakage, total in rows:
        if name not in instances:
            # Physical cells (fill, taps, row ends) are in the layout alone and draw nothing here
            if total != 0.0:
                raise BreakdownError(f"{name} ({cell}, {total} W) of the power table is not in {paths['netlist']}")
            continue
        seen.add(name)
        key = classify(name, cell)
        if key == "combinational" and name in clock_tree:
            key = "clock tree"
        classes[key][0] += internal + switching
        classes[key][1] += leakage
        classes[key][2] += 1
    cells_mw = sum(value[0] + value[1] for value in classes.values()) * 1e3
    added_mw = total_mw - cells_mw

    # Gates and what they clock
    sinks = {}
    ungated = []
    for name, instance in instances.items():
        cell = instance.cell.split("_ASAP7")[0]
        clock = None
        for pin in CLOCK_PINS:
            if instance.bit(pin) is not None:
                clock = instance.bit(pin)
        if name.startswith("spare_"):
            continue      # spare flops wait with their clock pin on a tie cell
        if clock is None or not (SEQUENTIAL.match(cell) or cell.startswith("fakeram")
                                 or instance.cell in PARTITION_CELLS):
            continue
        gate = gate_of(clock)
        if gate is None:
            if SEQUENTIAL.match(cell):
                ungated.append(name)
        else:
            sinks.setdefault(gate, []).append(name)

    def rate(pin_name):
        if pin_name not in activity:
            raise BreakdownError(f"no activity on {pin_name}")
        return activity[pin_name]

    gates = []
    for name, instance in instances.items():
        if CLOCK_GATE.match(instance.cell):
            toggles, duty = rate(f"{name}.ENA")
            gates.append((name, duty, len(sinks.get(name, [])), toggles / clock_hz))

    def change_rate(name):
        instance = instances[name]
        pin = "QN" if "QN" in instance.pins else "Q"
        toggles, _ = rate(f"{name}.{pin}")
        return toggles / clock_hz

    units = {}
    for name in ungated:
        if name.startswith("spare_"):
            continue
        units.setdefault(unit_of(name), []).append(change_rate(name))

    # Print
    print(f"Power breakdown of {args.level}")
    print("=" * len(f"Power breakdown of {args.level}"))
    print()
    print(f"Made by scripts/power_breakdown.py from the sign-off run in ``{args.run}``.")
    if window:
        print(f"Sign-off's note: {window[0]}.")
    print(f"Clock {args.clock}: {clock_hz / 1e6:.1f} MHz in the activity. Total: {total_mw:.3f} mW.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - class\n     - cells\n     - dynamic mW\n     - leakage mW\n     - total mW\n     - share")
    for key in CLASSES:
        dynamic, leakage, count = classes[key]
        if count == 0:
            continue
        mw = (dynamic + leakage) * 1e3
        print(f"   * - {key}\n     - {count}\n     - {dynamic * 1e3:.3f}\n     - {leakage * 1e3:.3f}\n"
              f"     - {mw:.3f}\n     - {100 * mw / total_mw:.1f}%")
    print(f"   * - added by sign-off (fixed SRAM figures, partitions' own runs)\n     - \n     - \n     - \n"
          f"     - {added_mw:.3f}\n     - {100 * added_mw / total_mw:.1f}%")
    leakage_mw = sum(value[1] for value in classes.values()) * 1e3
    print(f"   * - of which leakage, all cells\n     - \n     - \n     - {leakage_mw:.3f}\n     - \n     - ")
    print()

    gates.sort(key=lambda item: (-item[2], item[0]))
    print(f"Clock gates: {len(gates)}; enable high (share of the window) and sinks")
    print()
    listed = gates if args.top_gates == 0 else gates[:args.top_gates]
    for name, duty, count, _ in listed:
        print(f"- ``{name}``: enable {duty:.3f}, {count} sinks")
    if len(listed) < len(gates):
        print(f"- and {len(gates) - len(listed)} more")
    print()
    print("SRAMs: enable high (share of the window), read or write; the clock pin's power is charged at every edge")
    print()
    for name, instance in sorted(instances.items()):
        if instance.cell.startswith("fakeram"):
            enable = "ce_in" if "ce_in" in instance.pins else None
            if enable is None:
                raise BreakdownError(f"SRAM {name} has no ce_in pin")
            _, duty = rate(f"{name}.{enable}")
            clock = instance.bit("clk")
            gate = gate_of(clock) if clock is not None else None
            behind = f"behind ``{gate}``" if gate else "clock not gated"
            print(f"- ``{name}`` ({instance.cell}): enable {duty:.3f}, {behind}")
    print()
    gated_count = sum(count for _, _, count, _ in gates)
    print(f"Flip-flops and macros behind a gate: {gated_count}; flip-flops behind none: "
          f"{sum(len(values) for values in units.values())}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - unit\n     - ungated flops\n     - mean change rate\n     - median\n     - below 0.05")
    for unit in sorted(units, key=lambda key: -len(units[key])):
        values = units[unit]
        low = sum(1 for value in values if value < 0.05)
        print(f"   * - {unit}\n     - {len(values)}\n     - {statistics.mean(values):.3f}\n"
              f"     - {statistics.median(values):.3f}\n     - {low}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (BreakdownError, netlist.NetlistError, OSError, KeyError, ValueError) as error:
        print(f"power breakdown: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
