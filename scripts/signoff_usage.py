"""Wall time and peak memory of each level's sign-off run, from LEVEL.usage.json."""

import json
import os
import sys


def main():
    folder, levels = sys.argv[1], sys.argv[2:]
    print(f"{'level':<18} {'wall':>8} {'peak':>9}  run")
    for level in levels:
        usage_path = os.path.join(folder, f"{level}.usage.json")
        reuse_path = os.path.join(folder, f"{level}.reuse.log")
        if not os.path.exists(usage_path):
            print(f"{level:<18} {'-':>8} {'-':>9}  no run measured")
            continue
        with open(usage_path) as handle:
            usage = json.load(handle)
        reused = os.path.exists(reuse_path) and os.path.getmtime(reuse_path) > os.path.getmtime(usage_path) \
            and "passed on the same" in open(reuse_path).read()
        note = f"reused the run of {usage['started']}" if reused else f"started {usage['started']}, exit {usage['exit']}"
        print(f"{level:<18} {usage['wall_s'] / 60:>6.1f} m {usage['peak_gib']:>6.1f} GiB  {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
