#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = r"^ (\S+) \\?{name}\s*\((.*?)\);"


def instance_block(text, name):
    pattern = re.compile(INSTANCE.format(name=re.escape(name) + r"(?=\s)"), re.MULTILINE | re.DOTALL)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"{len(matches)} instances named {name}")
    return matches[0]


def pin_net(block, pin):
    match = re.search(rf"\.{pin}\(([^()]*)\)", block.group(2))
    if not match:
        sys.exit(f"no pin {pin} on {block.group(0).split()[1]}")
    return match.group(1)


def replace_pin(text, block, pin, net):
    body = re.sub(rf"\.{pin}\(([^()]*)\)", lambda _: f".{pin}({net})", block.group(2), count=1)
    return text[:block.start(2)] + body + text[block.end(2):]


# SCAN LINKS
# The scan inputs of two flops at the same position of two chains are exchanged, so each chain continues
# into the tail of the other.
def swap_scan(text, chains_path, first, second, position):
    names = {}
    for line in Path(chains_path).read_text().splitlines():
        fields = line.split()
        if line.startswith("#") or len(fields) != 3:
            continue
        if int(fields[0]) in (first, second) and int(fields[1]) == position:
            names[int(fields[0])] = fields[2].replace("\\", "")
    if len(names) != 2:
        sys.exit(f"position {position} not found in chains {first} and {second}")
    blocks = {chain: instance_block(text, names[chain]) for chain in names}
    nets = {chain: pin_net(blocks[chain], "SI") for chain in names}
    # Edit the later block first so the earlier offsets stay valid.
    for chain in sorted(names, key=lambda chain: blocks[chain].start(), reverse=True):
        other = second if chain == first else first
        text = replace_pin(text, blocks[chain], "SI", nets[other])
    print(f"swapped the scan inputs of chain {first} and chain {second} at position {position}: "
          f"{names[first]} and {names[second]}")
    return text


# RESET SYNCHRONIZER
# The second flop of the core synchronizer drives the active-high core reset from QN. Its net is cut from
# the flop and tied low, so the core never enters reset.
def tie_reset(text):
    pattern = re.compile(r"^ DFFASRHQN\S+ \\?(u_core_rst_sync\.(?!stage1)\S+)\s", re.MULTILINE)
    names = pattern.findall(text)
    if len(names) != 1:
        sys.exit(f"{len(names)} candidates for the last core reset synchronizer flop")
    block = instance_block(text, names[0])
    net = pin_net(block, "QN")
    text = replace_pin(text, block, "QN", "core_reset_cut")
    first_wire = text.index("\n wire ") + 1
    text = text[:first_wire] + " wire core_reset_cut;\n" + text[first_wire:]
    end = text.rindex("endmodule")
    text = text[:end] + f" assign {net} = 1'b0;\n\n" + text[end:]
    print(f"tied {net} (QN of {names[0]}) to 0")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["swap-scan", "tie-reset"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--out", required=True)
    parser.add_argument("--first", type=int, default=3)
    parser.add_argument("--second", type=int, default=9)
    parser.add_argument("--position", type=int, default=600)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    if args.fault == "swap-scan":
        text = swap_scan(text, args.chains, args.first, args.second, args.position)
    else:
        text = tie_reset(text)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
