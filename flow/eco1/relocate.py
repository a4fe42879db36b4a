# ============================================================================
# relocate.py : point a patched design.json at its copied sources
# ============================================================================

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--prefix", required=True)
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)


def moved(path):
    return f"{arguments.prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

with open(arguments.design, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
