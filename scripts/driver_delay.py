"""The delay of a partition's clk driving cell with no load, as the timer counts a driving cell.

A partition's SDC gives its clk port the cell that drives the partition's clock pin in the top, with a
bounded transition at that cell's input. The timer then adds to the port only the cell's delay beyond its
delay with no load, so the partition's clock times count from the cell's input plus that no-load delay.
Where the top is compared with the partition alone, its clock times are taken from the same point: the
arrival at the input of the pin's buffer plus the buffer's no-load delay at the transition found there.

The no-load delays come from the timer itself, in a session of their own: one instance of the cell for
each transition, its input port given that transition and its output no load, with the cell-delay derates
of the partition's SDC.
"""

import os
import re
import shlex
import subprocess
import tempfile

VT = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
DERATE = re.compile(r"^set_timing_derate\s+-(early|late)\s+[0-9.]+\s+-cell_delay\s*$")
ARRIVAL = re.compile(r"^\(clk \^\) r ([-0-9.]+):([-0-9.]+)")


class DelayError(Exception):
    pass


def liberty(cell, corner):
    match = CELL.match(cell)
    if not match:
        raise DelayError(f"driving cell {cell} is not an ASAP7 standard cell")
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    path = os.path.join(home, "platforms", "asap7", "lib", "NLDM",
                        f"asap7sc7p5t_INVBUF_{VT[match.group(1)]}_{corner.upper()}_nldm_220122.lib.gz")
    if not os.path.isfile(path):
        raise DelayError(f"no Liberty for {cell} at {corner}: {path} not found")
    return path


def derates(sdc):
    """The cell-delay derates without an object list that the SDC sets, as lines."""
    if not os.path.isfile(sdc):
        raise DelayError(f"no SDC for the derates: {sdc} not found")
    with open(sdc) as source:
        found = [line.strip() for line in source if DERATE.match(line.strip())]
    if sorted(DERATE.match(line).group(1) for line in found) != ["early", "late"]:
        raise DelayError(f"{sdc} sets {len(found)} plain cell-delay derates, expected one early and one late")
    return found


def no_load_delays(sta, corner, cell, transitions, sdc, work):
    """For each (least, largest) transition in ps at the cell's input: (early delay at the least,
    late delay at the largest) of a rising output with no load, in ps."""
    if not transitions:
        return []
    os.makedirs(work, exist_ok=True)
    folder = tempfile.mkdtemp(prefix=f"driver_delay_{corner}_", dir=work)
    count = 2 * len(transitions)
    ports = ", ".join(f"a{index}, y{index}" for index in range(count))
    body = [f"module probe ({ports});"]
    for index in range(count):
        body += [f"  input a{index};", f"  output y{index};", f"  {cell} b{index} (.A(a{index}), .Y(y{index}));"]
    body.append("endmodule")
    with open(os.path.join(folder, "probe.v"), "w") as output:
        output.write("\n".join(body) + "\n")
    script = [f"read_liberty {liberty(cell, corner)}", "read_verilog probe.v", "link_design probe",
              "create_clock -name clk -period 1000", *derates(sdc),
              "set_input_delay 0 -clock clk [all_inputs]", "set_load 0 [all_outputs]"]
    for index, (least, largest) in enumerate(transitions):
        script.append(f"set_input_transition {least} [get_ports a{2 * index}]")
        script.append(f"set_input_transition {largest} [get_ports a{2 * index + 1}]")
    for index in range(count):
        script.append(f'puts "y{index}"')
        script.append(f"report_arrival -digits 3 [get_ports y{index}]")
    with open(os.path.join(folder, "probe.tcl"), "w") as output:
        output.write("\n".join(script) + "\n")
    log = os.path.join(folder, "probe.log")
    with open(log, "w") as output:
        result = subprocess.run(shlex.split(sta) + ["probe.tcl"], cwd=folder, stdout=output,
                                stderr=subprocess.STDOUT, timeout=600)
    with open(log) as source:
        lines = [line.strip() for line in source]
    if result.returncode != 0 or any(line.startswith("Error") for line in lines):
        raise DelayError(f"the no-load delay session failed (exit status {result.returncode}), see {log}")
    arrivals = {}
    current = None
    for line in lines:
        if re.fullmatch(r"y[0-9]+", line):
            current = line
        elif current is not None and ARRIVAL.match(line):
            early, late = ARRIVAL.match(line).groups()
            arrivals[current] = (float(early), float(late))
            current = None
    if len(arrivals) != count:
        raise DelayError(f"the no-load delay session gave {len(arrivals)} arrivals, expected {count}; see {log}")
    return [(arrivals[f"y{2 * index}"][0], arrivals[f"y{2 * index + 1}"][1]) for index in range(len(transitions))]
