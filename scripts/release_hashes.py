import argparse
import hashlib
import os
import sys

# The routed database, its DEF and the GDS of every level, as a later metal-only release starts from them.
LEVELS = ["lookup_bank", "chunk_fill", "route_lookup"]
FILES = ["6_final.odb", "6_final.def", "6_final.gds"]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--release", required=True, help="release named in the header")
    parser.add_argument("--commit", required=True, help="commit that the layouts were built from")
    parser.add_argument("--out", help="file to write; the standard output if left out")
    parser.add_argument("--check", help="a file written before: stop on any difference")
    parser.add_argument("--stage", action="append", default=[],
                        help="LEVEL=STAGE for a level whose release ends after 6_final (the top's 7_eco in 1.2)")
    args = parser.parse_args()
    stages = dict(item.split("=", 1) for item in args.stage)
    rows = []
    for level in LEVELS:
        for name in FILES:
            name = name.replace("6_final", stages.get(level, "6_final"))
            path = os.path.join(args.build, level, "layout", name)
            if not os.path.isfile(path):
                print(f"release hashes: {path} not found", file=sys.stderr)
                return 1
            rows.append(f"{digest(path)}  {level}/layout/{name}")
    if args.check:
        if not os.path.isfile(args.check):
            print(f"release hashes: {args.check} not found", file=sys.stderr)
            return 1
        with open(args.check) as source:
            recorded = [line.rstrip("\n") for line in source if line.strip() and not line.startswith("#")]
        if recorded != rows:
            for line in sorted(set(recorded) ^ set(rows)):
                print(f"differs: {line}", file=sys.stderr)
            print(f"release hashes: the build differs from {args.check}", file=sys.stderr)
            return 1
        print(f"release hashes: all {len(rows)} files equal {args.check}")
        return 0
    text = "\n".join([f"# made by scripts/release_hashes.py: SHA-256 of release {args.release}'s routed databases,",
                      f"# DEFs and GDS, built from commit {args.commit} with an empty build folder", *rows]) + "\n"
    if args.out:
        with open(args.out, "w") as output:
            output.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
