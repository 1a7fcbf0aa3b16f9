"""Run a command and write its wall time and the peak memory of its process tree.

The peak is the largest sum of proportional resident memory (PSS, so that
shared pages count once) over the command and every process below it,
sampled every two seconds, so a short spike between two samples can be missed.
"""

import argparse
import json
import os
import subprocess
import sys
import time


def children_table():
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
    return children


def resident_kib(pid):
    try:
        with open(f"/proc/{pid}/smaps_rollup") as handle:
            for line in handle:
                if line.startswith("Pss:"):
                    return int(line.split()[1])
    except OSError:
        pass
    return 0


def tree_kib(root):
    children = children_table()
    total = 0
    pending = [root]
    while pending:
        pid = pending.pop()
        total += resident_kib(pid)
        pending.extend(children.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="JSON file for the figures")
    parser.add_argument("--name", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command

    start = time.time()
    process = subprocess.Popen(command)
    peak = 0
    while process.poll() is None:
        peak = max(peak, tree_kib(process.pid))
        time.sleep(2)
    wall = time.time() - start

    figures = {
        "name": arguments.name,
        "command": command,
        "exit": process.returncode,
        "wall_s": round(wall, 1),
        "peak_gib": round(peak / 1048576, 2),
        "started": time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(start)),
    }
    with open(arguments.out, "w") as handle:
        json.dump(figures, handle, indent=1)
    print(f"measure: {arguments.name} took {wall / 60:.1f} min, peak {figures['peak_gib']} GiB", file=sys.stderr)
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
