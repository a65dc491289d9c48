"""Spare picture DEF of xtc"""
import re
import sys

source_path, output_path = sys.argv[1], sys.argv[2]

# Keep the RAMs, spare cells, spare flops of the ring and test clocks and the revision groups, and drop the nets,
# so that a picture shows where the spares lie
keep = re.compile(r"^\s*- (spare_\d+_\w+|spare_(ring|tap)_\d+_(flop|tie_low)|u_ring\.g_metal_revision\\\[\d\\\]\.u_bit\.u_(high|low|buffer)|\S+\.u_macro) ")

with open(source_path) as source, open(output_path, "w") as output:
    section = None
    entry = []
    kept = 0
    for line in source:
        match = re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS)\s+(\d+)\s*;", line)
        if match:
            section = match.group(1)
            if section in ("NETS", "SPECIALNETS"):
                continue
            if section == "COMPONENTS":
                entries = []
                continue
        if section in ("NETS", "SPECIALNETS"):
            if line.startswith("END " + section):
                section = None
            continue
        if section == "COMPONENTS":
            if line.startswith("END COMPONENTS"):
                output.write(f"COMPONENTS {len(entries)} ;\n")
                output.writelines(entries)
                output.write(line)
                kept = len(entries)
                section = None
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                if keep.match(entry[0]):
                    entries.append("".join(entry))
                entry = []
            continue
        output.write(line)

if kept == 0:
    sys.exit(f"spare picture: no spare cells in {source_path}")
print(f"spare picture: {kept} components kept in {output_path}")
