#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import subprocess
import sys


def git(*arguments):
    completed = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if completed.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(arguments)} failed: {completed.stderr.strip()}")
    return completed.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for chunk in iter(lambda: source.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--layout", required=True, help="layout folder the views came from")
    parser.add_argument("--run", default="", help="run that produced the layout; empty for none")
    parser.add_argument("--output", required=True)
    parser.add_argument("views", nargs="+", metavar="VIEW=SOURCE", help="file in the folder and the file it copies")
    arguments = parser.parse_args()

    files = []
    missing = []
    for pair in arguments.views:
        name, _, source = pair.partition("=")
        path = os.path.join(arguments.dir, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(name)
            continue
        files.append({"file": name, "source": source, "bytes": os.path.getsize(path), "sha256": sha256(path)})
    if missing:
        sys.exit(f"handoff_manifest: missing or empty in {arguments.dir}: {' '.join(missing)}")

    dirty = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    manifest = {
        "design": arguments.design,
        "run": arguments.run or "unnamed",
        "commit": git("rev-parse", "HEAD").strip(),
        "tree_dirty": bool(dirty),
        "changed_paths": len(dirty),
        "layout": os.path.realpath(arguments.layout),
        "files": files,
    }
    with open(arguments.output, "w") as output:
        json.dump(manifest, output, indent=2)
        output.write("\n")
    state = "dirty tree" if dirty else "clean tree"
    print(f"{arguments.output}: {len(files)} views, commit {manifest['commit'][:7]} ({state}), run {manifest['run']}")


if __name__ == "__main__":
    main()
