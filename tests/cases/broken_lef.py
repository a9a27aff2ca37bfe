"""Copies the block's abstract with one pin moved, the VSS ports on M8 left out and an obstruction on M8."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

def shift(match):
    left, bottom, right, top = (float(value) for value in match.group(2).split())
    return f"{match.group(1)}{left + 0.216:.3f} {bottom:.3f} {right + 0.216:.3f} {top:.3f}"


moved, count = re.subn(r"(  PIN bmv_data\[0\]\n(?:.*\n)*?        RECT  )(\S+ \S+ \S+ \S+)", shift, text, count=1)
if not count:
    sys.exit("no pin bmv_data[0] in the abstract")

vss = re.search(r"  PIN VSS\n(?:.*\n)*?  END VSS\n", moved)
if not vss:
    sys.exit("no VSS pin in the abstract")
without_m8 = re.sub(r"    PORT\n      LAYER M8 ;\n(?:        RECT .*\n)+    END\n", "", vss.group(0), count=1)
if without_m8 == vss.group(0):
    sys.exit("no VSS port on M8 in the abstract")
moved = moved.replace(vss.group(0), without_m8)

blocked, count = re.subn(r"(  OBS\n)", r"\1    LAYER M8 ;\n     RECT  0 0 10 10 ;\n", moved, count=1)
if not count:
    sys.exit("no obstructions in the abstract")
open(target, "w").write(blocked)
print(f"{target}: bmv_data[0] moved 0.216 um, VSS without M8 ports, obstruction on M8")
