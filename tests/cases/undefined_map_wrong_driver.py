# release 1.4's mapping with the header net expected from a gate that does not drive it
import os

exec(open(os.path.join(os.path.dirname(__file__), "..", "..", "flow", "undefined_map.py")).read())

TAPS["header"] = ("_08744_", "_41295_", "sg13g2_nor3_1", "header")
