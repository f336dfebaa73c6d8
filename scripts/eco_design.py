#!/usr/bin/env python3
# Design description of an ECO build

import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser(description="Point a design description at the patched RTL and bench of an ECO build")
parser.add_argument("design", help="design description of the released macro")
parser.add_argument("build", help="ECO build folder that holds the patched rtl/ and tb/")
parser.add_argument("--tests", required=True, action="append",
                    help="file of the bench runs that the ECO adds, one plusarg line each; may be given again")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

design = json.loads(Path(args.design).read_text())
build = args.build.rstrip("/")


# Move a source path into the build folder
def patched(path):
    for folder in ("rtl/", "tb/"):
        if path.startswith(folder):
            copy = f"{build}/{path}"
            if not Path(copy).is_file():
                raise SystemExit(f"eco_design: no patched copy {copy}")
            return copy
    return path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
added = []
for tests in args.tests:
    lines = [line.split("#", 1)[0].strip() for line in Path(tests).read_text().splitlines()]
    lines = [line for line in lines if line]
    if not lines:
        raise SystemExit(f"eco_design: {tests} lists no bench run")
    added += lines
design["bench"]["plusargs"] = design["bench"]["plusargs"] + added
Path(args.output).write_text(json.dumps(design, indent=2) + "\n")
print(f"eco_design: wrote {args.output} with {len(design['files'])} sources and {len(design['bench']['plusargs'])} bench runs, {len(added)} of them the ECO's")
