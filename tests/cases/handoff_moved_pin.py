# Bad hand-off views for the LEF checks: the first signal pin of the abstract moved 4.8 um along its
# edge. Every other view is linked from the real set.
# Run as: python3 tests/cases/handoff_moved_pin.py VIEWS OUT
import os
import re
import sys

from handoff_views import link_views

views, out = sys.argv[1:3]
link_views(views, out, "xpc.lef")


def moved(match):
    left, bottom, right, top = (float(value) for value in match.group(1).split())
    return f"RECT  {left + 4.8:g} {bottom:g} {right + 4.8:g} {top:g} ;"


text = open(os.path.join(views, "xpc.lef")).read()
pin = re.search(r"  PIN (\S+)\n    DIRECTION (INPUT|OUTPUT) ;.*?  END \1\n", text, re.S)
block = re.sub(r"RECT\s+([-\d. ]+?)\s*;", moved, pin.group(0))
open(os.path.join(out, "xpc.lef"), "w").write(text.replace(pin.group(0), block))
print(f"pin {pin.group(1)} moved by 4.8 um")
