# ----------------------------------------------------------------------------
# design_copy.py : design file of the patched copy
# ----------------------------------------------------------------------------

import json
import sys

source, target, prefix = sys.argv[1:4]
added_runs = sys.argv[4:]
design = json.load(open(source))

# Copied sources
design["files"] = [f"{prefix}/{name}" for name in design["files"]]
design["model"] = f"{prefix}/{design['model']}"
for key in ("files", "inc"):
    design["bench"][key] = [f"{prefix}/{name}" for name in design["bench"][key]]

# Bench runs that only the patched bench has
for run in added_runs:
    plusarg = f"+test={run}"
    if plusarg not in design["bench"]["plusargs"]:
        design["bench"]["plusargs"].append(plusarg)

with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
