"""Splice the wiring of an ECO's nets, routed in a scratch session, into the patched layout's DEF."""

import argparse
import re
import sys


def section(lines, name):
    """Index of the first entry line and of the END line of a DEF section."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    if start is None:
        sys.exit(f"eco_splice: no {name} section")
    end = lines.index(f"END {name}\n", start)
    return start + 1, end


def entries(lines, start, end):
    """Entries of a section by name, each as its lines, in order."""
    found = {}
    current = None
    for line in lines[start:end]:
        if current is None:
            words = line.split()
            if not words or words[0] != "-":
                sys.exit(f"eco_splice: unexpected line {line.strip()!r}")
            current = [line]
            name = words[1]
        else:
            current.append(line)
        if line.rstrip().endswith(";"):
            found[name] = current
            current = None
    if current is not None:
        sys.exit("eco_splice: section ends inside an entry")
    return found


def connections(entry):
    """The pins of a net entry, which come before its first option."""
    head = "".join(entry).split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def first_word(line):
    """The first element of a line written as a Tcl list, where a name with
    a backslash comes in braces."""
    return line[1:].split("}", 1)[0] if line.startswith("{") else line.split()[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="patched", required=True, help="patched layout, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="scratch session's DEF with the changed nets routed")
    parser.add_argument("--nets", required=True, help="changed nets, one a line, each name first")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.patched) as file:
        patched = file.readlines()
    with open(args.routed) as file:
        routed = file.readlines()
    with open(args.nets) as file:
        changed = [first_word(line) for line in file if line.strip()]

    routed_nets = entries(routed, *section(routed, "NETS"))
    routed_vias = entries(routed, *section(routed, "VIAS"))
    via_start, via_end = section(patched, "VIAS")
    patched_vias = entries(patched, via_start, via_end)
    net_start, net_end = section(patched, "NETS")
    patched_nets = entries(patched, net_start, net_end)

    # Every changed net must come back with the same pins and with wiring,
    # and no other net may have been routed in the scratch session, where the
    # held nets are listed too, with their wiring under SPECIALNETS.
    for name in changed:
        if name not in routed_nets or name not in patched_nets:
            sys.exit(f"eco_splice: net {name} is missing")
        if connections(routed_nets[name]) != connections(patched_nets[name]):
            sys.exit(f"eco_splice: net {name} has other pins in the scratch session")
        if len(connections(patched_nets[name])) > 1 and "+ ROUTED" not in "".join(routed_nets[name]):
            sys.exit(f"eco_splice: net {name} was not routed")
    extra = sorted(name for name, entry in routed_nets.items()
                   if name not in changed and "+ ROUTED" in "".join(entry))
    if extra:
        sys.exit(f"eco_splice: the scratch session routed other nets: {extra[:5]}")

    # vias that the router made
    new_vias = []
    for name, entry in routed_vias.items():
        if name not in patched_vias:
            new_vias.append(entry)
        elif "".join(entry).split() != "".join(patched_vias[name]).split():
            sys.exit(f"eco_splice: via {name} differs between the two layouts")

    out = patched[:via_start - 1]
    out.append(f"VIAS {len(patched_vias) + len(new_vias)} ;\n")
    out += patched[via_start:via_end]
    for entry in new_vias:
        out += entry
    out += patched[via_end:net_start]
    for name, entry in patched_nets.items():
        out += routed_nets[name] if name in changed else entry
    out += patched[net_end:]
    with open(args.out, "w") as file:
        file.writelines(out)
    print(f"eco_splice: {len(changed)} nets and {len(new_vias)} new vias into {args.out}")


if __name__ == "__main__":
    main()
