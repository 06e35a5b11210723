"""Copy a SPEF without the first internal net that has a driver and a load.

Prints the dropped net's name. Flat timing must then fail on the copy.
"""
import re
import sys


def main(source, target):
    with open(source) as file:
        lines = file.read().split("\n")

    names = {}
    for line in lines:
        match = re.match(r"^(\*\d+) (\S+)$", line)
        if match:
            names[match.group(1)] = match.group(2)
        elif line.startswith("*PORTS") or line.startswith("*D_NET"):
            break

    # the first net of the netlist's own naming that drives a cell pin in the block
    dropped = None
    start = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET "):
            start = number
            net = line.split()[1]
            name = names.get(net, net)
            directions = set()
        elif start is not None and line.startswith("*I "):
            directions.add(line.split()[2])
        elif start is not None and line.startswith("*END"):
            if dropped is None and re.fullmatch(r"_\d+_", name) and directions == {"I", "O"}:
                dropped = (start, number, name)
            start = None
    if dropped is None:
        sys.exit(f"{source}: no internal net with a driver and a load")

    first, last, name = dropped
    with open(target, "w") as file:
        file.write("\n".join(lines[:first] + lines[last + 1:]))
    print(name)


if __name__ == "__main__":
    main(*sys.argv[1:])
