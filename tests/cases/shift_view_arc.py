import pathlib
import re
import sys

source, target, port = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), sys.argv[3]
shift = -50.0
lines = source.read_text().splitlines(keepends=True)
start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{port}") {{'), None)
if start is None:
    sys.exit(f"{port} is not a pin of {source}")

# Setup group of the pin
changed = []
setup = False
depth = 0
for index in range(start, len(lines)):
    line = lines[index]
    if line.strip() == "timing() {":
        setup = False
    if line.strip() == "timing_type : setup_rising;":
        setup = True
    match = re.match(r'(\s*values\(")(-?[\d.]+)("\);\s*)$', line)
    if setup and match:
        value = float(match.group(2))
        lines[index] = f"{match.group(1)}{value + shift:.5f}{match.group(3)}"
        changed.append(f"{value:.3f} to {value + shift:.3f}")
    depth += line.count("{") - line.count("}")
    if depth == 0:
        break
if not changed:
    sys.exit(f"{port} has no setup constraint in {source}")

target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("".join(lines))
print(f"setup constraint of {port} lowered by {-shift:.0f} ps ({', '.join(changed)} ps) in {target}")
