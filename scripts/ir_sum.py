import argparse
import json
import re
import sys
from pathlib import Path

# the sign-off workload is the peak load, and static drop is linear in
# current, so the drop at 1.25 times peak is the measured one scaled
SCALE = 1.25
LIMIT = 3.0
SHARES = {"top": 1.6, "partition": 0.8}
RAILS = ("VDD", "VSS")


def drops(level, path):
    if not Path(path).is_file():
        sys.exit(f"FAIL {level}: {path} is missing")
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        sys.exit(f"FAIL {level}: {path} cannot be read ({error})")
    if "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}):
        sys.exit(f"FAIL {level}: the ir check was not run in {path}")
    worst = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(worst, (int, float)):
        sys.exit(f"FAIL {level}: {path} has no figure ir_drop_pct")

    # each rail's item reads like "0.51234 % (at most 0.8), 3.2 mV at ..."
    rails = {}
    for item in report["checks"]["ir"].get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %", item.get("text", ""))
        if value is None:
            sys.exit(f"FAIL {level}: cannot read the drop of {match.group(1)} from {item.get('text')!r}")
        rails[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in rails]
    if missing:
        sys.exit(f"FAIL {level}: {path} has no drop for {', '.join(missing)}")
    if abs(max(rails.values()) - worst) > 1e-3 * max(worst, 1e-3):
        sys.exit(f"FAIL {level}: the rails' drops {rails} disagree with ir_drop_pct {worst}")
    return rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/signoff/telemetry_quad/report.json")
    parser.add_argument("--partition", default="build/signoff/telemetry_pipe/report.json")
    arguments = parser.parse_args()

    levels = {"top": drops("top", arguments.top), "partition": drops("partition", arguments.partition)}
    failed = False

    print(f"{'level':<10} {'rail':<5} {'at peak':>8} {'share':>6}")
    for level, rails in levels.items():
        for rail in RAILS:
            passed = rails[rail] <= SHARES[level]
            failed |= not passed
            print(f"{level:<10} {rail:<5} {rails[rail]:7.3f}% {SHARES[level]:5.1f}%  {'pass' if passed else 'FAIL'}")

    print(f"\n{'rail':<5} {'sum at peak':>12} {'at 1.25 peak':>13} {'limit':>6}")
    for rail in RAILS:
        total = sum(rails[rail] for rails in levels.values())
        passed = SCALE * total <= LIMIT
        failed |= not passed
        print(f"{rail:<5} {total:11.3f}% {SCALE * total:12.3f}% {LIMIT:5.1f}%  {'pass' if passed else 'FAIL'}")

    if failed:
        sys.exit("static drop over the limit or a level's share")
    print("static drop at 1.25 times peak: pass")


if __name__ == "__main__":
    main()
