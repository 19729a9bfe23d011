# Flip-flops of the probe into one box
import os

x0, y0, x1, y1 = [int(value) for value in os.environ["PROBE_BOX"].split(",")]
prefixes = os.environ["PROBE_CELLS"].split(",")
ctx.createRectangularRegion("box", x0, y0, x1, y1)

# take bits 0 to 3 of each named register
count = 0
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or not any(name.startswith(prefix) for prefix in prefixes):
        continue
    bit = name.rsplit("_", 1)[-1]
    if name.endswith("_FF_Q") or (bit.isdigit() and int(bit) < 4):
        ctx.constrainCellToRegion(name, "box")
        count += 1
print(f"box.py: {count} flip-flops in tiles ({x0}, {y0}) to ({x1}, {y1})")
