#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import shutil
import sys


# A mirrored file is rewritten only when its content differs, so it keeps
# its date across fresh checkouts and make sees nothing new.
def sync(root, mirror, paths):
    changed = 0
    for path in paths:
        source = os.path.join(root, path)
        if not os.path.isfile(source):
            sys.exit(f"stamp: missing input {path}")
        target = os.path.join(mirror, path)
        with open(source, "rb") as handle:
            content = handle.read()
        if os.path.isfile(target):
            with open(target, "rb") as handle:
                if handle.read() == content:
                    continue
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        changed += 1
    print(f"stamp: {len(paths)} inputs, {changed} copied")


def digest(files, settings):
    hasher = hashlib.sha256()
    for path in sorted(files):
        if not os.path.isfile(path):
            sys.exit(f"stamp: missing input {path}")
        hasher.update(path.encode())
        with open(path, "rb") as handle:
            hasher.update(hashlib.sha256(handle.read()).digest())
    for setting in settings:
        hasher.update(setting.encode())
    return hasher.hexdigest()


# ORFS tracks neither hook scripts nor settings, so a stage whose inputs
# changed loses its results, and make then redoes it and every later stage.
def stage(stamp, results, files, settings):
    value = digest(files, settings)
    old = open(stamp).read().strip() if os.path.isfile(stamp) else ""
    if value == old:
        print(f"stamp: {os.path.basename(stamp)} unchanged")
        return
    removed = 0
    for pattern in results:
        for path in glob.glob(pattern):
            os.remove(path)
            removed += 1
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(value + "\n")
    print(f"stamp: {os.path.basename(stamp)} changed, {removed} results removed")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    mirror = commands.add_parser("sync")
    mirror.add_argument("--root", required=True)
    mirror.add_argument("--into", required=True)
    mirror.add_argument("paths", nargs="+")
    check = commands.add_parser("stage")
    check.add_argument("--stamp", required=True)
    check.add_argument("--remove", action="append", default=[])
    check.add_argument("--setting", action="append", default=[])
    check.add_argument("files", nargs="*")
    args = parser.parse_args()
    if args.command == "sync":
        sync(args.root, args.into, args.paths)
    else:
        stage(args.stamp, args.remove, args.files, args.setting)


if __name__ == "__main__":
    main()
