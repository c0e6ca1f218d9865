#!/usr/bin/env python3
"""Gather the hand-off views listed in scripts/handoff.list and write their manifest."""
import argparse
import hashlib
import json
import pathlib
import shutil
import subprocess
import sys


def fail(message):
    sys.exit(f"FAIL handoff: {message}")


def read_list(path, folders):
    entries = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) < 4:
            fail(f"{path}:{number}: cannot parse '{line.strip()}'")
        destination, source, target = words[:3]
        origin = " ".join(words[3:])
        try:
            source = source.format(**folders)
        except KeyError as error:
            fail(f"{path}:{number}: unknown folder {error}")
        entries.append((destination, pathlib.Path(source), target, origin))
    if not entries:
        fail(f"{path} lists no file")
    return entries


def verdict(report):
    if not report.is_file():
        fail(f"no sign-off report {report}")
    data = json.loads(report.read_text())
    return data.get("name", report.parent.name), data["verdict"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="name of the hand-off run")
    parser.add_argument("--folder", action="append", default=[], help="NAME=PATH for the list's {NAME}")
    parser.add_argument("--report", action="append", default=[], help="sign-off report.json of a level")
    args = parser.parse_args()

    folders = dict(item.split("=", 1) for item in args.folder)
    folders["handoff"] = args.out
    out = pathlib.Path(args.out)
    entries = read_list(args.list, folders)

    missing = [str(source) for _, source, _, _ in entries if not source.is_file()]
    if missing:
        fail("missing " + ", ".join(missing))
    empty = [str(source) for _, source, _, _ in entries if source.stat().st_size == 0]
    if empty:
        fail("empty " + ", ".join(empty))

    commit = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True).stdout.strip()
    if not commit:
        fail("not in a git checkout")

    rows = []
    for destination, source, target, origin in entries:
        path = out / destination
        path.parent.mkdir(parents=True, exist_ok=True)
        if source.resolve() != path.resolve():
            shutil.copyfile(source, path)
        digest = hashlib.sha256(path.read_bytes()).hexdigest()[:16]
        rows.append((destination, path.stat().st_size, digest, target, origin))

    listed = {row[0] for row in rows}
    extra = sorted(str(path.relative_to(out)) for path in out.rglob("*")
                   if path.is_file() and path.name != "MANIFEST.rst" and str(path.relative_to(out)) not in listed)
    if extra:
        fail("files not in the list: " + ", ".join(extra))

    lines = ["Hand-off manifest", "=================", ""]
    lines.append(f"Run {args.run}, from commit {commit}{' with local changes' if changed else ''}, "
                 "written by scripts/handoff_manifest.py from scripts/handoff.list.")
    for report in args.report:
        name, result = verdict(pathlib.Path(report))
        lines.append(f"Sign-off of {name} in this build: {result}.")
    lines += ["", ".. list-table::", "   :header-rows: 1", "",
              "   * - File", "     - Bytes", "     - SHA-256 (first 16)", "     - Make target", "     - Produced by"]
    for destination, size, digest, target, origin in rows:
        lines += [f"   * - {destination}", f"     - {size}", f"     - {digest}", f"     - {target}", f"     - {origin}"]
    (out / "MANIFEST.rst").write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(rows)} files in {out}, manifest {out / 'MANIFEST.rst'}")


if __name__ == "__main__":
    main()
