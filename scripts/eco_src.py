#!/usr/bin/env python3
# =============================================================================
# eco_src.py : the sources of a change asked for as an ECO, as a patched copy
# =============================================================================
# The frozen design's RTL and bench stay as they are in rtl/ and tb/. This
# copies every RTL and bench file that design.json lists into OUT at the same
# relative path, applies each patch there (patch -p1, every hunk must apply
# exactly), and writes OUT/design.json: the same design description, with
# its RTL and bench files in the copy. Other paths (specification, model,
# flow) stay the project's own.
#
#   eco_src.py --design design.json --out build/aytos/eco_src \
#       --patch eco/rtl.patch --patch eco/bench.patch

import argparse
import json
import pathlib
import shutil
import subprocess
import sys


def fail(message):
    print(f"eco_src: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", action="append", default=[])
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    lists = [design["files"], design.get("inc", []),
             design["bench"]["files"], design["bench"].get("inc", []), design["bench"].get("data", [])]
    copied = 0
    for paths in lists:
        for path in paths:
            source = pathlib.Path(path)
            if source.is_absolute() or ".." in source.parts:
                fail(f"{path}: only paths inside the project are copied")
            if not source.exists():
                fail(f"{path}: listed in {args.design} but missing")
            target = out / source
            target.parent.mkdir(parents=True, exist_ok=True)
            if source.is_dir():
                shutil.copytree(source, target)
            else:
                shutil.copy2(source, target)
            copied += 1

    # Each patch must apply in full, with no offset or fuzz, and touch only
    # copied files
    for patch in args.patch:
        patch_path = pathlib.Path(patch).resolve()
        if not patch_path.exists():
            fail(f"{patch}: missing")
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", str(out), "-i", str(patch_path)],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "rej" in result.stdout:
            print(result.stderr, end="", file=sys.stderr)
            fail(f"{patch} does not apply exactly to the copy")
        for line in result.stdout.splitlines():
            if line.startswith("patching file "):
                name = line[len("patching file "):].strip("'\"")
                if not (out / name).exists():
                    fail(f"{patch} creates {name}, which design.json does not list")

    def moved(paths):
        return [str(out / path) for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design.get("inc", []))
    bench = design["bench"]
    bench["files"] = moved(bench["files"])
    bench["inc"] = moved(bench.get("inc", []))
    bench["data"] = moved(bench.get("data", []))
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_src: {copied} files copied to {out}, {len(args.patch)} patches applied: "
          f"{' '.join(args.patch) if args.patch else 'none'}")


if __name__ == "__main__":
    main()
