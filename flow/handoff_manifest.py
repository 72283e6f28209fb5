"""Write the manifest of a hand-off folder: every file with its size and SHA-256, the revision and the commit."""

import argparse
import hashlib
import os
import subprocess
import sys


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+", help="the files expected in the folder, relative to it")
    args = parser.parse_args()

    # The manifest of an earlier hand-off would vouch for files it never saw,
    # and a file left from one would travel with this one unnoticed.
    if os.path.exists(args.out):
        os.remove(args.out)
    expected = set(args.files)
    found = set()
    for root, _, names in os.walk(args.folder):
        for name in names:
            found.add(os.path.relpath(os.path.join(root, name), args.folder))
    found.discard(os.path.relpath(args.out, args.folder))
    stray = sorted(found - expected)
    missing = sorted(expected - found)
    if stray or missing:
        sys.exit(f"{args.folder}: missing {' '.join(missing) or 'nothing'}, not expected {' '.join(stray) or 'nothing'}")

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    rows = [(name, os.path.getsize(os.path.join(args.folder, name)), sha256(os.path.join(args.folder, name)))
            for name in sorted(expected)]
    width = max(len(name) for name, _, _ in rows)
    with open(args.out, "w") as manifest:
        manifest.write(f"revision {args.revision}\n")
        manifest.write(f"commit {commit}{' with uncommitted changes' if changed else ''}\n\n")
        manifest.write(f"{'file':<{width}}  {'size':>11}  sha256\n")
        for name, size, digest in rows:
            manifest.write(f"{name:<{width}}  {size:>11}  {digest}\n")
    print(f"{args.out}: {len(rows)} files, revision {args.revision}, commit {commit[:12]}")


if __name__ == "__main__":
    main()
