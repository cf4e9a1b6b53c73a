"""Puts the routed entries of the change's nets into the patched DEF, leaving every other line as it was."""
import argparse
import sys


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by net name."""
    entries = {}
    inside = False
    start = name = None
    for number, line in enumerate(lines):
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if not inside:
            continue
        if text.startswith("END NETS"):
            break
        if name is None and text.startswith("- "):
            name = text.split()[1]
            start = number
        if name is not None and text.endswith(";"):
            entries[name] = (start, number + 1)
            name = None
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("output")
    arguments = parser.parse_args()

    patched = open(arguments.patched).read().split("\n")
    routed = open(arguments.routed).read().split("\n")
    names = open(arguments.nets).read().split()
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    replacements = []
    for name in names:
        if name not in patched_entries or name not in routed_entries:
            sys.exit(f"splice_nets: net {name} is missing from {arguments.patched} or {arguments.routed}")
        start, end = routed_entries[name]
        entry = routed[start:end]
        if not any("ROUTED" in line for line in entry):
            sys.exit(f"splice_nets: net {name} was not routed")
        replacements.append((patched_entries[name], entry))

    for (start, end), entry in sorted(replacements, reverse=True):
        patched[start:end] = entry
    with open(arguments.output, "w") as output:
        output.write("\n".join(patched))
    print(f"splice_nets: {len(replacements)} nets spliced into {arguments.output}")


if __name__ == "__main__":
    main()
