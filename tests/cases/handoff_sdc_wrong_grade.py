# Bad hand-off views for the constraints check: the functional constraints of the 137.5 MHz grade written at
# the 150 MHz grade. Every other view is linked from the real set.
# Run as: python3 tests/cases/handoff_sdc_wrong_grade.py VIEWS OUT
import os
import shutil
import sys

from handoff_views import link_views

views, out = sys.argv[1:3]
link_views(views, out, "xpc_137_func.sdc")
shutil.copyfile(os.path.join(views, "xpc_func.sdc"), os.path.join(out, "xpc_137_func.sdc"))
