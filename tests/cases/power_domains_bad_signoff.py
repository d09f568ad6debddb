# Bad sign-off folders for the power by clock domain, each with a copy of the real folder's power/instances.tsv
# and power/clocks.log: line_cut has one register's line of instances.tsv without its last field,
# instance_renamed that register renamed, total_changed its total_w raised by 0.05 mW, and clocks_missing no
# clocks.log.
# Run as: python3 tests/cases/power_domains_bad_signoff.py SIGNOFF OUT
import os
import shutil
import sys

signoff, out = sys.argv[1:3]
lines = open(os.path.join(signoff, "power", "instances.tsv")).read().split("\n")
registers = [number for number, line in enumerate(lines) if "\tsg13g2_sdfrbpq_" in line]
middle = registers[len(registers) // 2]


def write_case(case, edited, clocks=True):
    power = os.path.join(out, case, "power")
    os.makedirs(power, exist_ok=True)
    open(os.path.join(power, "instances.tsv"), "w").write("\n".join(edited))
    if clocks:
        shutil.copy(os.path.join(signoff, "power", "clocks.log"), power)


cut = list(lines)
cut[middle] = cut[middle].rsplit("\t", 1)[0]
write_case("line_cut", cut)
print(f"line_cut: instances.tsv line {middle + 1} without its total_w")

renamed = list(lines)
fields = renamed[middle].split("\t")
fields[0] += "_renamed"
renamed[middle] = "\t".join(fields)
write_case("instance_renamed", renamed)
print(f"instance_renamed: {fields[0]} on instances.tsv line {middle + 1}")

changed = list(lines)
fields = changed[middle].split("\t")
fields[5] = repr(float(fields[5]) + 5e-5)
changed[middle] = "\t".join(fields)
write_case("total_changed", changed)
print(f"total_changed: total_w of {fields[0]} on instances.tsv line {middle + 1} raised by 0.05 mW")

write_case("clocks_missing", lines, clocks=False)
print("clocks_missing: power/ without clocks.log")
