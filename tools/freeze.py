#!/usr/bin/env python3
# Block freeze manifest

import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path, PurePosixPath

ROOT = Path(__file__).resolve().parents[1]
GENERATED_BY = "tools/freeze.py record"

# Files that fix a block's implementation, relative to the repository root
PATTERNS = [
    "blocks/{block}/rtl/**",
    "blocks/{block}/sdc/**",
    "blocks/{block}/flow/**",
    "blocks/{block}/dft/*.json",
    "blocks/{block}/design*.json",
    "signoff/{block}.toml",
    "signoff/{block}_*.toml",
    "signoff/{block}.*.toml",
]
SHARED_FLOW = "flow/**"
NOT_FROZEN = {
    "blocks/{block}/tb/**": "testbench, which checks the block and does not change what is built",
    "blocks/{block}/dft/scan_*.toml": "the stitcher's input configuration (chain ends, cells, hold margin), not part of the block",
    "**/__pycache__/**": "byte code that Python writes beside its sources",
    "**/*~": "editor backup",
    "**/.*.sw?": "editor swap file",
    "**/#*#": "editor autosave",
    "**/.#*": "editor lock file",
}
REQUIRED_KEYS = ("generated_by", "block", "version", "versions", "patterns", "not_frozen", "files")


class FreezeError(Exception):
    pass


def pattern_regex(pattern):
    # Glob to regex: ** spans folders, * and ? stay inside one path segment.
    text = ""
    index = 0
    while index < len(pattern):
        if pattern.startswith("**/", index):
            text += "(?:.*/)?"
            index += 3
        elif pattern.startswith("**", index):
            text += ".*"
            index += 2
        elif pattern[index] == "*":
            text += "[^/]*"
            index += 1
        elif pattern[index] == "?":
            text += "[^/]"
            index += 1
        else:
            text += re.escape(pattern[index])
            index += 1
    return re.compile(text + r"\Z")


def expand(block, root=ROOT):
    patterns = [p.format(block=block) for p in PATTERNS]
    # A block whose settings take the shared hooks freezes them too
    settings = root / "blocks" / block / "flow" / "config.mk"
    if settings.exists() and "BLOCK_FLOW_DIR" in settings.read_text():
        patterns.append(SHARED_FLOW)
    not_frozen = {p.format(block=block): reason for p, reason in NOT_FROZEN.items()}
    return patterns, not_frozen


def fixed_prefix(pattern):
    parts = []
    for part in PurePosixPath(pattern).parts:
        if any(sign in part for sign in "*?["):
            break
        parts.append(part)
    return "/".join(parts)


def frozen_files(root, block):
    patterns, not_frozen = expand(block, root)
    wanted = [pattern_regex(p) for p in patterns]
    unwanted = [pattern_regex(p) for p in not_frozen]
    found = set()
    for pattern in patterns:
        start = root / fixed_prefix(pattern)
        if start.is_file():
            candidates = [start]
        elif start.is_dir():
            candidates = [Path(folder) / name for folder, _, names in os.walk(start) for name in names]
        else:
            continue
        for path in candidates:
            if not path.is_file():
                continue
            relative = path.relative_to(root).as_posix()
            if any(r.match(relative) for r in wanted) and not any(r.match(relative) for r in unwanted):
                found.add(relative)
    return sorted(found)


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def list_sha256(files):
    # Hash over the file list in sha256sum's own line format, sorted by path.
    text = "".join(f"{files[path]}  {path}\n" for path in sorted(files))
    return hashlib.sha256(text.encode()).hexdigest()


def measure(root, block):
    paths = frozen_files(root, block)
    if not paths:
        raise FreezeError(f"no frozen file found for block {block} under {root}")
    return {path: file_sha256(root / path) for path in paths}


def manifest_path(root, block):
    return root / "blocks" / block / "freeze.json"


