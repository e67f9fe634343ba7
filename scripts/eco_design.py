# the lane's design description for an ECO step: sources, bench, model and specification
# from the step's tree under build/eco; the flow and its SDC stay the repository's, which
# the ECO stages read

import json
import sys

source, tree = sys.argv[1], sys.argv[2].rstrip("/")
with open(source) as handle:
    design = json.load(handle)


def moved(paths):
    return ["%s/%s" % (tree, path) for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
for key in ("spec", "model"):
    if design.get(key):
        design[key] = "%s/%s" % (tree, design[key])
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = moved(bench[key])
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
