# Bad hand-off views for the timing check: the functional model written with the slow corner loaded,
# labelled as the fast one. Every other view is linked from the real set.
# Run as: python3 tests/cases/handoff_slow_model_as_fast.py VIEWS OUT
import os
import sys

from handoff_views import link_views

views, out = sys.argv[1:3]
link_views(views, out, "xpc_func_fast_1p32V_m40C.lib")

fast = os.path.join(out, "xpc_func_fast_1p32V_m40C.lib")
text = open(os.path.join(views, "xpc_func_slow_1p08V_125C.lib")).read()
open(fast, "w").write(text.replace("xpc_func_slow_1p08V_125C", "xpc_func_fast_1p32V_m40C"))
