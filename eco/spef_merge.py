import re
import sys

extracted, estimated, names_file, target = sys.argv[1:5]
with open(names_file) as handle:
    wanted = {line.strip().replace("\\", "") for line in handle if line.strip()}

SCALE = {"PS": 1e-12, "NS": 1e-9, "FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}


def units(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\*(C|R)_UNIT\s+(\S+)\s+(\S+)", line)
            if match:
                found[match.group(1)] = float(match.group(2)) * SCALE[match.group(3).upper()]
            if line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                break
    if set(found) != {"C", "R"}:
        sys.exit(f"spef_merge: {path} states no capacitance or resistance unit")
    return found


# The estimate names its nets directly and has its own units, so its values are scaled to the extraction's.
target_units = units(extracted)
source_units = units(estimated)
cap_scale = source_units["C"] / target_units["C"]
res_scale = source_units["R"] / target_units["R"]

blocks = []
section = None
keeping = False
with open(estimated) as handle:
    for line in handle:
        words = line.split()
        if words[:1] == ["*D_NET"]:
            keeping = words[1].replace("\\", "") in wanted
            if keeping:
                blocks.append(f"*D_NET {words[1]} {float(words[2]) * cap_scale:.6g}\n")
            continue
        if not keeping:
            continue
        if words and words[0].startswith("*"):
            section = words[0]
            blocks.append(line)
            if section == "*END":
                blocks.append("\n")
                keeping = False
            continue
        if section in ("*CAP", "*RES") and len(words) >= 3:
            scale = cap_scale if section == "*CAP" else res_scale
            words[-1] = f"{float(words[-1]) * scale:.6g}"
            blocks.append(" ".join(words) + "\n")
        else:
            blocks.append(line)

found = sum(1 for line in blocks if line.startswith("*D_NET"))
if found != len(wanted):
    sys.exit(f"spef_merge: {estimated} holds {found} of the {len(wanted)} listed nets")
with open(target, "w") as out, open(extracted) as handle:
    for line in handle:
        out.write(line)
    out.write("\n")
    out.writelines(blocks)
print(f"spef_merge: {found} estimated nets added")
