#!/usr/bin/env python3
"""Share of the spare cells in a sign-off run's power, from its table of
instances."""

import csv
import sys

table = sys.argv[1]
columns = ("internal_w", "switching_w", "leakage_w", "total_w")
spares = dict.fromkeys(columns, 0.0)
total = dict.fromkeys(columns, 0.0)
flops = dict.fromkeys(columns, 0.0)
count = 0
with open(table) as handle:
    rows = csv.DictReader(handle, delimiter="\t")
    missing = [column for column in ("instance",) + columns if column not in (rows.fieldnames or [])]
    if missing:
        sys.exit(f"FAIL: {table} has no column {', '.join(missing)}")
    for row in rows:
        values = {column: float(row[column]) for column in columns}
        for column in columns:
            total[column] += values[column]
        if row["instance"].startswith("spare_"):
            count += 1
            for column in columns:
                spares[column] += values[column]
                if row["instance"].endswith("_flop"):
                    flops[column] += values[column]
if count == 0:
    sys.exit(f"FAIL: no spare instance in {table}")

print(f"{count} spare instances in {table}")
for column in columns:
    share = 100 * spares[column] / total[column] if total[column] else 0.0
    print(f"{column[:-2]:10s} spares {1e3 * spares[column]:8.4f} mW of {1e3 * total[column]:9.3f} mW "
          f"({share:.3f}%), of which flops {1e3 * flops[column]:.4f} mW")
