#!/usr/bin/env python3
"""Make a patched copy of the design's sources for an ECO under the build folder."""

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COPIED = ["design.json", "rtl", "model", "tb", "tests"]


def source_digest(patch_folder):
    digest = hashlib.sha256()
    paths = []
    for name in COPIED + [patch_folder, "eco/copy.py"]:
        full = os.path.join(ROOT, name)
        if os.path.isdir(full):
            for folder, _, files in os.walk(full):
                paths += [os.path.join(folder, file) for file in files if "__pycache__" not in folder]
        else:
            paths.append(full)
    for path in sorted(paths):
        digest.update(os.path.relpath(path, ROOT).encode())
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    return digest.hexdigest()


def apply_patches(patch_folder, source, skipped):
    patches = sorted(name for name in os.listdir(os.path.join(ROOT, patch_folder))
                     if name.endswith(".patch") and name not in skipped)
    if not patches:
        sys.exit(f"no patch in {patch_folder}")
    for name in patches:
        path = os.path.join(ROOT, patch_folder, name)
        result = subprocess.run(["patch", "-p1", "-s", "--forward", "--no-backup-if-mismatch", "-r", "-", "-d", source,
                                 "-i", path], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"{name} does not apply:\n{result.stdout}{result.stderr}")
        print(f"applied {name}")


def prefixed_design(source, prefix):
    """The copy's design description with paths from the project's root."""
    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)
    design["files"] = [os.path.join(prefix, name) for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [os.path.join(prefix, name) for name in bench["files"]]
    bench["data"] = [os.path.join(prefix, name) for name in bench["data"]]
    cases = os.path.join(prefix, "tests", "cases")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
    # the specification is the project's own document, which describes both revisions
    design["model"] = os.path.join(prefix, design["model"])
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patches", required=True, help="folder of the ECO's patches, such as eco/eco1")
    parser.add_argument("--out", required=True, help="the ECO's build folder")
    parser.add_argument("--skip", nargs="*", default=[], help="patches left out, such as rtl.patch for a bench of the base rtl")
    options = parser.parse_args()

    out = os.path.abspath(options.out)
    source = os.path.join(out, "src")
    stamp = os.path.join(out, "src.sha256")
    digest = source_digest(options.patches) + " skip " + " ".join(sorted(options.skip))
    if os.path.exists(stamp) and open(stamp).read().strip() == digest and os.path.isdir(source):
        print(f"{source} is current")
        return

    # copy, patch, then the copy's own model writes its cases
    if os.path.exists(stamp):
        os.remove(stamp)
    shutil.rmtree(source, ignore_errors=True)
    os.makedirs(source)
    for name in COPIED:
        full = os.path.join(ROOT, name)
        if os.path.isdir(full):
            shutil.copytree(full, os.path.join(source, name), ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy(full, os.path.join(source, name))
    apply_patches(options.patches, source, options.skip)
    subprocess.run([sys.executable, os.path.join(source, "model", "make_cases.py"), "--out",
                    os.path.join(source, "tests", "cases")], check=True, stdout=subprocess.DEVNULL)

    design = prefixed_design(source, os.path.relpath(source, ROOT))
    with open(os.path.join(out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    with open(stamp, "w") as handle:
        handle.write(digest + "\n")
    print(f"{source} written")


if __name__ == "__main__":
    main()
