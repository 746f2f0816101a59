#!/usr/bin/env python3
"""Flow stage with a content stamp"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time


def file_digest(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
    except FileNotFoundError:
        return "missing"
    return digest.hexdigest()


def content_stamp(stamps, after, files, settings):
    digest = hashlib.sha256()
    if after:
        with open(os.path.join(stamps, f"{after}.sha256")) as handle:
            digest.update(f"after {handle.read().strip()}\n".encode())
    for path in files:
        digest.update(f"file {os.path.relpath(path)} {file_digest(path)}\n".encode())
    for setting in settings:
        digest.update(f"setting {' '.join(setting.split())}\n".encode())
    return digest.hexdigest()


def used_sources(rtlil, sources):
    modules = set()
    with open(rtlil) as handle:
        for line in handle:
            # A module specialised for a parameter is named $paramod\NAME\PARAM=VALUE
            match = re.match(r"module (?:\\|\$paramod\\)([A-Za-z_][A-Za-z0-9_$]*)", line)
            if match:
                modules.add(match.group(1))
    used = []
    headers = set()
    pattern = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)
    include = re.compile(r'^\s*`include\s+"([^"]+)"', re.M)
    for path in sources:
        with open(path, errors="replace") as handle:
            text = handle.read()
        if set(pattern.findall(text)) & modules:
            used.append(path)
            for name in include.findall(text):
                header = os.path.join(os.path.dirname(path), name)
                if os.path.exists(header):
                    headers.add(header)

    # Hash the headers that the used sources include, such as the size defines
    return used + sorted(headers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--after", default="")
    parser.add_argument("--output", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--sources", nargs="*", default=[])
    parser.add_argument("--record", default="")
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("--force", action="store_true")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    tag = f"[{args.block} {args.stage}]"
    stamps = os.path.join(args.work, "stamps")
    os.makedirs(stamps, exist_ok=True)
    stamp_path = os.path.join(stamps, f"{args.stage}.sha256")
    list_path = os.path.join(stamps, f"{args.stage}.sources")

    # Hash only the sources that the last run used, when it left a list.
    # Paths are kept relative to the project, so that a clone elsewhere that
    # shares build/ finds the same stamps.
    args.sources = [os.path.relpath(path) for path in args.sources]
    args.inputs = [os.path.relpath(path) for path in args.inputs]
    sources = sorted(args.sources)
    if os.path.exists(list_path):
        with open(list_path) as handle:
            recorded = [line.strip() for line in handle if line.strip()]
        if recorded and {path for path in recorded if not path.endswith(".vh")} <= set(sources):
            sources = recorded

    if args.after and not os.path.exists(os.path.join(stamps, f"{args.after}.sha256")):
        print(f"{tag} stage {args.after} has no stamp, run it first", flush=True)
        return 1
    inputs = sorted(set(args.inputs))
    stamp = content_stamp(stamps, args.after, inputs + sources, args.setting)

    old = ""
    if os.path.exists(stamp_path):
        with open(stamp_path) as handle:
            old = handle.read().strip()
    if not args.force and old == stamp and os.path.exists(args.output):
        print(f"{tag} inputs unchanged ({stamp[:12]}), skipped", flush=True)
        return 0

    reason = "forced" if args.force else ("no database" if not os.path.exists(args.output)
                                          else "inputs changed")
    print(f"{tag} running ({reason})", flush=True)
    if os.path.exists(stamp_path):
        os.remove(stamp_path)
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    start = time.time()
    result = subprocess.run(command)
    minutes, seconds = divmod(int(time.time() - start), 60)
    if result.returncode != 0:
        print(f"{tag} FAILED after {minutes}m{seconds:02d}s (exit {result.returncode})", flush=True)
        return result.returncode
    if not os.path.exists(args.output):
        print(f"{tag} FAILED: {args.output} was not written", flush=True)
        return 1

    # Record which sources the block really uses
    if args.record and os.path.exists(args.record):
        used = used_sources(args.record, sorted(args.sources))
        with open(list_path, "w") as handle:
            handle.write("".join(f"{path}\n" for path in used))
        print(f"{tag} {len(used)} of {len(args.sources)} source files in use", flush=True)
        stamp = content_stamp(stamps, args.after, inputs + used, args.setting)

    with open(stamp_path, "w") as handle:
        handle.write(stamp + "\n")
    print(f"{tag} done in {minutes}m{seconds:02d}s ({stamp[:12]})", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
