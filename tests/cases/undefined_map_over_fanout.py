# release 1.4's mapping with ring_out[5], which already drives eight loads, tapped by one more spare
import os

exec(open(os.path.join(os.path.dirname(__file__), "..", "..", "flow", "undefined_map.py")).read())

TAPS["ring_out5"] = ("net4527", "u_ring.ring_out\\[5\\]$_DFF_PN0_", "sg13g2_sdfrbpq_1", "ring_out[5]")
SPARES[1][2]["A"] = "ring_out5"
