"""Writes a design JSON whose sources and bench data point into a patched copy of the project.

    python3 eco/design_copy.py SOURCE TARGET COPY [--add PLUSARGS ...] [--runs PLUSARGS ...]
"""

import argparse
import json
import os
import sys

MOVED = ("rtl", "tb", "model", "tests")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("copy")
    parser.add_argument("--add", nargs="*", default=[], help="runs added to the bench's plusargs")
    parser.add_argument("--runs", nargs="*", help="runs that replace the bench's plusargs")
    args = parser.parse_args()

    def moved(path):
        return f"{args.copy}/{path}" if path.split("/")[0] in MOVED else path

    with open(args.source) as file:
        design = json.load(file)
    bench = design["bench"]
    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    if args.runs is not None:
        bench["plusargs"] = list(args.runs)
    bench["plusargs"] += [run for run in args.add if run not in bench["plusargs"]]

    named = design["files"] + bench["files"] + bench["data"] + [design["model"]]
    missing = [path for path in named if not os.path.isfile(path)]
    if missing:
        print(f"design_copy: {len(missing)} files of {args.target} are missing, first {missing[0]}")
        return 1
    with open(args.target, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
