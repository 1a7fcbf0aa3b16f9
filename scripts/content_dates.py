"""Keep each committed file's date for as long as its content stays the same.

A new checkout dates every file to the moment it was written, which would make
every stage of the flow look out of date. The first date seen for each content
is kept in a table in the build folder, and a file whose content is in the
table gets that date back, so make redoes a stage only when the content of an
input changed.
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def tracked_files(root):
    result = subprocess.run(["git", "-C", root, "ls-files", "-z"], capture_output=True)
    if result.returncode != 0:
        return None
    return [name for name in result.stdout.decode().split("\0") if name]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    names = tracked_files(arguments.root)
    if names is None:
        print("content_dates: not a git checkout, dates left as they are", file=sys.stderr)
        return 0

    table = {}
    if os.path.exists(arguments.table):
        with open(arguments.table) as handle:
            table = json.load(handle)

    restored = 0
    recorded = 0
    for name in names:
        path = os.path.join(arguments.root, name)
        if not os.path.isfile(path) or os.path.islink(path):
            continue
        content = digest(path)
        entry = table.get(name)
        if entry and entry[0] == content:
            if os.stat(path).st_mtime_ns != entry[1]:
                os.utime(path, ns=(entry[1], entry[1]))
                restored += 1
        else:
            table[name] = [content, os.stat(path).st_mtime_ns]
            recorded += 1

    os.makedirs(os.path.dirname(os.path.abspath(arguments.table)), exist_ok=True)
    partial = arguments.table + ".partial"
    with open(partial, "w") as handle:
        json.dump(table, handle, indent=0, sort_keys=True)
    os.replace(partial, arguments.table)
    if restored or recorded:
        print(f"content_dates: {restored} dates restored, {recorded} new contents", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
