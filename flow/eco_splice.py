"""Puts the routes of the ECO's nets into the edited DEF, whose other nets keep the base's wires."""

import sys


def net_entries(lines):
    """Index of each entry of the NETS section: name -> (first line, line after it)."""
    entries = {}
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    end = lines.index("END NETS\n", start)
    name = None
    for index in range(start + 1, end):
        words = lines[index].split()
        if words and words[0] == "-":
            if name:
                entries[name] = (first, index)
            name = words[1]
            first = index
    if name:
        entries[name] = (first, end)
    return entries


edited_path, routed_path, names_path, out_path = sys.argv[1:5]
edited = open(edited_path).readlines()
routed = open(routed_path).readlines()
names = set()
for path in names_path.split(","):
    names.update(line.strip() for line in open(path) if line.strip())

edited_entries = net_entries(edited)
routed_entries = net_entries(routed)
missing = sorted(name for name in names if name not in edited_entries or name not in routed_entries)
if missing:
    sys.exit(f"ECO splice: nets missing from a DEF: {' '.join(missing[:10])}")
result = []
position = 0
for name, (first, after) in sorted(edited_entries.items(), key=lambda item: item[1][0]):
    result.extend(edited[position:first])
    if name in names:
        result.extend(routed[slice(*routed_entries[name])])
    else:
        result.extend(edited[first:after])
    position = after
result.extend(edited[position:])
open(out_path, "w").writelines(result)
print(f"ECO splice: {len(names)} nets with the ECO's routes, {len(edited_entries) - len(names)} with the base's")
