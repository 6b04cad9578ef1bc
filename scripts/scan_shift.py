import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

STAGES = ["6_final", "5_route", "4_cts", "3_place"]
PARTITIONS = ["lookup_bank", "chunk_fill"]
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|ENDCAP)")
REGISTER = re.compile(r"^(SDF|DFF)")


class CheckFailure(Exception):
    pass


def latest_netlist(build, level, stage=None):
    stages = [stage] if stage else STAGES
    for name in stages:
        path = os.path.join(build, level, "layout", f"{name}.v")
        if os.path.isfile(path):
            return name, path
    raise CheckFailure(f"no netlist of {level}: none of {', '.join(s + '.v' for s in stages)} "
                       f"in {build}/{level}/layout")


# CHAIN TRACING
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.partition_traces = {}
        for name, module in modules.items():
            self.loads[name] = self.index(module)

    def index(self, module):
        loads = {}
        for instance in module.instances:
            if "SI" in instance.pins and "QN" in instance.pins:
                net = instance.bit("SI")
                if net:
                    loads.setdefault(net, []).append(("flop", instance))
            elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                net = instance.bit("A")
                if net and instance.bit("Y"):
                    loads.setdefault(net, []).append(("buffer", instance, int(bool(INVERTER.match(instance.cell)))))
            elif instance.cell in self.modules and "scan_in" in instance.pins:
                inner = self.modules[instance.cell]
                for pin_bit, net in netlist.pin_bits(inner, "scan_in", instance.pins["scan_in"]).items():
                    loads.setdefault(net, []).append(("partition", instance, pin_bit))
        for left, right in module.assigns:
            loads.setdefault(right, []).append(("assign", left))
        return loads

    def successors(self, module, net, polarity):
        outputs = set(module.port_bits("output"))
        found = []
        queue = [(net, polarity)]
        seen = set()
        while queue:
            net, polarity = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            if net in outputs and net.startswith("scan_out["):
                found.append(("port", net, polarity))
            for load in self.loads[module.name].get(net, []):
                if load[0] == "flop":
                    found.append(("flop", load[1], polarity))
                elif load[0] == "buffer":
                    queue.append((load[1].bit("Y"), polarity ^ load[2]))
                elif load[0] == "assign":
                    queue.append((load[1], polarity))
                else:
                    found.append(("partition", load[1], load[2], polarity))
        return found

    # Spare flip-flops take no scan: one that a metal-only change uses (release 1.2) keeps SE and SI on
    # its tie cell and is on no chain by design.
    def flop_count(self, module_name):
        module = self.modules[module_name]
        count = 0
        for instance in module.instances:
            if "SI" in instance.pins and "QN" in instance.pins and not instance.name.startswith("spare_"):
                count += 1
            elif instance.cell in self.modules:
                count += self.flop_count(instance.cell)
        return count

    # A chain is followed from a scan_in bit through SI and QN of its flops, and through partitions
    # from their scan_in pin to the scan_out pin that the partition's own chain ends on.
    def trace(self, module_name, start):
        module = self.modules[module_name]
        limit = self.flop_count(module_name)
        length = 0
        polarity = 0
        net = start
        where = start
        while True:
            ends = self.successors(module, net, polarity)
            if not ends:
                return {"start": start, "error": f"open after {length} flops, at {where}"}
            if len(ends) > 1:
                return {"start": start, "error": f"forks after {length} flops, at {where}"}
            end = ends[0]
            if end[0] == "port":
                return {"start": start, "end": end[1], "length": length, "inverted": end[2]}
            if end[0] == "flop":
                instance = end[1]
                length += 1
                polarity = end[2] ^ 1
                net = instance.bit("QN")
                where = instance.name
                if net is None:
                    return {"start": start, "error": f"QN of {instance.name} is open"}
            else:
                instance, pin_bit = end[1], end[2]
                key = (instance.cell, pin_bit)
                if key not in self.partition_traces:
                    self.partition_traces[key] = self.trace(instance.cell, pin_bit)
                inner = self.partition_traces[key]
                if "error" in inner:
                    return {"start": start, "error": f"inside {instance.name}: {pin_bit} {inner['error']}"}
                length += inner["length"]
                polarity = end[3] ^ inner["inverted"]
                outputs = netlist.pin_bits(self.modules[instance.cell], "scan_out", instance.pins.get("scan_out", []))
                net = outputs[inner["end"]]
                where = f"{instance.name}/{inner['end']}"
            if length > limit:
                return {"start": start, "error": f"loops after {length} flops"}


def trace_level(modules, level):
    tracer = Tracer(modules)
    top = modules[level]
    chains = []
    for bit in top.bits_of("scan_in"):
        chain = tracer.trace(level, bit)
        chain["bit"] = int(re.search(r"\[(\d+)\]", bit).group(1))
        chains.append(chain)
    return chains, tracer.flop_count(level)


