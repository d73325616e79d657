#!/usr/bin/env python3
"""Design description of a patched copy, for its sign-off configuration"""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the released design description")
    parser.add_argument("--copy", required=True, help="the patched copy, relative to the project's root")
    parser.add_argument("--patched", nargs="*", default=[], help="files that the patches change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    patched = set(args.patched)
    moved = []

    # Point each patched file at its copy, and leave the rest where they are
    def place(path):
        if path in patched:
            moved.append(path)
            return f"{args.copy}/{path}"
        return path

    design["files"] = [place(path) for path in design["files"]]
    design["bench"]["files"] = [place(path) for path in design["bench"]["files"]]
    design["spec"] = place(design["spec"])
    design["model"] = place(design["model"])

    # Take the bench's runs from the copy when the patches change them
    if "tb/runs.txt" in patched:
        with open(f"{args.copy}/tb/runs.txt") as handle:
            design["bench"]["plusargs"] = [line.strip() for line in handle if line.strip()]
        moved.append("tb/runs.txt")
        print(f"eco_design: {len(design['bench']['plusargs'])} bench runs taken from {args.copy}/tb/runs.txt")
    missing = patched - set(moved)
    for path in sorted(missing):
        if path.endswith((".v", ".sv")) and path.split("/")[0] in ("rtl", "tb"):
            raise SystemExit(f"eco_design: {path} is patched but not in the design's file lists")
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {len(moved)} files taken from {args.copy}: {' '.join(sorted(moved))}")


if __name__ == "__main__":
    main()
