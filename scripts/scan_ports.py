"""Write the cluster's scan ports by clock into its constraints.

Each port's clock follows from the chain lists of both levels' flow settings
(SCAN_CHAINS) and the slices of scan_in that the cluster's RTL gives each
engine. --check exits 1 where a constraint file's list is not the one written
here, so that a changed chain count can't leave the constraints behind.
"""

import argparse
import re
import sys

LINE = re.compile(r"^set scan_ports .*$", re.M)


def chain_list(config):
    with open(config) as handle:
        text = handle.read()
    match = re.search(r"^export SCAN_CHAINS\s*=\s*(.+)$", text, re.M)
    if not match:
        raise SystemExit(f"scan_ports: no SCAN_CHAINS in {config}")
    tokens = re.findall(r"\{[^}]*\}|\S+", match.group(1))
    chains = {}
    for clock, numbers in zip(tokens[0::2], tokens[1::2]):
        chains[clock] = [int(number) for number in numbers.strip("{}").split()]
    return chains


def engine_slices(rtl):
    with open(rtl) as handle:
        text = handle.read()
    return [(int(low), int(high)) for high, low in re.findall(r"\.scan_in\s*\(\s*scan_in\[(\d+):(\d+)\]\s*\)", text)]


def scan_ports(engine_config, cluster_config, rtl):
    engine = chain_list(engine_config)
    ports = {clock: list(numbers) for clock, numbers in chain_list(cluster_config).items()}
    slices = engine_slices(rtl)
    if not slices:
        raise SystemExit(f"scan_ports: no engine takes a slice of scan_in in {rtl}")
    engine_width = sum(len(numbers) for numbers in engine.values())
    for low, high in slices:
        if high - low + 1 != engine_width:
            raise SystemExit(f"scan_ports: an engine takes scan_in[{high}:{low}], but its flow stitches {engine_width} chains")
        for clock, numbers in engine.items():
            ports.setdefault(clock, []).extend(low + number for number in numbers)
    every = sorted(number for numbers in ports.values() for number in numbers)
    if every != list(range(len(every))):
        raise SystemExit(f"scan_ports: the chains {every} do not fill scan_in[{len(every) - 1}:0] once each")
    return "set scan_ports {" + " ".join(f"{clock} {{{' '.join(map(str, sorted(numbers)))}}}" for clock, numbers in ports.items()) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine-config", required=True)
    parser.add_argument("--cluster-config", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--check", action="store_true")
    parser.add_argument("sdc", nargs="+")
    arguments = parser.parse_args()

    line = scan_ports(arguments.engine_config, arguments.cluster_config, arguments.rtl)
    stale = 0
    for path in arguments.sdc:
        with open(path) as handle:
            text = handle.read()
        found = LINE.findall(text)
        if len(found) != 1:
            print(f"scan_ports: {path} has {len(found)} lines 'set scan_ports', not one")
            stale += 1
        elif found[0] != line:
            if arguments.check:
                print(f"scan_ports: {path} holds '{found[0]}', the flow stitches '{line}'")
                stale += 1
            else:
                with open(path, "w") as handle:
                    handle.write(LINE.sub(line, text))
                print(f"scan_ports: {path} written")
        else:
            print(f"scan_ports: {path} is current")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