def read_manifest(root, block):
    path = manifest_path(root, block)
    if not path.exists():
        raise FreezeError(f"no {path.relative_to(root).as_posix()}; record the block first (tools/freeze.py record)")
    try:
        manifest = json.loads(path.read_text())
    except (OSError, UnicodeDecodeError, ValueError) as error:
        raise FreezeError(f"{path.relative_to(root).as_posix()} is not readable JSON: {error}") from None
    if not isinstance(manifest, dict):
        raise FreezeError(f"{path.relative_to(root).as_posix()} holds no JSON object")
    missing = [key for key in REQUIRED_KEYS if key not in manifest]
    if missing:
        raise FreezeError(f"{path.relative_to(root).as_posix()} has no {', '.join(missing)}")

    # check the record's own consistency
    if manifest["generated_by"] != GENERATED_BY:
        raise FreezeError(f"generated_by is {manifest['generated_by']!r}, not {GENERATED_BY!r}")
    if manifest["block"] != block:
        raise FreezeError(f"the record is of block {manifest['block']!r}, not {block!r}")
    version, versions, files = manifest["version"], manifest["versions"], manifest["files"]
    if not isinstance(version, int) or version < 1:
        raise FreezeError(f"version {version!r} is not a positive whole number")
    if not isinstance(files, dict) or not files:
        raise FreezeError("the record lists no frozen file")
    if not isinstance(versions, list) or not versions or not all(isinstance(v, dict) for v in versions):
        raise FreezeError("versions is not a list of records")
    numbers = [entry.get("version") for entry in versions]
    if numbers != list(range(1, version + 1)):
        raise FreezeError(f"versions {numbers} do not run from 1 to {version}")
    if versions[-1].get("files_sha256") != list_sha256(files):
        raise FreezeError(f"the file list does not match the hash recorded for version {version}")
    return manifest


def record(root, block, note):
    path = manifest_path(root, block)
    patterns, not_frozen = expand(block, root)
    versions = []
    if path.exists():
        previous = read_manifest(root, block)
        versions = previous["versions"]
        print(f"freeze: {block} is at version {previous['version']}, {len(previous['files'])} files")
    files = measure(root, block)
    if versions and previous["files"] == files and previous["patterns"] == patterns:
        raise FreezeError(f"nothing changed since version {previous['version']}; no new version recorded")

    version = len(versions) + 1
    versions = versions + [{"version": version, "note": note, "file_count": len(files),
                            "files_sha256": list_sha256(files)}]
    manifest = {"generated_by": GENERATED_BY, "block": block, "version": version, "versions": versions,
                "patterns": patterns, "not_frozen": not_frozen, "files": files}
    path.write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"freeze: recorded {block} version {version}, {len(files)} files in {path.relative_to(root).as_posix()}")


def check(root, block):
    manifest = read_manifest(root, block)
    version = manifest["version"]
    patterns, _ = expand(block, root)
    if manifest["patterns"] != patterns:
        raise FreezeError(f"the frozen patterns differ from version {version}'s; record a new version "
                          "with new figures (tools/freeze.py record)")
    print(f"freeze: checking {block} against version {version}, {len(manifest['files'])} files")
    now = measure(root, block)
    before = manifest["files"]

    # compare file by file
    differ = []
    for path in sorted(set(before) | set(now)):
        if path not in now:
            differ.append(f"removed: {path}")
        elif path not in before:
            differ.append(f"added: {path}")
        elif before[path] != now[path]:
            differ.append(f"changed: {path}")
    for line in differ:
        print(line)
    if differ:
        print(f"freeze: FAIL, {len(differ)} files differ from version {version}; "
              "record a new version with new figures (tools/freeze.py record)")
        return 1
    print(f"freeze: {block} version {version}, {len(now)} files match")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="freeze", description="Record or check the frozen files of a block.")
    parser.add_argument("command", choices=["record", "check"])
    parser.add_argument("--block", required=True)
    parser.add_argument("--note", help="what this version is (record)")
    parser.add_argument("--root", default=str(ROOT), help="repository root (default: this script's)")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    if not (root / "blocks" / args.block).is_dir():
        print(f"freeze: FAIL, no block folder blocks/{args.block} under {root}")
        return 1
    try:
        if args.command == "record":
            if not args.note or not args.note.strip():
                parser.error("record needs --note")
            record(root, args.block, args.note.strip())
            return 0
        return check(root, args.block)
    except FreezeError as error:
        print(f"freeze: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
