#!/usr/bin/env python3
# ============================================================================
# metal_register_map.py : guard registers paired with their spare flops
# ============================================================================
"""Pairs the page-0 guard's registers with the spare flops that hold them.

Usage: metal_register_map.py map USED PATCH REFERENCE MAP
       metal_register_map.py name MAP NETLIST OUTPUT

map reads the used list of the metal change (a spare instance first on each
line), the gate-level patch and the reference netlist of the revision 1.3
RTL, and writes one line for each guard register: register, spare flop, its
output pin and the polarity of that pin against the register. name writes a
copy of a netlist in which each listed flop carries its register's name.
"""

import re
import sys

# Guard flops by their role in the patch, and the RTL register of each
REGISTERS = {
    "zero_flop_0": "u_host_link.post_page_zero[0]",
    "zero_flop_1": "u_host_link.post_page_zero[1]",
    "drop_flop": "u_page_pools.zero_drop",
}

SPARE_FLOP = re.compile(r"^spare_\d+_flop_\d+$")


def fail(message):
    sys.exit(f"register map: {message}")


# ----------------------------------------------------------------------------
# Map from the used list
# ----------------------------------------------------------------------------
def read_used(path):
    used = []
    for line in open(path):
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            used.append(fields[0])
    if not used:
        fail(f"{path} lists no spare cell")
    return used


def read_patch_flops(path):
    flops = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\w+)\s*\((.*?)\);\s*//\s*(\w+)", re.M)
    for master, name, body, role in pattern.findall(open(path).read()):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^\s\)]+)\s*\)", body))
        if master.startswith(("SDF", "DFF")):
            flops[name] = (role, pins)
    return flops


def reference_has(text, register):
    base, _, index = register.partition("[")
    escaped = re.escape("\\" + base) + r"\s*;" if "." in base else re.escape(base) + r";"
    if not index:
        return re.search(r"^\s*(wire|reg)\s+" + escaped, text, re.M) is not None
    bit = int(index.rstrip("]"))
    for high, low in re.findall(r"^\s*(?:wire|reg)\s+\[(\d+):(\d+)\]\s+" + escaped, text, re.M):
        if min(int(high), int(low)) <= bit <= max(int(high), int(low)):
            return True
    return False


def make_map(used_path, patch_path, reference_path, map_path):
    used = read_used(used_path)
    flops = read_patch_flops(patch_path)
    reference = open(reference_path).read()

    rows = []
    taken = {}
    for name in used:
        if not SPARE_FLOP.match(name):
            continue
        if name not in flops:
            fail(f"used flop {name} is not in {patch_path}")
        role, pins = flops[name]
        if role not in REGISTERS:
            fail(f"used flop {name} has the role {role}, which holds no guard register")
        register = REGISTERS[role]
        if register in taken:
            fail(f"{register} is held by both {taken[register]} and {name}")
        outputs = [pin for pin in ("Q", "QN") if pin in pins]
        if len(outputs) != 1:
            fail(f"{name} drives {len(outputs)} outputs in the patch")
        taken[register] = name
        rows.append((register, name, outputs[0], "inverted" if outputs[0] == "QN" else "same"))

    missing = [register for register in REGISTERS.values() if register not in taken]
    if missing:
        fail(f"no used flop holds {', '.join(missing)}")
    for register, *_ in rows:
        if not reference_has(reference, register):
            fail(f"{register} is not a register of {reference_path}")

    with open(map_path, "w") as out:
        out.write("# register\tspare\tpin\tpolarity\n")
        for row in sorted(rows):
            out.write("\t".join(row) + "\n")
    for row in sorted(rows):
        print(f"register map: {row[0]:32s} {row[1]:18s} {row[2]:3s} {row[3]}")


# ----------------------------------------------------------------------------
# Netlist copy under the registers' names
# ----------------------------------------------------------------------------
def read_map(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or fields[3] not in ("same", "inverted"):
            fail(f"{path} line {number}: register, spare, pin and polarity expected")
        rows.append(fields)
    if not rows:
        fail(f"{path} pairs no register")
    registers = [row[0] for row in rows]
    spares = [row[1] for row in rows]
    if len(set(registers)) != len(registers) or len(set(spares)) != len(spares):
        fail(f"{path} names a register or a spare twice")
    return rows


def name_netlist(map_path, netlist_path, output_path):
    rows = read_map(map_path)
    text = open(netlist_path).read()

    for register, spare, pin, _ in rows:
        instance = re.compile(r"^(\s*\w+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
        found = instance.findall(text)
        if len(found) != 1:
            fail(f"{len(found)} instances named {spare} in {netlist_path}")
        body = text[instance.search(text).end():].split(";", 1)[0]
        if f".{pin}(" not in body.replace(" ", ""):
            fail(f"{spare} has no {pin} connection in {netlist_path}")
        if re.search(r"^\s*\w+\s+" + re.escape("\\" + register) + r"\s", text, re.M):
            fail(f"{netlist_path} already has an instance named {register}")
        text = instance.sub(lambda match: match.group(1) + "\\" + register + " " + match.group(2), text)

    open(output_path, "w").write(text)
    print(f"register map: {len(rows)} spare flops named after their registers in {output_path}")


def main():
    arguments = sys.argv[1:]
    if len(arguments) == 5 and arguments[0] == "map":
        make_map(*arguments[1:])
    elif len(arguments) == 4 and arguments[0] == "name":
        name_netlist(*arguments[1:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
