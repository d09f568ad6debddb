"""The sequencer's register copies, one for each lane group, each stand as a flip-flop of their own in the
synthesized netlist. Synthesis merges equal registers unless they carry keep, so a copy whose keep is lost is
missing here by its name."""

import argparse
import re
import sys
from pathlib import Path

COPIES = ["u_wave.u_seq.first_lanes_0_3", "u_wave.u_seq.first_lanes_4_7"]
COPIES += [f"u_tone.u_seq.operand_index_lane{lane}[{bit}]" for lane in range(2) for bit in range(4)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    args = parser.parse_args()
    if not args.netlist.is_file():
        sys.exit(f"COPY CHECK FAIL: missing {args.netlist}")
    text = args.netlist.read_text()
    if not re.search(r"^module xpc\b", text, re.M):
        sys.exit(f"COPY CHECK FAIL: {args.netlist} holds no module xpc")
    instances = re.findall(r"^\s*sg13g2_\w+\s+\\?(\S+)\s*\(", text, re.M)
    missing = []
    for copy in COPIES:
        found = [name for name in instances if re.fullmatch(re.escape(copy) + r"\$_\w*DFF\w*_", name)]
        if len(found) != 1:
            missing.append(f"{copy} ({len(found)} flip-flops)")
    if missing:
        print(f"COPY CHECK FAIL: {len(missing)} of {len(COPIES)} copies not found as one flip-flop each: {', '.join(missing)}")
        sys.exit(1)
    print(f"COPY CHECK PASS: {len(COPIES)} copies, one flip-flop each")


if __name__ == "__main__":
    main()
