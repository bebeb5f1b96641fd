#!/usr/bin/env python3
"""Copy the sources into a build folder and apply the ECO patches there.

The released files are never patched. The copy gets a design.json of its own
whose paths name the copy from the project's root, since the sign-off command
and the bench run from there. A file of the copy is rewritten only when its
content changes, so that make and the flow's stamps see no change otherwise.
"""
import argparse
import filecmp
import json
import os
import shutil
import subprocess
import sys
import tempfile

COPIED = ["Makefile", "design.json", "doc", "rtl", "sim", "tb", "model", "tests", "flow", "constraints", "scripts", "handoff"]


def fail(message):
    print(f"source copy: {message}", file=sys.stderr)
    sys.exit(1)


def copy_tree(staging):
    for name in COPIED:
        if not os.path.exists(name):
            fail(f"{name} is missing")
        target = os.path.join(staging, name)
        if os.path.isdir(name):
            shutil.copytree(name, target, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
        else:
            shutil.copy2(name, target)


def apply_patches(staging, patches):
    for patch in patches:
        if not os.path.isfile(patch) or os.path.getsize(patch) == 0:
            fail(f"{patch} is missing or empty")
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "--forward", "-s", "-d", staging],
                                    stdin=handle, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply:\n{result.stdout}{result.stderr}")
        leftovers = [os.path.join(root, name) for root, _, names in os.walk(staging)
                     for name in names if name.endswith((".rej", ".orig"))]
        if leftovers:
            fail(f"{patch} left {', '.join(leftovers)}")


def rewrite_design(staging, prefix):
    path = os.path.join(staging, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    def moved(name):
        return f"{prefix}/{name}"

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design.get("inc") or []]
    bench = design.get("bench")
    if bench:
        for key in ("files", "inc", "data"):
            bench[key] = [moved(name) for name in bench.get(key) or []]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])
    flow = design.get("flow")
    if flow:
        flow["config"] = moved(flow["config"])
        flow["sdc"] = [moved(name) for name in flow["sdc"]]
    for name in design["files"] + (bench or {}).get("files", []):
        if not os.path.isfile(os.path.join(staging, name[len(prefix) + 1:])):
            fail(f"design.json names {name}, which the copy lacks")
    with open(os.path.join(staging, "design_copy.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


def synchronise(staging, target):
    os.makedirs(target, exist_ok=True)
    changed = 0
    wanted = set()
    for root, _, names in os.walk(staging):
        relative = os.path.relpath(root, staging)
        for name in names:
            source = os.path.join(root, name)
            path = os.path.normpath(os.path.join(target, relative, name))
            wanted.add(path)
            if os.path.isfile(path) and filecmp.cmp(source, path, shallow=False):
                continue
            os.makedirs(os.path.dirname(path), exist_ok=True)
            shutil.copy2(source, path)
            os.utime(path)
            changed += 1
    removed = 0
    for name in COPIED + ["design_copy.json"]:
        top = os.path.join(target, name)
        if os.path.isfile(top) and top not in wanted:
            os.remove(top)
            removed += 1
        for root, _, names in os.walk(top):
            for file_name in names:
                path = os.path.normpath(os.path.join(root, file_name))
                if path not in wanted:
                    os.remove(path)
                    removed += 1
    return changed, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="copy folder, relative to the project's root")
    parser.add_argument("patches", nargs="+")
    arguments = parser.parse_args()
    target = os.path.normpath(arguments.out)
    if os.path.isabs(target) or target.startswith(".."):
        fail("--out must be a folder inside the project")
    with tempfile.TemporaryDirectory(dir=os.path.dirname(target) or ".") as staging:
        copy_tree(staging)
        apply_patches(staging, arguments.patches)
        rewrite_design(staging, target)
        changed, removed = synchronise(staging, target)
    print(f"source copy: {target} from {len(arguments.patches)} patches, {changed} files written, {removed} removed")


if __name__ == "__main__":
    main()
