#!/usr/bin/env python3
# ============================================================================
# eco_design.py   design.json of the patched copy, from the project root
# ============================================================================

import argparse
import json
import os
import sys


class Failure(Exception):
    pass


# The sign-off command and make read design.json paths from the project
# root, so a copied file would name the release sources. Every path that
# the copy holds is taken from the copy, and the rest (specification, flow
# settings, constraints) stay with the checkout.
def rebase(path, source):
    copied = os.path.join(source, path)
    if os.path.exists(copied):
        return copied
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        design = json.load(open(os.path.join(args.source, "design.json")))
        bench = design["bench"]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"cannot read the copied design.json: {error}")

    for key in ("files", "inc"):
        design[key] = [rebase(path, args.source) for path in design.get(key) or []]
    for key in ("files", "inc", "data"):
        bench[key] = [rebase(path, args.source) for path in bench.get(key) or []]
    if design.get("model"):
        design["model"] = rebase(design["model"], args.source)

    missing = [path for path in design["files"] + bench["files"] if not os.path.isfile(path)]
    if missing:
        raise Failure(f"the patched design names files that do not exist: {' '.join(missing)}")

    with open(args.output + ".part", "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    os.replace(args.output + ".part", args.output)
    print(f"eco_design: {len(design['files'])} RTL and {len(bench['files'])} bench files from {args.source}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"eco_design: {failure}: FAIL")
        sys.exit(1)
