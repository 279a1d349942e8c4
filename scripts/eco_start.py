#!/usr/bin/env python3
"""Check that a build folder holds the layout that an ECO starts from: each listed hand-off
file, made from the build's file as make handoff makes it, has the listed size and hash."""
import hashlib
import os
import subprocess
import sys
import tempfile

listing, build = sys.argv[1:3]
failed = False
for line in open(listing):
    if line.startswith('#') or not line.strip():
        continue
    fields = line.split(None, 4)
    view, size, digest, source = fields[:4]
    path = os.path.join(build, source)
    if not os.path.exists(path):
        print(f'eco_start: FAIL: {path} is missing')
        failed = True
        continue
    if len(fields) > 4:
        # The hand-off puts its generator line in place of the writer's header
        with tempfile.TemporaryDirectory() as folder:
            copy = os.path.join(folder, os.path.basename(view))
            with open(path, 'rb') as original, open(copy, 'wb') as target:
                target.write(original.read())
            subprocess.run([sys.executable, 'flow/common/view_header.py', copy, fields[4].strip()], check=True)
            data = open(copy, 'rb').read()
    else:
        data = open(path, 'rb').read()
    found = hashlib.sha256(data).hexdigest()
    verdict = 'PASS' if (found == digest and len(data) == int(size)) else 'FAIL'
    failed |= verdict == 'FAIL'
    print(f'eco_start: {verdict}: {view} from {path}: {len(data)} bytes, {found}')
sys.exit(1 if failed else 0)
