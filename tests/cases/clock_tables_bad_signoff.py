# Bad sign-off folders for the clock tables, each beside links to the real folder's other files:
# figure_removed has report.json without clock_arrival_clk_ring_func_typ_1p20V_25C_ns, and sink_line_cut has
# the first sink line of timing/func/slow_*/sta.tsv cut before its arrival.
# Run as: python3 tests/cases/clock_tables_bad_signoff.py SIGNOFF OUT
import json
import os
import sys

FIGURE = "clock_arrival_clk_ring_func_typ_1p20V_25C_ns"

signoff, out = sys.argv[1:3]


def link_all(source, target, skip):
    os.makedirs(target, exist_ok=True)
    for name in os.listdir(source):
        if name not in skip and not os.path.lexists(os.path.join(target, name)):
            os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))


removed = os.path.join(out, "figure_removed")
link_all(signoff, removed, {"report.json"})
report = json.load(open(os.path.join(signoff, "report.json")))
del report["figures"][FIGURE]
json.dump(report, open(os.path.join(removed, "report.json"), "w"), indent=1)
print(f"figure_removed: report.json without {FIGURE}")

cut = os.path.join(out, "sink_line_cut")
link_all(signoff, cut, {"timing"})
link_all(os.path.join(signoff, "timing"), os.path.join(cut, "timing"), {"func"})
slow = next(name for name in os.listdir(os.path.join(signoff, "timing", "func")) if name.startswith("slow_"))
link_all(os.path.join(signoff, "timing", "func"), os.path.join(cut, "timing", "func"), {slow})
link_all(os.path.join(signoff, "timing", "func", slow), os.path.join(cut, "timing", "func", slow), {"sta.tsv"})
lines = open(os.path.join(signoff, "timing", "func", slow, "sta.tsv")).read().split("\n")
index = next(number for number, line in enumerate(lines) if line.startswith("sink\t"))
lines[index] = lines[index].rsplit("\t", 1)[0]
open(os.path.join(cut, "timing", "func", slow, "sta.tsv"), "w").write("\n".join(lines))
print(f"sink_line_cut: timing/func/{slow}/sta.tsv line {index + 1} without its arrival")
