#!/usr/bin/env python3
"""Manifest of a hand-off folder."""

import hashlib
import os
import subprocess
import sys

MANIFEST = "manifest.txt"


def git(root, *words):
    return subprocess.run(["git", "-C", root, *words], check=True, capture_output=True, text=True).stdout


def changes(root, commit):
    """Files of the work tree that differ from the commit, untracked ones too."""
    tracked = git(root, "diff", "--name-only", commit).split()
    untracked = git(root, "ls-files", "--others", "--exclude-standard").split()
    return sorted(set(tracked + untracked))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(root, commit):
    """The commit's short name, with a note when the tree differs from it."""
    short = git(root, "rev-parse", "--short", commit).strip()
    return short + (" with local changes" if changes(root, commit) else "")


def write(folder, root, commit):
    level = os.path.basename(os.path.normpath(folder))
    names = sorted(name for name in os.listdir(folder) if name != MANIFEST)
    if not names:
        sys.exit(f"manifest: no views in {folder}")

    # Head: the commit, and every file that differs from it
    lines = [f"# Hand-off views of {level}", f"# Built from commit {commit}"]
    changed = changes(root, commit)
    if changed:
        lines.append(f"# The work tree differed from that commit in {len(changed)} files:")
        lines += [f"#   {name}" for name in changed]
    else:
        lines.append("# The work tree was clean.")

    # Table of views
    width = max(len(name) for name in names)
    lines.append(f"# {'file':<{width - 2}}  {'bytes':>12}  sha256")
    for name in names:
        path = os.path.join(folder, name)
        lines.append(f"{name:<{width}}  {os.path.getsize(path):>12}  {sha256(path)}")
    with open(os.path.join(folder, MANIFEST), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff: {level} manifest of {len(names)} views, commit {describe(root, commit)}")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: manifest.py describe ROOT COMMIT | manifest.py FOLDER ROOT COMMIT")
    if not sys.argv[3]:
        sys.exit("manifest: no commit, since the project is not a git work tree")
    if sys.argv[1] == "describe":
        print(describe(sys.argv[2], sys.argv[3]))
    else:
        write(*sys.argv[1:])


if __name__ == "__main__":
    main()
