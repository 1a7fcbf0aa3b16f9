"""Cells that the ECO removed, added, moved or resized, from the base and ECO DEFs.

Prints the names for the ECO configuration's frozen.except: each removed or moved cell,
with the ECO's own registers given by pattern.
"""
import argparse
import re

SKIPPED = re.compile(r"(TAP|FILLER|DECAP|FILL|PHY)")
ECO_REGISTERS = re.compile(r"u_context_store\.active_spare|u_rule_tracker\.fired")


def components(path):
    cells = {}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match is None:
                raise SystemExit(f"unread component line in {path}: {line.strip()}")
            cells[match.group(1)] = (match.group(2), match.group(3, 4, 5))
    if not cells:
        raise SystemExit(f"no components in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    args = parser.parse_args()
    base = components(args.base)
    eco = components(args.eco)
    kept = [name for name in base if not SKIPPED.match(name)]
    removed = [name for name in kept if name not in eco]
    added = [name for name in eco if name not in base and not SKIPPED.match(name)]
    moved = [name for name in kept if name in eco and base[name][1] != eco[name][1]]
    resized = [name for name in kept if name in eco and base[name][0] != eco[name][0]]
    print(f"# removed {len(removed)}, added {len(added)}, moved {len(moved)}, resized {len(resized)}")
    listed = [name for name in removed + moved if not ECO_REGISTERS.match(name)]
    print(", ".join(f'"{name}"' for name in listed))


if __name__ == "__main__":
    main()
