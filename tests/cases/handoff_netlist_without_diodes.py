# Bad hand-off views for the constraints check: the logical netlist without its antenna diodes, which
# the parasitics still name. Every other view is linked from the real set.
# Run as: python3 tests/cases/handoff_netlist_without_diodes.py VIEWS OUT
import os
import re
import sys

from handoff_views import link_views

views, out = sys.argv[1:3]
link_views(views, out, "xpc.v")

netlist = os.path.join(out, "xpc.v")
text, count = re.subn(r"^\s*sg13g2_antennanp\s+\S+\s*\(.*?\);\n", "", open(os.path.join(views, "xpc.v")).read(),
                      flags=re.M | re.S)
if count == 0:
    sys.exit("no antenna diode in the netlist")
open(netlist, "w").write(text)
