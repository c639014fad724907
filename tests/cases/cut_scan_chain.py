#!/usr/bin/env python3
# Deliberate test bug: one scan flop's SI pin is tied low in the routed netlist.
# The scan shift check must report its chain as broken.

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()

# tie the SI pin of the middle scan flop low
pins = list(re.finditer(r"\.SI\((?!1'b)[^)]+\)", text))
if len(pins) < 1000:
    sys.exit(f"cut_scan_chain: {path} has {len(pins)} SI pins, expected a routed netlist")
pin = pins[len(pins) // 2]
path.write_text(text[:pin.start()] + ".SI(1'b0)" + text[pin.end():])
print(f"cut_scan_chain: tied {pin.group(0)} low in {path}")
