# Bad inputs for the change table, each a folder with a sign-off folder and an edit report beside links to the
# real ones: figure_removed has report.json without the shift hold slack at fast, check_removed has it without
# the lvs check, and edit_line_cut has the loads line of net4525 cut before its function.
# Run as: python3 tests/cases/change_table_bad_inputs.py SIGNOFF EDIT_REPORT OUT
import json
import os
import sys

signoff, edit, out = sys.argv[1:4]


def link_all(source, target, skip):
    os.makedirs(target, exist_ok=True)
    for name in os.listdir(source):
        if name not in skip and not os.path.lexists(os.path.join(target, name)):
            os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))


def case(name, report=None, lines=None):
    folder = os.path.join(out, name)
    if report is None:
        os.makedirs(folder, exist_ok=True)
        os.symlink(os.path.abspath(signoff), os.path.join(folder, "signoff"))
    else:
        link_all(signoff, os.path.join(folder, "signoff"), {"report.json"})
        json.dump(report, open(os.path.join(folder, "signoff", "report.json"), "w"), indent=1)
    if lines is None:
        os.symlink(os.path.abspath(edit), os.path.join(folder, "edit.rpt"))
    else:
        open(os.path.join(folder, "edit.rpt"), "w").write("\n".join(lines))


report = json.load(open(os.path.join(signoff, "report.json")))
figure = next(name for name in report["figures"] if name.startswith("hold_slack_shift_fast_"))
del report["figures"][figure]
case("figure_removed", report=report)
print(f"figure_removed: report.json without {figure}")

report = json.load(open(os.path.join(signoff, "report.json")))
del report["checks"]["lvs"]
case("check_removed", report=report)
print("check_removed: report.json without the lvs check")

lines = open(edit).read().split("\n")
index = next(number for number, line in enumerate(lines) if line.split()[1:2] == ["net4525"])
lines[index] = lines[index].rsplit("  ", 1)[0]
case("edit_line_cut", lines=lines)
print(f"edit_line_cut: {os.path.basename(edit)} line {index + 1} without its function")
