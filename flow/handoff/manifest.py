#!/usr/bin/env python3
# usage: manifest.py --handoff DIR --records DIR --out MANIFEST.tsv FILE..
import argparse
import hashlib
import os
import re
import sys

VIEWS = {
    ".gds": "layout",
    ".lef": "abstract",
    ".v": "netlist",
    ".spef": "parasitics",
    ".lib": "timing model",
    ".sdc": "constraints",
    ".latency": "registers' mean clock insertion delay",
}
COLUMNS = ["file", "level", "view", "corner", "mode", "run", "made", "commit", "tree", "step", "sha256"]


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--records", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--run", required=True, help="the layout runs that the files come from")
parser.add_argument("files", nargs="+")
args = parser.parse_args()

listed = {os.path.relpath(path, args.handoff) for path in args.files}
present = set()
for folder, _, names in os.walk(args.handoff):
    for name in names:
        present.add(os.path.relpath(os.path.join(folder, name), args.handoff))
present.discard(os.path.basename(args.out))
stray = sorted(present - listed)
if stray:
    sys.exit(f"manifest: {args.handoff} holds files that no step made: {', '.join(stray)}; remove them")

rows = []
for relative in sorted(listed):
    record = os.path.join(args.records, relative)
    if not os.path.isfile(record):
        sys.exit(f"manifest: {relative} has no record of the step that made it; make it again")
    with open(record) as file:
        made, commit, tree, step = file.read().rstrip("\n").split("\t")
    parts = relative.split("/")
    stem, extension = os.path.splitext(parts[-1])
    if parts[0] == "flat":
        # flat timing reports of both levels, one folder for each mode and corner
        level, view = "tsb_top with tsb_part in four places", "flat timing report"
        session = re.fullmatch(r"(func|shift)_(slow|fast)", parts[1]) if len(parts) == 3 else None
        mode, corner = (session.group(1), {"slow": "ss", "fast": "ff"}[session.group(2)]) if session else ("-", "-")
    elif len(parts) == 2 and extension in VIEWS:
        level, view = parts[0], VIEWS[extension]
        match = re.search(r"_(ss|tt|ff)_(func|shift)$", stem)
        corner, mode = match.groups() if match else ("-", "-")
        if extension == ".spef":
            corner = "ss tt ff (the kit's one extraction corner)"
        if extension == ".latency":
            corner, mode = re.search(r"_(ss|tt|ff)$", stem).group(1), "func shift"
    else:
        sys.exit(f"manifest: {relative} is no view that the hand-off knows")
    rows.append([relative, level, view, corner, mode, args.run, made, commit, tree, step,
                 checksum(os.path.join(args.handoff, relative))])

with open(args.out, "w") as file:
    file.write("\t".join(COLUMNS) + "\n")
    for row in rows:
        file.write("\t".join(row) + "\n")
commits = sorted({row[7][:7] + (" (modified)" if row[8] != "clean" else "") for row in rows})
print(f"manifest: {len(rows)} files, made at {', '.join(commits)}")
