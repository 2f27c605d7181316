"""Write the patched copy's design.json: every source and bench path points into the copy."""
import json
import sys

copy = sys.argv[1].rstrip("/")
with open(f"{copy}/design.json.new") as file:
    design = json.load(file)

design["files"] = [f"{copy}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{copy}/{path}" for path in design["bench"]["files"]]
design["bench"]["data"] = [f"{copy}/{path}" for path in design["bench"]["data"]]
design["model"] = f"{copy}/{design['model']}"

with open(f"{copy}/design.json.new", "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
