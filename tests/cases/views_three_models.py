#!/usr/bin/env python3
"""Copy extraction rules as if they held three models, which the hand-off extraction must refuse."""

import re
import sys

if len(sys.argv) != 3:
    raise SystemExit("usage: views_three_models.py RULES COPY")
with open(sys.argv[1]) as handle:
    text = handle.read()
text, count = re.subn(r"^DensityRate 1 .*$", "DensityRate 3  0 1 2", text, flags=re.M)
if count != 1:
    raise SystemExit(f"bad rules: {sys.argv[1]} does not declare one model")
with open(sys.argv[2], "w") as handle:
    handle.write(text)
print(f"{sys.argv[2]}: three models declared")
