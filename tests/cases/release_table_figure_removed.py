"""Bad input of scripts/release_table.py: a copy of a sign-off report without the figure power_mw."""

import json
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
report = json.loads((source / "report.json").read_text())
del report["figures"]["power_mw"]
target.mkdir(parents=True, exist_ok=True)
(target / "report.json").write_text(json.dumps(report))
