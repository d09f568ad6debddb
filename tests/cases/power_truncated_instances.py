# Bad sign-off folder for the power breakdown: power/instances.tsv cut off in the middle of a line, as a
# copy interrupted while it was written. Every other file is linked from the real folder.
# Run as: python3 tests/cases/power_truncated_instances.py SIGNOFF OUT
import os
import sys

signoff, out = sys.argv[1:3]
os.makedirs(os.path.join(out, "power"), exist_ok=True)
for name in os.listdir(signoff):
    if name != "power" and not os.path.lexists(os.path.join(out, name)):
        os.symlink(os.path.abspath(os.path.join(signoff, name)), os.path.join(out, name))
for name in os.listdir(os.path.join(signoff, "power")):
    if name != "instances.tsv" and not os.path.lexists(os.path.join(out, "power", name)):
        os.symlink(os.path.abspath(os.path.join(signoff, "power", name)), os.path.join(out, "power", name))

text = open(os.path.join(signoff, "power", "instances.tsv")).read()
cut = text.index("\t", len(text) // 2)
open(os.path.join(out, "power", "instances.tsv"), "w").write(text[:cut])
print(f"instances.tsv cut after {text.count(chr(10), 0, cut)} lines, inside line {text.count(chr(10), 0, cut) + 1}")
