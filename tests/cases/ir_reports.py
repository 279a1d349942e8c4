#!/usr/bin/env python3
"""Small sign-off reports for the IR sum check: drops by net, and one without its ir figure."""

import json
import sys
from pathlib import Path

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)


def report(drop):
    items = [{"name": net, "status": "pass", "text": f"{drop} % of the supply on {net}"} for net in ("VDD", "VSS")]
    return {"verdict": "FAIL", "figures": {"ir_drop_pct": drop},
            "checks": {"ir": {"status": "pass", "items": items, "figures": {}, "notes": []}}}


for name, drop in (("slice_0.4", 0.4), ("slice_1.2", 1.2), ("top_1.9", 1.9)):
    (out / f"{name}.json").write_text(json.dumps(report(drop)))
(out / "slice_no_ir.json").write_text(json.dumps({"verdict": "PARTIAL", "figures": {}, "checks": {}}))
(out / "none.json").unlink(missing_ok=True)
print(f"ir_reports: {out}")
