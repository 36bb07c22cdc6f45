import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def label(path, roots):
    # paths are written relative to the checkout or the build folder, so that a
    # checkout laid anew elsewhere keeps its keys
    full = os.path.realpath(path)
    for name, root in roots:
        root = os.path.realpath(root)
        if full == root or full.startswith(root + os.sep):
            relative = os.path.relpath(full, root)
            return relative if name == "." else os.path.join(name, relative)
    return full


def manifest(args, roots):
    lines = []
    for stage in args.after:
        key = os.path.join(args.keys, stage + ".key")
        if not os.path.isfile(key):
            raise LookupError(f"stage {stage} has no key in {args.keys}, so it has not finished")
        lines.append(f"after {stage} {digest(key)}")
    for path in args.input:
        if not os.path.isfile(path):
            raise LookupError(f"input {path} is missing")
        lines.append(f"input {label(path, roots)} {digest(path)}")
    for setting in args.setting:
        lines.append("setting " + " ".join(setting.split()))
    return lines


def changes(old, new):
    # the first few entries that differ, by their names
    def names(lines):
        return {" ".join(line.split()[:2]) if not line.startswith("setting") else line: line for line in lines}

    before, after = names(old), names(new)
    found = []
    for name, line in after.items():
        if name not in before:
            found.append(f"new {name}")
        elif before[name] != line:
            found.append(f"changed {name}")
    for name in before:
        if name not in after:
            found.append(f"dropped {name}")
    return found


def check(args):
    roots = [("", args.root)] + [(name, path) for name, path in (entry.split("=", 1) for entry in args.folder)]
    roots = [(name or ".", path) for name, path in roots]
    key = os.path.join(args.keys, args.stage + ".key")
    pending = os.path.join(args.keys, args.stage + ".pending")
    try:
        lines = manifest(args, roots)
    except LookupError as error:
        print(f"FAIL {args.level} {args.stage}: {error}")
        return 1

    missing = [path for path in args.product if not os.path.isfile(path)]
    old = open(key).read().splitlines() if os.path.isfile(key) else None
    if old == lines and not missing:
        print(f"{args.level} {args.stage}: inputs unchanged, kept")
        return 0

    if old is None:
        reason = "no key"
    elif missing:
        reason = "missing " + os.path.basename(missing[0])
    else:
        found = changes(old, lines)
        reason = ", ".join(found[:4]) + (f" and {len(found) - 4} more" if len(found) > 4 else "")
    os.makedirs(args.keys, exist_ok=True)
    if os.path.exists(key):
        os.remove(key)
    with open(pending, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{args.level} {args.stage}: runs ({reason})")
    return 3


def finish(args):
    key = os.path.join(args.keys, args.stage + ".key")
    pending = os.path.join(args.keys, args.stage + ".pending")
    missing = [path for path in args.product if not os.path.isfile(path)]
    if missing:
        print(f"FAIL {args.level} {args.stage}: the stage wrote no {missing[0]}")
        return 1
    if not os.path.isfile(pending):
        print(f"FAIL {args.level} {args.stage}: no pending key in {args.keys}")
        return 1
    os.replace(pending, key)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "done"])
    parser.add_argument("keys")
    parser.add_argument("level")
    parser.add_argument("stage")
    parser.add_argument("--root", default=".")
    parser.add_argument("--folder", action="append", default=[], help="NAME=PATH for paths outside the checkout")
    parser.add_argument("--after", action="append", default=[])
    parser.add_argument("--input", nargs="*", action="extend", default=[])
    parser.add_argument("--product", nargs="*", action="extend", default=[])
    parser.add_argument("--setting", action="append", default=[])
    args = parser.parse_args()
    return check(args) if args.action == "check" else finish(args)


if __name__ == "__main__":
    sys.exit(main())
