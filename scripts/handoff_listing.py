import argparse
import os
import re
import sys

# Files whose format has no comment: their origin is given in the listing.
BINARY = {".gds": "copy of the routed GDS by scripts/handoff_inputs.py"}
ORIGIN = re.compile(r"^(#|//|/\*) made by (\S+?)(?:[:\s]|$)")


def size_text(size):
    for unit in ("B", "kB", "MB"):
        if size < 1000 or unit == "MB":
            return f"{size:.0f} {unit}" if unit == "B" else f"{size:.1f} {unit}"
        size /= 1000.0


def listing(args):
    if not os.path.isdir(args.handoff):
        raise ValueError(f"no hand-off: {args.handoff} not found")
    rows = []
    for folder, subfolders, files in os.walk(args.handoff):
        subfolders[:] = sorted(name for name in subfolders if name not in args.skip)
        for name in sorted(files):
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, args.handoff)
            extension = os.path.splitext(name)[1]
            if extension in BINARY:
                origin = BINARY[extension]
            else:
                with open(path, errors="replace") as source:
                    first = source.readline()
                match = ORIGIN.match(first)
                if not match:
                    raise ValueError(f"{relative} does not name the script that made it: {first.strip()[:60]}")
                if not os.path.isfile(match.group(2)):
                    raise ValueError(f"{relative} names {match.group(2)}, which is not in the repository")
                origin = match.group(2)
            rows.append((relative, os.path.getsize(path), origin))
    if not rows:
        raise ValueError(f"{args.handoff} is empty")
    width = max(len(row[0]) for row in rows)
    lines = ["# made by scripts/handoff_listing.py",
             f"What make handoff writes into {args.handoff}, {len(rows)} files, "
             f"{size_text(sum(row[1] for row in rows))} in all.", ""]
    lines += [f"{relative:<{width}}  {size_text(size):>9}  {origin}" for relative, size, origin in rows]
    with open(args.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--skip", nargs="*", default=["work"], help="folders left out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        listing(args)
    except (OSError, ValueError) as error:
        print(f"handoff listing: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
