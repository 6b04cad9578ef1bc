import argparse
import hashlib
import json
import os
import re
import shutil
import sys

CORNERS = ["ss", "tt", "ff"]
COMMENTS = {".lef": "# {}", ".lib": "/* {} */", ".spef": "// {}", ".v": "// {}"}


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def recorded_inputs(report):
    try:
        with open(report) as source:
            inputs = json.load(source)["inputs"]
    except FileNotFoundError:
        raise HandoffError(f"no sign-off report: {report} not found")
    except (ValueError, KeyError, TypeError):
        raise HandoffError(f"{report} has no inputs section")
    if not isinstance(inputs, dict):
        raise HandoffError(f"{report} has no inputs section")
    return inputs


def check_recorded(path, report):
    """The file must be the one that sign-off read, byte for byte."""
    inputs = recorded_inputs(report)
    key = os.path.normpath(path)
    if key not in inputs:
        raise HandoffError(f"{report} does not list {key} among the inputs of its run")
    current = sha256(path)
    if inputs[key] != current:
        raise HandoffError(f"{key} changed since the sign-off run of {report}: "
                           f"sha256 {current[:12]} now, {str(inputs[key])[:12]} in the report")
    return current


def write_with_origin(source, output, comment):
    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    partial = output + ".partial"
    with open(partial, "wb") as target:
        if comment:
            target.write((comment + "\n").encode())
        with open(source, "rb") as data:
            shutil.copyfileobj(data, target, 1 << 20)
    os.replace(partial, output)


def origin(path, text):
    style = COMMENTS.get(os.path.splitext(path)[1])
    if style is None:
        return None
    return style.format(f"made by scripts/handoff_inputs.py: {text}")


def parasitics(args):
    # The SPEF must come from an extraction of the routed DEF that is in the build now.
    if not os.path.isfile(args.routed_def):
        raise HandoffError(f"no routed DEF: {args.routed_def} not found")
    digest = check_recorded(args.routed_def, args.report)
    for corner in CORNERS:
        source = os.path.join(args.spef_dir, f"{corner.upper()}.spef")
        if not os.path.isfile(source):
            raise HandoffError(f"no {corner.upper()} parasitics from sign-off: {source} not found")
        with open(source) as spef:
            head = [next(spef, "") for _ in range(3)]
        design = re.match(r'\*DESIGN\s+"([^"]+)"', head[1])
        if not head[0].startswith("*SPEF") or design is None:
            raise HandoffError(f"{source} does not begin as a SPEF file")
        if design.group(1) != args.level:
            raise HandoffError(f"{source} is the SPEF of {design.group(1)}, not of {args.level}")
        output = os.path.join(args.out, f"{args.level}_{corner}.spef")
        write_with_origin(source, output, origin(output, f"sign-off {corner.upper()} extraction of "
                                                         f"{args.routed_def} (sha256 {digest[:12]})"))
        print(f"{output}: from {source}, DEF sha256 {digest[:12]} as in {args.report}")


def copy(args):
    if not os.path.isfile(args.source):
        raise HandoffError(f"{args.source} not found")
    if args.report:
        check_recorded(args.source, args.report)
    write_with_origin(args.source, args.out, origin(args.out, f"copy of {args.source}"))
    print(f"{args.out}: from {args.source}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    spef = commands.add_parser("parasitics", help="check and copy sign-off's SPEF of one level")
    spef.add_argument("--level", required=True)
    spef.add_argument("--report", required=True, help="the level's sign-off report.json")
    spef.add_argument("--routed-def", required=True)
    spef.add_argument("--spef-dir", required=True)
    spef.add_argument("--out", required=True)
    single = commands.add_parser("copy", help="copy one view, checked against a sign-off report")
    single.add_argument("--source", required=True)
    single.add_argument("--report", help="a report.json that must list the source with its hash")
    single.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        {"parasitics": parasitics, "copy": copy}[args.command](args)
    except (HandoffError, OSError) as error:
        print(f"handoff: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