# CELL MODELS
# The platform has RVT models only, and each file carries its own copy of the primitives, so the
# models that the netlists use are cut out once and renamed for the other flavors.
def model_blocks(model_dir):
    blocks = {}
    primitives = {}
    for path in sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v"))):
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^\s*(module|primitive)\s+(\w+)\b.*?^\s*end\1\b", text, re.M | re.S):
            kind, name = match.group(1), match.group(2)
            target = blocks if kind == "module" else primitives
            target.setdefault(name, match.group().strip())
    return blocks, primitives


def write_cells(cells, model_dir, path):
    blocks, primitives = model_blocks(model_dir)
    if not blocks:
        raise CheckFailure(f"no cell models in {model_dir}")
    texts = ["`timescale 1ns/1ps", "`celldefine"]
    texts.extend(primitives.values())
    missing = []
    for cell in sorted(cells):
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", cell)
        if PHYSICAL.match(cell):
            texts.append(f"module {cell};\nendmodule")
        elif match and f"{match.group(1)}_ASAP7_75t_R" in blocks:
            block = blocks[f"{match.group(1)}_ASAP7_75t_R"]
            # Clock gates and buffers pass the edge at once, and a register's output follows 10 ps
            # later, so a register behind a gate never takes the new value of one on the free clock.
            if REGISTER.match(cell):
                block, count = re.subn(r"^(\s*)buf\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", r"\1assign #0.01 \2 = \3;",
                                       block, flags=re.M)
                if count != 1:
                    raise CheckFailure(f"no single output buffer in the model of {cell}")
            texts.append(re.sub(r"^(\s*module\s+)\w+", rf"\g<1>{cell}", block, count=1))
        else:
            missing.append(cell)
    if missing:
        raise CheckFailure(f"no model for {len(missing)} cells: {' '.join(missing[:6])}")
    texts.append("`endcelldefine")
    with open(path, "w") as output:
        output.write("\n\n".join(texts) + "\n")


# PATTERNS
# Each chain gets its own number ahead of the common pattern, so that two chains joined or
# swapped never look alike: the number, an alternating run, a walking one and a walking zero.
def pattern(chain_index, longest, margin):
    bits = [(chain_index >> shift) & 1 for shift in range(7, -1, -1)]
    bits += [(chain_index + position) & 1 for position in range(margin)]
    bits += [1] + [0] * (longest + margin)
    bits += [0] + [1] * (longest + margin)
    return bits


def write_bench(top, level, chains, patterns, cycles, path):
    width = len(top.bits_of("scan_in"))
    ties = []
    for name in top.port_order:
        direction, span = top.ports[name]
        if name in ("clk", "scan_en", "scan_in", "scan_out"):
            continue
        if direction == "input":
            ties.append(f"    .{name} ('0)")
        else:
            ties.append(f"    .{name} ()")
    connections = ",\n".join(["    .clk (clk)", "    .scan_en (1'b1)", "    .scan_in (scan_in)",
                              "    .scan_out (scan_out)"] + ties)
    bench = f"""`timescale 1ns/1ps
module scan_bench;
  logic clk = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer response;

  {level} dut (
{connections}
  );

  always #5 clk = ~clk;

  // Inputs change and outputs are sampled on the falling edge, half a period from the flops.
  initial begin
    $readmemb("stimulus.mem", stimulus);
    response = $fopen("response.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      $fwrite(response, "%b\\n", scan_out);
      scan_in = stimulus[cycle];
    end
    $fclose(response);
    $display("shifted %0d cycles", {cycles});
    $finish;
  end
endmodule
"""
    with open(path, "w") as output:
        output.write(bench)
    folder = os.path.dirname(path)
    with open(os.path.join(folder, "stimulus.mem"), "w") as output:
        for cycle in range(cycles):
            row = ["0"] * width
            for chain, bits in zip(chains, patterns):
                if cycle < len(bits):
                    row[width - 1 - chain["bit"]] = str(bits[cycle])
            output.write("".join(row) + "\n")


# COMPARISON
# The bit driven in cycle c leaves a chain of n flops in the response of cycle c + n.
def compare(chains, patterns, responses, width):
    failures = []
    for chain, bits in zip(chains, patterns):
        out_bit = int(re.search(r"\[(\d+)\]", chain["end"]).group(1))
        column = [row[width - 1 - out_bit] for row in responses]
        expected = "".join(str(bit ^ chain["inverted"]) for bit in bits)
        length = chain["length"]
        seen = "".join(column[length:length + len(bits)])
        if seen == expected:
            print(f"chain {chain['bit']:3d}: {length} flops, {'inverting' if chain['inverted'] else 'not inverting'}, "
                  f"{len(bits)} bits match")
            continue
        errors = sum(a != b for a, b in zip(seen, expected)) + len(expected) - len(seen)
        found = "pattern not seen at any length"
        for offset in range(len(column) - len(bits) + 1):
            window = "".join(column[offset:offset + len(bits)])
            for inverted in (0, 1):
                if window == "".join(str(bit ^ inverted) for bit in bits):
                    found = f"pattern seen after {offset} flops, {'inverted' if inverted else 'not inverted'}"
        print(f"chain {chain['bit']:3d}: {length} flops expected, {errors} of {len(bits)} bits wrong, {found}")
        failures.append(chain["bit"])
    return failures


