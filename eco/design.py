import json
import sys

# The design description of an ECO level: the same as release 1.1's, with the RTL, the bench and
# the reference model taken from the patched copy. Checks that an ECO adds open an existing run,
# since the sign-off takes twelve runs at most.
source, copy, output = sys.argv[1:4]

with open(source) as file:
    design = json.load(file)


def patched(path):
    return f"{copy}/{path}" if path.startswith(("rtl/", "tb/")) else path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])

with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
