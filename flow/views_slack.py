#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# views_slack.py : view SDC slack against the sign-off's
# ---------------------------------------------------------------------------
import hashlib, json, re, sys
from pathlib import Path

report_path, source_path, table_path = sys.argv[1:4]
report = json.loads(Path(report_path).read_text())
figures = report["figures"]

database = Path(Path(source_path).read_text().strip())
digest = hashlib.sha256()
with database.open("rb") as stream:
    for chunk in iter(lambda: stream.read(1 << 24), b""):
        digest.update(chunk)
timed = [name for name, value in report["inputs"].items() if name.endswith(".odb") and value == digest.hexdigest()]
if not timed:
    sys.exit(f"FAIL {report_path} timed no database equal to {database}, the views' source")

pattern = re.compile(r"^views_sdc: (\S+) (\S+) setup (\S+) hold (\S+)", re.M)
faults, rows = [], []
for log in sys.argv[4:]:
    found = pattern.findall(Path(log).read_text())
    if not found:
        faults.append(f"no slack line in {log}")
        continue
    for mode in sorted({mode for mode, *_ in found}):
        expected = {name for name in figures if re.fullmatch(f"(setup|hold)_slack_{mode}_.+_ns", name)}
        listed = {f"{check}_slack_{mode}_{corner}_ns" for m, corner, *_ in found if m == mode for check in ("setup", "hold")}
        faults += [f"{name} of the sign-off has no view SDC figure" for name in sorted(expected - listed)]
    for mode, corner, setup, hold in found:
        for check, view in (("setup", float(setup)), ("hold", float(hold))):
            name = f"{check}_slack_{mode}_{corner}_ns"
            if name not in figures:
                faults.append(f"{name} missing from {report_path}")
                continue
            difference = round((view - figures[name]) * 1000, 1) + 0.0
            rows.append(f"{mode:6s} {corner:13s} {check:6s} {view:+10.4f} {figures[name]:+11.6f} {difference:+8.1f}")

lines = [f"View SDC on the hand-off alone against the sign-off, worst slack in ns",
         f"views:    {database}",
         f"sign-off: {report_path} ({report['verdict']}, timed {timed[0]})",
         "",
         f"{'mode':6s} {'corner':13s} {'check':6s} {'view SDC':>10s} {'sign-off':>11s} {'diff ps':>8s}"] + rows
lines += [f"FAIL {fault}" for fault in faults]
Path(table_path).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
