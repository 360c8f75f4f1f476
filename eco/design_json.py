#!/usr/bin/env python3
import json
import sys

source, output = sys.argv[1], sys.argv[2]

with open(f"{source}/design.json") as file:
    design = json.load(file)


def rooted(paths):
    return [f"{source}/{path}" for path in paths]


design["files"] = rooted(design["files"])
design["inc"] = rooted(design["inc"])
design["bench"]["files"] = rooted(design["bench"]["files"])
design["bench"]["inc"] = rooted(design["bench"]["inc"])
design["bench"]["data"] = rooted(design["bench"]["data"])
design["spec"] = "doc/specification.rst"
design["model"] = "model/flc_model.py"

with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
