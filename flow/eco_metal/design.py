# ==============================================================================
# design.py    Design JSON of an ECO's patched RTL copy
# ==============================================================================

import json
import os
import sys

source, build_dir = sys.argv[1:3]
defines = sys.argv[3].split() if len(sys.argv) > 3 else []

with open(source) as stream:
    design = json.load(stream)

# RTL files come from the patched copy, every other file from the project.
files = []
for path in design["files"]:
    copy = os.path.join(build_dir, path)
    if path.startswith("rtl/"):
        if not os.path.exists(copy):
            sys.exit(f"design: {copy} is missing from the RTL copy")
        files.append(copy)
    else:
        files.append(path)
design["files"] = files

# The bench is built with the ECO's own defines, such as the metal revision
# that it expects to read. Its runs keep their plusargs, and so their names.
for define in defines:
    if "=" not in define:
        sys.exit(f"design: define {define} is not NAME=VALUE")
design["bench"]["defines"] = design["bench"].get("defines", []) + defines

target = os.path.join(build_dir, "design.json")
with open(target, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(" ".join(files))
