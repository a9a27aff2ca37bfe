import pathlib
import re
import sys

source, target, port = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), sys.argv[3]
shift = 20.0
text = source.read_text()

# Port group that holds the port
group = None
for match in re.finditer(r"^set (\w+) \[get_ports \{([^}]*)\}\]", text, re.MULTILINE):
    patterns = match.group(2).split()
    if any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), port) for pattern in patterns):
        group = match.group(1)
        break
if group is None:
    sys.exit(f"{port} is in no port group of {source}")

# The later delay on the port alone replaces the group's for that port
lines = text.splitlines(keepends=True)
delay = re.compile(rf"^(set_input_delay|set_output_delay) -clock (\w+) -max (-?[\d.]+) \${group}\s*$")
index = next((index for index, line in enumerate(lines) if delay.match(line)), None)
if index is None:
    sys.exit(f"{source} has no -max delay on ${group}")
command, clock, value = delay.match(lines[index]).groups()
budget = float(value) + shift
lines.insert(index + 1, f"{command} -clock {clock} -max {budget:.3f} [get_ports {{{port}}}]\n")

target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("".join(lines))
print(f"-max {command[4:].replace('_', ' ')} of {port} moved by {shift:.0f} ps, {float(value):.3f} to {budget:.3f} ps, in {target}")
