"""Design file of the patched copy, with its paths taken from the project root."""
import argparse
import json
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="the copy's design.json")
parser.add_argument("root", help="the copy's folder, from the project root")
parser.add_argument("--cases", default="tests/cases", help="the cases folder, in the copy")
args = parser.parse_args()

with open(args.design) as source:
    design = json.load(source)

def moved(paths):
    return [f"{args.root}/{path}" for path in paths]

design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["model"] = f"{args.root}/{design['model']}"
for key in ("files", "inc", "data"):
    design["bench"][key] = moved(design["bench"][key])

# The bench finds its cases by +cases
design["bench"]["plusargs"] = [f"{run} +cases={args.root}/{args.cases}" for run in design["bench"]["plusargs"]]

json.dump(design, sys.stdout, indent=2)
print()
