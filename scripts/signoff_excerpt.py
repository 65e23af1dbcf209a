#!/usr/bin/env python3
# Sign-off report excerpt

import json
import sys
from pathlib import Path

KEPT_FIGURES = ("synth_cells", "placed_cells", "cell_area_um2", "die_area_um2", "utilisation_pct",
                "setup_slack_ns", "hold_slack_ns", "clock_skew_ns", "clock_latency_ns", "power_mw",
                "ir_drop_pct", "lines_percent", "branches_percent", "mutants_percent",
                "control_mutants_percent", "bench_snapshot_cycles", "all_levels_cells")
KEPT_SLACK = ("setup/func/SS", "hold/func/FF", "setup/shift/SS", "hold/shift/FF",
              "output_setup/func/SS", "output_hold/func/FF")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: signoff_excerpt.py OUT_FOLDER COMMIT EXCERPT")
    folder = Path(sys.argv[1])
    commit = sys.argv[2]
    excerpt = Path(sys.argv[3])

    # Read the run's report
    report_file = folder / "report.json"
    if not report_file.is_file():
        sys.exit(f"signoff_excerpt: {report_file} not found")
    report = json.loads(report_file.read_text())
    checks = report.get("checks")
    if not isinstance(checks, dict) or not checks:
        sys.exit(f"signoff_excerpt: {report_file} holds no checks")

    # List every check with its status
    lines = [f"{report['name']} sign-off at commit {commit}, verdict {report['verdict']}",
             f"written by scripts/signoff_excerpt.py from {folder.name}/report.json", ""]
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        lines.append(f"{check['status'].upper():5s} {name:12s} {passed} of {len(items)} items passed")
        for item in items:
            if item.get("status") not in ("pass", "n/a"):
                lines.append(f"      {item.get('status')} {item['name']}: {item.get('text', '')[:120]}")

    # Add the main slack, drop and skew items
    lines += ["", "Main items"]
    for name in ("slack", "ir", "clocks", "drc"):
        for item in checks.get(name, {}).get("items", []):
            keep = (name == "slack" and item["name"] in KEPT_SLACK) or name in ("ir", "drc") \
                or (name == "clocks" and "skew" in item["name"] and "/func/" in item["name"])
            if keep:
                text = item.get("text", "").replace(str(folder.resolve()), folder.name)
                lines.append(f"  {item['name']:24s} {text[:120]}")

    # Add the figures
    figures = report.get("figures", {})
    lines += ["", "Figures"]
    lines += [f"  {key} = {figures[key]}" for key in KEPT_FIGURES if key in figures]
    excerpt.write_text("\n".join(lines) + "\n")
    print(f"signoff_excerpt: wrote {excerpt} ({len(lines)} lines)")


if __name__ == "__main__":
    main()
