#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_manifest.py  Checksums and commit of a level's views
# ----------------------------------------------------------------------------
import argparse
import hashlib
import os
import subprocess
import sys


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--note", action="append", default=[])
parser.add_argument("files", nargs="+")
args = parser.parse_args()

commit = git("rev-parse", "HEAD")
# Tracked files alone count, so that a build folder inside the checkout
# does not mark every tree as changed.
changed = git("status", "--porcelain", "--untracked-files=no")
state = "dirty" if changed else "clean"

rows = []
for name in args.files:
    path = os.path.join(args.folder, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"manifest: {path} is missing or empty")
    digest = hashlib.sha256()
    with open(path, "rb") as view:
        for block in iter(lambda: view.read(1 << 20), b""):
            digest.update(block)
    rows.append(f"{digest.hexdigest()}  {os.path.getsize(path):>12}  {name}")

print(f"# level   {args.level}")
print(f"# commit  {commit} ({state})")
for note in args.note:
    print(f"# note    {note}")
print(f"# {'sha256':<62}  {'bytes':>12}  file")
print("\n".join(rows))
