#!/usr/bin/env python3
"""Print the [power] sources of signoff/perthite_itd.toml for the bump array of doc/integration.rst."""

columns = 9
rows = 5
bump_pitch = 36.0
strap_pitch = 6.0
vdd_first_x = 24.16
vss_first_x = 21.16
first_y = 21.7
point_offsets = (-6.0, -2.0, 2.0, 6.0)

points = {"VDD": [], "VSS": []}
for column in range(columns):
    for row in range(rows):
        net = "VDD" if (column + row) % 2 == 0 else "VSS"
        first_x = vdd_first_x if net == "VDD" else vss_first_x
        centre_x = first_x + column * bump_pitch
        centre_y = first_y + row * bump_pitch
        for strap in (-1, 0, 1):
            for offset in point_offsets:
                points[net].append((round(centre_x + strap * strap_pitch, 2), round(centre_y + offset, 2)))

for net in ("VDD", "VSS"):
    print(f"sources.{net} = [")
    entries = [f'["M9", {x:.2f}, {y:.2f}]' for x, y in sorted(points[net])]
    for start in range(0, len(entries), 4):
        print("  " + ", ".join(entries[start:start + 4]) + ",")
    print("]")