def run(command, folder, timeout, log_name):
    log_path = os.path.join(folder, log_name)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckFailure(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log_path}")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        print("\n".join(tail))
        raise CheckFailure(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log_path}")


def check(args):
    level = args.level
    netlists = {}
    if args.netlist:
        stage, path = os.path.basename(args.netlist), args.netlist
    else:
        stage, path = latest_netlist(args.build, level, args.stage)
    netlists[level] = path
    print(f"{level}: {path}")
    if level not in PARTITIONS:
        for partition in PARTITIONS:
            netlists[partition] = latest_netlist(args.build, partition, args.stage)[1]
            print(f"{partition}: {netlists[partition]}")
    modules = netlist.read(netlists.values())
    if level not in modules:
        raise CheckFailure(f"no module {level} in {path}")
    top = modules[level]
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        raise CheckFailure(f"{level} has no scan_in or scan_out port")

    # Expected chains
    chains, flops = trace_level(modules, level)
    if args.chains:
        with open(args.chains) as source:
            chains = json.load(source)
        print(f"chains as traced before: {args.chains}")
    broken = [chain for chain in chains if "error" in chain]
    for chain in broken:
        print(f"chain {chain['bit']:3d}: {chain['error']}")
    wrong_end = [chain for chain in chains if "end" in chain and chain["end"] != f"scan_out[{chain['bit']}]"]
    for chain in wrong_end:
        print(f"chain {chain['bit']:3d}: ends on {chain['end']}")
    good = [chain for chain in chains if "error" not in chain]
    on_chains = sum(chain["length"] for chain in good)
    longest = max([chain["length"] for chain in good] or [0])
    print(f"{len(chains)} chains, longest {longest} flops, {on_chains} of {flops} scan flops on chains")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.json"), "w") as output:
        json.dump(chains, output, indent=1)
    if broken or wrong_end:
        raise CheckFailure(f"chains broken in the netlist: {len(broken) + len(wrong_end)}")
    if not args.chains and on_chains != flops:
        raise CheckFailure(f"{flops - on_chains} scan flops on no chain")
    if longest == 0:
        raise CheckFailure("no chain holds a flop")

    # Testbench
    patterns = [pattern(index, longest, args.margin) for index, _ in enumerate(chains)]
    cycles = max(len(bits) for bits in patterns) + longest + 2
    cells = set()
    for module in modules.values():
        cells.update(instance.cell for instance in module.instances if instance.cell not in modules)
    macro_models = {}
    for model in args.macro_model:
        with open(model) as source:
            for name in re.findall(r"^\s*module\s+(\w+)", source.read(), re.M):
                macro_models[name] = model
    used_macros = sorted({macro_models[cell] for cell in cells if cell in macro_models})
    write_cells(cells - set(macro_models), args.cell_models, os.path.join(args.out, "cells.v"))
    write_bench(top, level, chains, patterns, cycles, os.path.join(args.out, "scan_bench.sv"))

    # Verilate and run
    sources = [os.path.abspath(p) for p in [os.path.join(args.out, "scan_bench.sv"), os.path.join(args.out, "cells.v")]
               + used_macros + list(netlists.values())]
    command = shlex.split(args.verilator) + ["--top-module", "scan_bench", "-Mdir", "obj", "-o", "scan_bench"] + sources
    run(command, args.out, args.verilate_timeout, "verilate.log")
    response_path = os.path.join(args.out, "response.txt")
    if os.path.exists(response_path):
        os.remove(response_path)
    run([os.path.join("obj", "scan_bench"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
        args.out, args.run_timeout, "run.log")
    width = len(top.bits_of("scan_in"))
    with open(response_path) as source:
        responses = source.read().split()
    if len(responses) != cycles or any(len(row) != width or set(row) - {"0", "1"} for row in responses):
        raise CheckFailure(f"{response_path} holds {len(responses)} rows, expected {cycles} of {width} bits")
    failures = compare(good, patterns, responses, width)
    if failures:
        raise CheckFailure(f"{len(failures)} of {len(chains)} chains shift wrongly: {failures[:8]}")
    return f"{len(chains)} chains of up to {longest} flops shift {max(len(b) for b in patterns)} bits, stage {stage}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--name", required=True, help="check name on the verdict line")
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", help="layout stage to read instead of the latest")
    parser.add_argument("--netlist", help="netlist of the level to read instead of the layout's")
    parser.add_argument("--chains", help="chains.json of an earlier trace, to use instead of this netlist's")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--verilator", required=True)
    parser.add_argument("--margin", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verilate-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=900)
    args = parser.parse_args()
    try:
        summary = check(args)
    except (CheckFailure, netlist.NetlistError, OSError, KeyError, ValueError) as error:
        print(f"CHECK {args.name}: FAIL ({error})")
        return 1
    print(summary)
    print(f"CHECK {args.name}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
