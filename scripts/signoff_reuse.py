"""Decide whether a level's last sign-off report still stands.

    signoff_reuse.py stamp CONFIG STAMP [FILE...]  hashes of the configuration and of
                                                   files that the benches read, before a run
    signoff_reuse.py check REPORT STAMP            exit 0 if the report can be reused

A report stands only if it passed whole, every input that it lists still has
the content it recorded, and the configuration, the files that it includes and
the other stamped files are those of the start of that run. The benches read
their test cases at run time, so the report doesn't list them.
"""

import hashlib
import json
import os
import re
import sys


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def configuration_files(config):
    files = [config]
    with open(config) as handle:
        for line in handle:
            match = re.match(r'\s*include\s*=\s*"([^"]+)"', line)
            if match:
                files.extend(configuration_files(match.group(1)))
    return files


def stamp(config, out, extra):
    hashes = {path: digest(path) for path in configuration_files(config) + extra}
    with open(out, "w") as handle:
        json.dump(hashes, handle, indent=1, sort_keys=True)
    return 0


def check(report_path, stamp_path):
    if not os.path.exists(report_path):
        print(f"signoff_reuse: no report {report_path}")
        return 1
    if not os.path.exists(stamp_path):
        print(f"signoff_reuse: no stamp {stamp_path}")
        return 1
    with open(report_path) as handle:
        report = json.load(handle)
    if report.get("verdict") != "PASS" or report.get("not_run"):
        print(f"signoff_reuse: {report_path} is {report.get('verdict')}, not run: {report.get('not_run')}")
        return 1
    with open(stamp_path) as handle:
        recorded = json.load(handle)
    inputs = dict(report.get("inputs", {}))
    if not inputs:
        print(f"signoff_reuse: {report_path} lists no inputs")
        return 1
    inputs.update(recorded)
    for path, expected in sorted(inputs.items()):
        if not os.path.exists(path):
            print(f"signoff_reuse: {path} is gone")
            return 1
        if digest(path) != expected:
            print(f"signoff_reuse: {path} changed since the run")
            return 1
    print(f"signoff_reuse: {report_path} passed on the same {len(inputs)} inputs")
    return 0


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "stamp":
        return stamp(sys.argv[2], sys.argv[3], sys.argv[4:])
    if len(sys.argv) == 4 and sys.argv[1] == "check":
        return check(sys.argv[2], sys.argv[3])
    print(__doc__, file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main())
