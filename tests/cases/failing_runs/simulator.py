"""Stands in for the simulator: the verdict follows the name given to +test=."""

import sys

name = next(word for word in sys.argv if word.startswith("+test=")).split("=", 1)[1]
if "crash" in name:
    print("%Error: build stopped")
    sys.exit(2)
print(f"test {name} seed 1")
if "figure" in name:
    print("FIGURE md_fills_warm 696")
if "pass" in name:
    print("BENCH PASS")
else:
    print(f"ERROR cycle 120: {name}: 1 flips counted after the reset, expected 0")
    print(f"BENCH FAIL 1 errors, first at: {name}: 1 flips counted after the reset, expected 0")
    sys.exit(1)
