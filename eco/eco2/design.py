import argparse
import json
import os

parser = argparse.ArgumentParser(description="design file of the patched copy")
parser.add_argument("--design", required=True)
parser.add_argument("--root", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.design) as source:
    design = json.load(source)


def moved(path):
    if path.split("/")[0] not in ("rtl", "tb"):
        return path
    copy = os.path.join(args.root, path)
    if not os.path.exists(copy):
        raise SystemExit(f"no patched copy of {path} under {args.root}")
    return copy


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

with open(args.output, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
