# Chain constants for the shift testbench

import sys
from pathlib import Path

rows = []
for line in Path(sys.argv[1]).read_text().splitlines():
    words = line.split()
    if len(words) == 8 and words[0].isdigit():
        rows.append((int(words[0]), int(words[2]), int(words[6]) % 2))
rows.sort()
if [row[0] for row in rows] != list(range(len(rows))):
    sys.exit(f"FAIL scan: chain numbers in {sys.argv[1]} are not 0 to {len(rows) - 1}")

lengths = ", ".join(str(row[1]) for row in rows)
inverted = ", ".join(str(row[2]) for row in rows)
Path(sys.argv[2]).write_text(
    f"localparam int CHAINS = {len(rows)};\n"
    f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
    f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")
print(f"scan: {len(rows)} chains from {sys.argv[1]}")
