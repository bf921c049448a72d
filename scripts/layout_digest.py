#!/usr/bin/env python3
# ==============================================================================
# layout_digest.py : digest of a layout's cells, pins and wiring
# ==============================================================================
"""Digest of a DEF: every component with its master, location and
orientation, every pin with its shapes, and every net with its connections,
routed wires and vias, by SHA-256 in groups.

Components are grouped by their first path level (u_cfg_axi, u_solver, fill
and top-level cells), so a difference is located to a unit. Each net's whole
entry (connections, wires, vias, rules) is hashed on its own, and the nets
are grouped by the first path level of their names, supply nets apart. With
--write the digest is written; with --compare it is read and every group must
match. With --nets OTHER_DEF the nets whose entries differ are listed.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

PLACED = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")


def statements(lines, start, end):
    """The ';'-ended statements between a section's start and end lines."""
    inside = False
    text = []
    for line in lines:
        if line.startswith(start):
            inside = True
            continue
        if inside and line.startswith(end):
            break
        if inside:
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(text)
                text = []
    if not inside:
        raise ValueError(f"no {start.strip()} section")


def component_group(name):
    if "/" in name:
        return name.split("/", 1)[0]
    if name.startswith(("FILLER", "DECAP", "TAP", "PHY_")):
        return "fill and taps"
    return "top level"


def net_group(name):
    name = name.lstrip("\\")
    if "/" in name:
        return "nets " + name.split("/", 1)[0]
    return "nets top level"


def net_hashes(lines, section="NETS "):
    """One SHA-256 a net over its whole entry, blanks normalised."""
    hashes = {}
    end = "END " + section.strip()
    for entry in statements(lines, section, end):
        fields = entry.split()
        if len(fields) < 2 or fields[0] != "-":
            raise ValueError(f"net entry not read: {entry[:80]}")
        hashes[fields[1]] = hashlib.sha256(" ".join(fields).encode()).hexdigest()
    return hashes


def digest(path):
    lines = open(path).read().splitlines()
    groups = defaultdict(list)
    for entry in statements(lines, "COMPONENTS ", "END COMPONENTS"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            raise ValueError(f"component entry not read: {entry[:80]}")
        name, master = fields[1], fields[2]
        place = PLACED.search(entry)
        where = f"{place.group(2)} {place.group(3)} {place.group(4)}" if place else "unplaced"
        groups[component_group(name)].append(f"{name} {master} {where}")
    for entry in statements(lines, "PINS ", "END PINS"):
        fields = entry.split()
        if len(fields) < 2 or fields[0] != "-":
            raise ValueError(f"pin entry not read: {entry[:80]}")
        shapes = re.findall(r"\+ (?:LAYER \S+ \([^)]*\) \([^)]*\)|(?:PLACED|FIXED) \([^)]*\) \w+)", entry)
        groups["pins"].append(f"{fields[1]} {' '.join(shapes)}")
    die = next((line for line in lines if line.startswith("DIEAREA")), None)
    if die is None:
        raise ValueError("no DIEAREA")
    groups["outline"].append(die.strip())
    for name, value in net_hashes(lines).items():
        groups[net_group(name)].append(f"{name} {value}")
    for name, value in net_hashes(lines, "SPECIALNETS ").items():
        groups["supply nets"].append(f"{name} {value}")
    result = {}
    for group, items in groups.items():
        items.sort()
        result[group] = (len(items), hashlib.sha256("\n".join(items).encode()).hexdigest())
    return result


def write(result, path, source):
    with open(path, "w") as out:
        out.write(f"# Layout digest of {source}, written by scripts/layout_digest.py\n")
        out.write("# group, entries, SHA-256 of the sorted entries\n")
        for group in sorted(result):
            count, value = result[group]
            out.write(f"{group:<26} {count:>7} {value}\n")


def read(path):
    result = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        *group, count, value = line.split()
        result[" ".join(group)] = (int(count), value)
    return result


def main():
    parser = argparse.ArgumentParser(description="Digest of a DEF's components, pins and nets.")
    parser.add_argument("def_file")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="DIGEST")
    action.add_argument("--compare", metavar="DIGEST")
    action.add_argument("--nets", metavar="OTHER_DEF", help="list the nets whose entries differ")
    args = parser.parse_args()

    if args.nets:
        try:
            ours = net_hashes(open(args.def_file).read().splitlines())
            theirs = net_hashes(open(args.nets).read().splitlines())
        except (OSError, ValueError) as error:
            print(f"layout digest: FAIL, {error}")
            return 1
        differ = sorted(name for name in set(ours) | set(theirs) if ours.get(name) != theirs.get(name))
        for name in differ:
            state = "only in " + (args.def_file if name not in theirs else args.nets) \
                if name not in ours or name not in theirs else "differs"
            print(f"{name} {state}")
        print(f"layout digest: {len(differ)} of {len(set(ours) | set(theirs))} nets differ")
        return 0

    try:
        result = digest(args.def_file)
        if args.write:
            write(result, args.write, args.def_file)
            print(f"layout digest: {args.write} written, {len(result)} groups")
            return 0
        committed = read(args.compare)
    except (OSError, ValueError) as error:
        print(f"layout digest: FAIL, {error}")
        return 1

    differ = []
    for group in sorted(set(result) | set(committed)):
        if result.get(group) != committed.get(group):
            built = result.get(group, (0, "none"))
            kept = committed.get(group, (0, "none"))
            differ.append(f"  {group}: {built[0]} entries built, {kept[0]} in {args.compare}")
    if differ:
        print(f"layout digest: FAIL, {args.def_file} differs from {args.compare} in {len(differ)} groups")
        print("\n".join(differ))
        return 1
    print(f"layout digest: PASS, {args.def_file} equals {args.compare} in all {len(result)} groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
