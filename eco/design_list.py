"""Writes a release's design list: release 1.0's, with its RTL and testbench taken from the release's patched copy."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--sources", required=True, help="folder that holds the patched rtl/ and tb/")
parser.add_argument("--config", help="the level's flow settings for the release")
args = parser.parse_args()


def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{args.sources}/{path}"
    return path


design = json.load(open(args.source))
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
if args.config:
    design["flow"]["config"] = args.config

unmoved = [path for path in design["files"] + design["bench"]["files"] if not path.startswith(args.sources + "/")]
if unmoved:
    raise SystemExit(f"design list: {', '.join(unmoved)} not in rtl/ or tb/")

with open(args.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
