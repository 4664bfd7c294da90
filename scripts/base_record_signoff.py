#!/usr/bin/env python3
"""Sign-off's own figures for the base record, from a whole run's report.json."""

import json
import sys
from pathlib import Path

CHECKS = ("slack", "clocks", "power", "exceptions", "electrical", "corners")


def main():
    folder = Path(sys.argv[1])
    report = json.loads((folder / "report.json").read_text())
    checks = report.get("checks", {})

    print(f"run {folder}, verdict {report.get('verdict')}")
    figures = report.get("figures", {})
    print("figures: " + " ".join(f"{name}={value}" for name, value in sorted(figures.items())))

    missing = [name for name in CHECKS if name not in checks]
    for name in CHECKS:
        if name not in checks:
            continue
        check = checks[name]
        print(f"{check.get('status', '?').upper():5} {name}")
        for item in check.get("items", []):
            print(f"  {item.get('status', '?'):5} {item.get('name', '')}: {item.get('text', '')}")
        for note in check.get("notes", []):
            print(f"  note: {note}")

    if missing:
        print("missing checks: " + ", ".join(missing))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
