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

# Bench runs that only the patched bench has. A run given as NAME:EXTRA
# adds the plusargs EXTRA to the existing run NAME.
plusargs = design["bench"]["plusargs"]
for run in added_runs:
    name, _, extra = run.partition(":")
    plusarg = f"+test={name}"
    if extra:
        if plusarg not in plusargs:
            sys.exit(f"design_copy.py: no run {plusarg} to extend")
        plusargs[plusargs.index(plusarg)] = f"{plusarg} {extra}"
    elif plusarg not in plusargs:
        plusargs.append(plusarg)

with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
