#!/usr/bin/env python3
# SPEF net filter

import sys


def main():
    spef_in, names_file, spef_out = sys.argv[1:4]
    with open(names_file) as names:
        keep = {line.strip().replace("\\", "") for line in names if line.strip()}
    name_map = {}
    kept = 0
    dropped = 0
    copying = True
    in_map = False
    with open(spef_in) as source, open(spef_out, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    name_map[fields[0]] = fields[1].replace("\\", "")

            # Copy a net's section only when the list names it
            if line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"spef_keep: cannot read '{line.strip()}'")
                name = name_map.get(fields[1], fields[1].replace("\\", ""))
                copying = name in keep
                if copying:
                    kept += 1
                else:
                    dropped += 1
            if copying:
                target.write(line)
            if line.startswith("*END") and not copying:
                copying = True
    if kept == 0:
        sys.exit(f"spef_keep: no net of {names_file} in {spef_in}")
    print(f"spef_keep: {kept} nets kept, {dropped} left out")


main()
