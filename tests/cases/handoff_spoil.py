#!/usr/bin/env python3
import os
import re
import subprocess
import sys

GOOD, BAD, CASE = sys.argv[1:4]
VIEWS = ["brayer_msu.gds", "brayer_msu.lef", "brayer_msu.v", "brayer_msu_pins.csv", "brayer_msu_slow.spef",
         "brayer_msu_fast.spef", "brayer_msu_func.sdc", "brayer_msu_shift.sdc", "brayer_msu_slow.lib",
         "brayer_msu_fast.lib"]
SPOILED = {"pin_moved": "brayer_msu.lef", "label_lost": "brayer_msu.gds", "sdc_stray": "brayer_msu_func.sdc"}

os.makedirs(BAD, exist_ok=True)
for view in VIEWS:
    target = os.path.join(BAD, view)
    if os.path.lexists(target):
        os.remove(target)
    if view != SPOILED[CASE]:
        os.symlink(os.path.join(os.path.abspath(GOOD), view), target)

source = os.path.join(GOOD, SPOILED[CASE])
target = os.path.join(BAD, SPOILED[CASE])

# PIN MOVED
# The first signal pin's rectangles shift 1 um along its edge.
if CASE == "pin_moved":
    text = open(source).read()
    start = text.index("  PIN ")
    end = text.index("  END ", start)
    pin = text[start:end]

    def shifted(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(1).split())
        return f"RECT {x1:.3f} {y1 + 1.0:.3f} {x2:.3f} {y2 + 1.0:.3f} ;"

    text = text[:start] + re.sub(r"RECT ([-\d. ]+?) ;", shifted, pin) + text[end:]
    open(target, "w").write(text)

# LABEL LOST
# One signal pin label is deleted from the top cell.
elif CASE == "label_lost":
    script = r"""
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("brayer_msu")
for number in range(2, 10):
    index = layout.find_layer(number * 10, 2)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text() and shape.text_string not in ("VDD", "VSS"):
            print("deleted", shape.text_string)
            top.shapes(index).erase(shape)
            layout.write(sys.argv[2])
            sys.exit(0)
sys.exit("no signal label found")
"""
    subprocess.run([os.environ.get("PYTHON_EXE", "python3"), "-c", script, source, target], check=True)

# SDC STRAY
# A constraint on a port that the netlist lacks.
elif CASE == "sdc_stray":
    text = open(source).read()
    open(target, "w").write(text + "\nset_input_delay 100 -clock core_clk [get_ports no_such_port]\n")
