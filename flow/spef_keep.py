#!/usr/bin/env python3
# SPEF net filter
#
# spef_keep.py SPEF_IN NAMES SPEF_OUT [ESTIMATE_SPEF ESTIMATE_NAMES]
#
# Copies the nets of SPEF_IN that NAMES lists into SPEF_OUT. With ESTIMATE_SPEF, the nets that ESTIMATE_NAMES
# lists are added from it (a SPEF written by estimate_parasitics -spef_file), their values scaled to SPEF_IN's
# units. OpenSTA drops every parasitic of a corner when it reads a SPEF for it, so the extracted and the
# estimated nets must come in one file.

import sys

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6, "F": 1.0, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def read_names(path):
    with open(path) as names:
        return {line.strip().replace("\\", "") for line in names if line.strip()}


def read_units(path):
    units = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) == 3 and fields[0] in ("*C_UNIT", "*R_UNIT"):
                units[fields[0]] = float(fields[1]) * UNITS[fields[2].upper()]
            if line.startswith("*D_NET") or line.startswith("*NAME_MAP"):
                break
    if set(units) != {"*C_UNIT", "*R_UNIT"}:
        sys.exit(f"spef_keep: no C and R units in {path}")
    return units


def add_estimates(spef_out, units, estimate_spef, names_file):
    wanted = read_names(names_file)
    scale = {key: value / units[key] for key, value in read_units(estimate_spef).items()}
    added = 0
    section = ""
    copying = False
    with open(estimate_spef) as source, open(spef_out, "a") as target:
        for line in source:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"spef_keep: cannot read '{line.strip()}' in {estimate_spef}")
                copying = fields[1].replace("\\", "") in wanted
                if copying:
                    added += 1
                    line = f"*D_NET {fields[1]} {float(fields[2]) * scale['*C_UNIT']:.6g}\n"
                section = ""
            elif copying and line.startswith("*"):
                section = line.split()[0]
            elif copying and section in ("*CAP", "*RES") and line.strip():
                fields = line.split()
                factor = scale["*C_UNIT"] if section == "*CAP" else scale["*R_UNIT"]
                try:
                    fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                except ValueError:
                    sys.exit(f"spef_keep: cannot read '{line.strip()}' in {estimate_spef}")
                line = " ".join(fields) + "\n"
            if copying:
                target.write(line)
                if line.startswith("*END"):
                    copying = False
    missing = len(wanted) - added
    if missing:
        sys.exit(f"spef_keep: {missing} nets of {names_file} not in {estimate_spef}")
    return added


def main():
    if len(sys.argv) not in (4, 6):
        sys.exit("usage: spef_keep.py SPEF_IN NAMES SPEF_OUT [ESTIMATE_SPEF ESTIMATE_NAMES]")
    spef_in, names_file, spef_out = sys.argv[1:4]
    keep = read_names(names_file)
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
    added = 0
    if len(sys.argv) == 6:
        added = add_estimates(spef_out, read_units(spef_in), sys.argv[4], sys.argv[5])
    print(f"spef_keep: {kept} nets kept, {dropped} left out, {added} added from estimates")


main()
