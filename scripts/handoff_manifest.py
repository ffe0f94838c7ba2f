#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def stop(message):
    print(f"HANDOFF MANIFEST FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        stop(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    total = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def spef_note(path):
    """The leading comment lines of a SPEF, which must say whether the fill is included."""
    lines = []
    with path.open() as handle:
        for line in handle:
            if not line.startswith("//"):
                break
            lines.append(line[2:].strip())
    if not any("fill" in line for line in lines):
        stop(f"{path} has no header comment that says whether the metal fill is included")
    return ", ".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Sizes, checksums and origin of a hand-off folder.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--file", nargs=2, action="append", default=[], metavar=("NAME", "TARGET"),
                        help="a file of the folder, by its source path or name, and the make target that writes it")
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
    listed = {}
    for name, target in arguments.file:
        path = folder / Path(name).name
        if not path.is_file():
            stop(f"no file {path}")
        if path.name in listed:
            stop(f"{path.name} is listed twice")
        listed[path.name] = target
    unlisted = sorted(path.name for path in folder.iterdir() if path.name not in listed and path.name != Path(arguments.out).name)
    if unlisted:
        stop(f"{folder} holds files that the manifest does not list: {' '.join(unlisted)}")

    lines = [f"# hand-off of {folder.name}, written by scripts/handoff_manifest.py; not edited by hand",
             f"commit {commit}"]
    if changed:
        lines.append(f"tree dirty: {len(changed)} paths differ from the commit: {' '.join(changed)}")
    else:
        lines.append("tree clean")
    lines.append("")
    lines.append(f"{'file':<28} {'bytes':>11}  {'sha256':<64}  target")
    notes = []
    for name, target in sorted(listed.items()):
        path = folder / name
        lines.append(f"{name:<28} {path.stat().st_size:>11}  {sha256(path)}  {target}")
        if path.suffix == ".spef":
            notes.append(f"{name}: {spef_note(path)}")
    if notes:
        lines += ["", "parasitics, as their headers say:"] + [f"  {note}" for note in notes]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"{arguments.out}: {len(listed)} files, commit {commit[:12]}{', tree dirty' if changed else ''}")
    return 0


sys.exit(main())
