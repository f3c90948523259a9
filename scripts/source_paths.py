import json
import sys

# The design description of the patched copy: every source path is put below
# the copy's folder, which is given relative to the project's root.
copy = sys.argv[1].rstrip("/")
design = json.load(open(f"{copy}/design.json"))


def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
print(json.dumps(design, indent=2))
