#!/usr/bin/env python3
"""Write a design description for a patched copy of the sources: the RTL and bench files
that the copy holds are read from it, everything else as the released description names it."""
import json
import os
import sys

released, copy, out = sys.argv[1:4]
design = json.load(open(released))


def moved(path):
    candidate = os.path.join(copy, path)
    return candidate if os.path.exists(candidate) else path


design['files'] = [moved(path) for path in design['files']]
design['bench']['files'] = [moved(path) for path in design['bench']['files']]
missing = [path for path in design['files'] + design['bench']['files'] if '$' not in path and not os.path.exists(path)]
if missing:
    sys.exit(f'eco_design: missing {" ".join(missing)}')
json.dump(design, open(out, 'w'), indent=2)
print(f'eco_design: {out} reads {sum(path.startswith(copy) for path in design["files"] + design["bench"]["files"])} files from {copy}')
