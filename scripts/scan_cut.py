import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import scan_shift  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    case = {}
    with open(args.case) as source:
        for line in source:
            words = line.split("#")[0].split()
            if words:
                case[words[0]] = int(words[1])
    path = args.netlist
    modules = netlist.read([path])
    module = modules[args.level]
    tracer = scan_shift.Tracer(modules)

    # Walk the chain to the flop
    net = f"scan_in[{case['chain']}]"
    polarity = 0
    flop = None
    for _ in range(case["flop"]):
        ends = [end for end in tracer.successors(module, net, polarity) if end[0] == "flop"]
        if len(ends) != 1:
            sys.exit(f"chain {case['chain']} of {path} has fewer than {case['flop']} flops")
        flop = ends[0][1]
        net = flop.bit("QN")

    with open(path) as source:
        text = source.read()
    # The writer puts a space after every instance name, which also ends an escaped one.
    pattern = re.compile(r"(\s" + re.escape(flop.name + " ") + r"\s*\([^;]*?\.SI\()([^)]*)\)", re.S)
    text, count = pattern.subn(r"\g<1>1'b0)", text, count=1)
    if count != 1:
        sys.exit(f"no SI connection of {flop.name} found in {path}")
    with open(args.out, "w") as output:
        output.write(text)
    print(f"{args.out}: SI of {flop.name}, flop {case['flop']} of chain {case['chain']} in {path}, tied low")


if __name__ == "__main__":
    main()
