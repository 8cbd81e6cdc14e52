"""Copy a SPEF file without the nets named in a list.

Used by the top's ECO: nets whose connections the ECO edits keep their
placement estimate, since the routed SPEF describes their old wires.

usage: spef_filter.py IN.spef OUT.spef NETS.txt
NETS.txt holds one net name a line, as OpenDB names it. Names are compared
with their escape backslashes removed. The script fails if a listed net is
not in the SPEF, or if the SPEF has no name map and no D_NET section.
"""

import sys


def plain(name):
    return name.replace("\\", "")


def main(argv):
    if len(argv) != 4:
        sys.exit("usage: spef_filter.py IN.spef OUT.spef NETS.txt")
    source, target, listing = argv[1:]
    with open(listing) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    with open(source) as handle:
        lines = handle.readlines()

    # Name map: index -> name
    names = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*D_NET") or line.startswith("*PORTS") or line.startswith("*POWER_NETS") \
                    or line.startswith("*GROUND_NETS"):
                break
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = plain(fields[1])

    dropped = set()
    kept_nets = 0
    skipping = False
    out = []
    for line in lines:
        if line.startswith("*D_NET"):
            key = line.split()[1]
            name = names.get(key, plain(key))
            if name in wanted:
                skipping = True
                dropped.add(name)
                continue
            kept_nets += 1
        if skipping:
            if line.startswith("*END"):
                skipping = False
            continue
        out.append(line)
    if skipping:
        sys.exit(f"spef_filter: {source} ends inside a dropped net")
    if kept_nets == 0:
        sys.exit(f"spef_filter: no D_NET section left in {source}")
    missing = sorted(wanted - dropped)
    if missing:
        sys.exit(f"spef_filter: {len(missing)} nets not in {source}: {' '.join(missing[:10])}")
    with open(target, "w") as handle:
        handle.writelines(out)
    print(f"spef_filter: {len(dropped)} nets left out, {kept_nets} kept, written to {target}")


if __name__ == "__main__":
    main(sys.argv)
