#!/usr/bin/env python3
"""deliberate test bug: one SRAM row of the power table at 1.8 mW, counted at 3 mW."""

import pathlib

table = pathlib.Path("build/cashew_pol/reports/power_instances.tsv")
lines = table.read_text().splitlines()
for number, line in enumerate(lines):
    fields = line.split("\t")
    if len(fields) > 5 and fields[1] == "fakeram_256x128":
        fields[5] = "0.0018"
        lines[number] = "\t".join(fields)
        print(f"{fields[0]}: total_w 0.0018")
        break
else:
    raise SystemExit(f"no fakeram_256x128 row in {table}")
table.write_text("\n".join(lines) + "\n")
