#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def written(path):
    stamp = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M:%S UTC")


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"view_manifest: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("--layout", type=Path, required=True, help="the final DEF the views come from")
    parser.add_argument("--database", type=Path, required=True, help="the routed database behind it")
    parser.add_argument("--files", nargs="+", required=True, help="view files, relative to the folder")
    parser.add_argument("--external", nargs="*", default=[], type=Path, help="files the views need but leave out")
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    for path in (args.layout, args.database, *args.external):
        if not path.is_file():
            sys.exit(f"view_manifest: no {path}")
    missing = [name for name in args.files if not (args.views / name).is_file()]
    if missing:
        sys.exit(f"view_manifest: no {' '.join(missing)} in {args.views}")

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    lines = [
        f"commit {commit}",
        f"tree {'dirty, ' + str(len(changes)) + ' paths differ from the commit' if changes else 'clean'}",
    ]
    lines += [f"  {line}" for line in changes]
    lines += [
        f"layout {args.layout.resolve()} written {written(args.layout)}",
        f"database {args.database.resolve()} written {written(args.database)}",
    ]
    lines += [f"note {note}" for note in args.note]
    lines += ["", f"{'file':36} {'bytes':>11}  sha256"]
    for name in args.files:
        path = args.views / name
        lines.append(f"{name:36} {path.stat().st_size:11d}  {sha256(path)}")
    for path in args.external:
        lines.append(f"{str(path) + ' (not copied)':36} {path.stat().st_size:11d}  {sha256(path)}")

    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
