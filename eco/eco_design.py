#!/usr/bin/env python3
"""Design description of the ECO revision: the patched RTL, bench and specification of the ECO's folder."""

import argparse
import json


def moved(path, folder):
    if path.startswith(("rtl/", "tb/", "doc/")) and not path.startswith("tb/macros/"):
        return f"{folder}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the base's design JSON")
    parser.add_argument("folder", help="the ECO's folder, which holds rtl/, tb/ and doc/")
    parser.add_argument("output")
    parser.add_argument("--run", action="append", default=[], help="an extra bench run, as its plusargs")
    args = parser.parse_args()
    design = json.load(open(args.design))
    design["files"] = [moved(path, args.folder) for path in design["files"]]
    design["spec"] = moved(design["spec"], args.folder)
    bench = design["bench"]
    bench["files"] = [moved(path, args.folder) for path in bench["files"]]
    bench["inc"] = [moved(path, args.folder) for path in bench.get("inc", [])] + [f"{args.folder}/tb"]
    bench["plusargs"] = bench["plusargs"] + args.run
    json.dump(design, open(args.output, "w"), indent=2)


if __name__ == "__main__":
    main()
