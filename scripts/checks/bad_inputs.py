"""Bad netlists, parasitics and RTL for the check self-tests"""

import argparse
import os
import re
import shutil
import sys


def cut_chain(source, target):
    """Tie the scan input of the hundredth scan flop low."""
    with open(source) as stream:
        text = stream.read()
    flops = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\(", text, re.M))
    if len(flops) < 100:
        raise RuntimeError(f"{source} has only {len(flops)} scan flops")
    start = flops[99].end()
    connection = re.compile(r"\.SI\(([^()]*)\)").search(text, start)
    if connection is None:
        raise RuntimeError(f"no SI connection after {flops[99].group(1)}")
    text = text[:connection.start()] + ".SI(1'b0)" + text[connection.end():]
    with open(target, "w") as stream:
        stream.write(text)
    print(f"tied SI of {flops[99].group(1)} low in {target}")


def scale_nets(source, target, pattern, factor, quantity):
    """Scale the resistance or capacitance of every net whose name matches the pattern."""
    matcher = re.compile(pattern)
    names = {}
    scaled = 0
    inside = False
    section = None
    wanted = "*RES" if quantity == "resistance" else "*CAP"
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and line.startswith("*") and not line.startswith("*PORTS"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            if line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = None
            if line.startswith("*D_NET"):
                words = line.split()
                inside = bool(matcher.search(names.get(words[1], words[1])))
                scaled += inside
                if inside and quantity == "capacitance" and len(words) == 3:
                    words[2] = f"{float(words[2]) * factor:g}"
                    line = " ".join(words) + "\n"
            elif line.startswith("*END"):
                inside = False
            elif line.startswith(wanted):
                section = "values"
            elif line.startswith("*RES") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif inside and section == "values":
                words = line.split()
                if len(words) == 4 or (quantity == "capacitance" and len(words) == 3):
                    words[-1] = f"{float(words[-1]) * factor:g}"
                    line = " ".join(words) + "\n"
            writer.write(line)
    if scaled == 0:
        raise RuntimeError(f"no net in {source} matches {pattern}")
    print(f"scaled the {quantity} of {scaled} nets by {factor:g} in {target}")


def open_fifo_reset(source, target):
    """Copy the RTL with the output FIFO's reset tied off."""
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(source, target)
    path = os.path.join(target, "top", "ewu_top.v")
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"ewu_out_fifo\s+u_out_fifo\s*\((.*?)\);", text, re.S)
    if match is None:
        raise RuntimeError(f"no u_out_fifo in {path}")
    body, count = re.subn(r"(\.rst_n\s*)\(\s*core_rst_sync_n\s*\)", r"\1(1'b1)", match.group(1))
    if count != 1:
        raise RuntimeError(f"u_out_fifo in {path} has no reset connection to tie off")
    text = text[:match.start(1)] + body + text[match.end(1):]
    with open(path, "w") as stream:
        stream.write(text)
    print(f"tied the reset of u_out_fifo high in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("cut-chain")
    command.add_argument("source")
    command.add_argument("target")
    for name in ("slow-nets", "heavy-nets"):
        command = commands.add_parser(name)
        command.add_argument("source")
        command.add_argument("target")
        command.add_argument("pattern")
        command.add_argument("factor", type=float)
    command = commands.add_parser("open-fifo-reset")
    command.add_argument("source")
    command.add_argument("target")
    arguments = parser.parse_args()
    os.makedirs(os.path.dirname(os.path.abspath(arguments.target)), exist_ok=True)
    if arguments.command == "cut-chain":
        cut_chain(arguments.source, arguments.target)
    elif arguments.command == "slow-nets":
        scale_nets(arguments.source, arguments.target, arguments.pattern, arguments.factor, "resistance")
    elif arguments.command == "heavy-nets":
        scale_nets(arguments.source, arguments.target, arguments.pattern, arguments.factor, "capacitance")
    else:
        open_fifo_reset(arguments.source, arguments.target)


if __name__ == "__main__":
    try:
        main()
    except (OSError, RuntimeError) as error:
        print(f"bad input: {error}")
        sys.exit(1)
