"""Scan shift simulation"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

BURST = 64
PERIOD_NS = 10

# Both clocks run together at the shift rate.
HELD_HIGH = {
    "ewu_tile": ["north_bc_in[74]"],
    "ewu_top": ["scan_en", "scan_mode", "core_rst_n", "fabric_rst_n"],
}
CLOCKS = ["core_clk", "fabric_clk"]


def say(text):
    print(f"  {text}", flush=True)


def read_ports(netlist, module):
    """Ports of a module in a netlist written by OpenROAD: {name: (direction, width)}"""
    ports = {}
    inside = False
    with open(netlist) as stream:
        for line in stream:
            if re.match(rf"module\s+{re.escape(module)}\s*\(", line):
                inside = True
            elif inside:
                match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;", line)
                if match:
                    width = int(match.group(2)) - int(match.group(3)) + 1 if match.group(2) else 1
                    ports[match.group(4)] = (match.group(1), width)
                elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+_ASAP7_75t_", line):
                    break
    if not ports:
        raise RuntimeError(f"module {module} has no ports in {netlist}")
    return ports


def read_chains(path):
    """Chain lines written by export.tcl: {index: {input, output, flops, inversions, tile_chain}}"""
    chains = {}
    with open(path) as stream:
        for line in stream:
            words = line.replace("{", "").replace("}", "").split()
            if not words:
                continue
            if words[0] != "chain" or len(words) < 8:
                raise RuntimeError(f"cannot read the chain line '{line.strip()}' in {path}")
            fields = dict(zip(words[4::2], words[5::2]))
            chains[int(words[1])] = {
                "input": words[2],
                "output": words[3],
                "flops": int(fields["flops"]),
                "inversions": int(fields["inversions"]),
                "tile_chain": int(fields["tile_chain"]) if "tile_chain" in fields else None,
            }
    if not chains:
        raise RuntimeError(f"no chains in {path}")
    return chains


def bit(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def write_testbench(path, level, ports, chains, cycles, trace):
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", ""]
    lines.append("    reg clock = 1'b0;")
    for name, (direction, width) in sorted(ports.items()):
        if name in CLOCKS:
            continue
        kind = "reg" if direction == "input" else "wire"
        size = f"[{width - 1}:0] " if width > 1 else ""
        initial = f" = {width}'d0" if kind == "reg" else ""
        lines.append(f"    {kind} {size}{name}{initial};")
    connections = []
    for name in sorted(ports):
        connections.append(f"        .{name}({'clock' if name in CLOCKS else name})")
    lines += ["", f"    {level} dut (", ",\n".join(connections), "    );", ""]
    lines.append(f"    always #{PERIOD_NS // 2} clock = ~clock;")
    lines += ["", "    integer cycle;", "    integer log;", "    integer seed;", "    reg [31:0] burst;", ""]
    lines.append("    initial begin")
    for name in HELD_HIGH[level]:
        lines.append(f"        {name} = 1'b1;")
    lines.append(f'        log = $fopen("{trace}");')
    lines.append("        seed = 7;")
    order = sorted(chains)
    inputs = "{" + ", ".join(chains[index]["input"] for index in reversed(order)) + "}"
    outputs = "{" + ", ".join(chains[index]["output"] for index in reversed(order)) + "}"
    lines.append("        #1;")
    lines.append(f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"            burst = cycle < {BURST} ? $random(seed) : 32'd0;")
    lines.append(f"            {inputs} = burst[{len(order) - 1}:0];")
    lines.append(f'            $fdisplay(log, "%0d %b %b", cycle, {inputs}, {outputs});')
    lines.append("            if (cycle % 1000 == 0) begin")
    lines.append('                $display("  shifted %0d cycles", cycle);')
    lines.append("                $fflush;")
    lines.append("            end")
    lines.append(f"            #{PERIOD_NS};")
    lines.append("        end")
    lines.append("        $fclose(log);")
    lines.append("        $finish(0);")
    lines.append("    end")
    lines += ["", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def find_arrival(sent, seen):
    """The delay after which an output repeats the burst, inverted or not, if it ever does"""
    for delay in range(len(seen) - BURST):
        window = seen[delay:delay + BURST]
        if all(value in "01" for value in window):
            if len({int(window[cycle]) ^ int(sent[cycle]) for cycle in range(BURST)}) == 1:
                return delay
    return None


def compare(trace, chains, lengths, parities):
    """Problems in the trace, where each output must repeat its input exactly one chain length later"""
    order = sorted(chains)
    rows = []
    with open(trace) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 3 or len(words[1]) != len(order) or len(words[2]) != len(order):
                raise RuntimeError(f"cannot read the trace line '{line.strip()}'")
            # put chain 0 first
            rows.append((words[1][::-1], words[2][::-1]))
    problems = []
    for position, index in enumerate(order):
        length = lengths[index]
        parity = parities[index]
        sent = [row[0][position] for row in rows]
        seen = [row[1][position] for row in rows]
        if len(rows) < length + BURST:
            raise RuntimeError(f"the trace holds {len(rows)} cycles, too few for chain {index}")
        unknown = [cycle for cycle in range(length, len(rows)) if seen[cycle] not in "01"]
        wrong = [
            cycle for cycle in range(length, len(rows))
            if seen[cycle] in "01" and int(seen[cycle]) != int(sent[cycle - length]) ^ parity
        ]
        label = f"chain {index} ({chains[index]['input']} to {chains[index]['output']})"
        if unknown or wrong:
            arrival = find_arrival(sent, seen)
            found = f"the pattern comes out after {arrival} cycles" if arrival is not None else "the pattern never comes out"
            problems.append(
                f"{label}: {len(unknown)} unknown and {len(wrong)} wrong bits from cycle {length} on, "
                f"{found}, the database gives {length} flops"
            )
        else:
            say(f"{label}: {length} flops, the pattern comes out {length} cycles later"
                f"{' inverted' if parity else ''}, as the database gives")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["ewu_tile", "ewu_top"])
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tile-chains")
    parser.add_argument("--work", required=True)
    parser.add_argument("--models", default="build/checks/cells/asap7_cells.v")
    arguments = parser.parse_args()
    name = f"check-scan-shift {arguments.level}"
    print(f"{name}: started", flush=True)
    try:
        problems = run(arguments)
    except (OSError, RuntimeError, KeyError, ValueError, subprocess.CalledProcessError) as error:
        print(f"  FAIL could not run: {error}")
        print(f"{name}: FAIL", flush=True)
        return 1
    for problem in problems:
        print(f"  FAIL {problem}")
    print(f"{name}: {'FAIL' if problems else 'PASS'}", flush=True)
    return 1 if problems else 0


def run(arguments):
    for path in arguments.netlist + [arguments.chains] + ([arguments.tile_chains] if arguments.tile_chains else []):
        if not os.path.exists(path):
            raise RuntimeError(f"missing input {path}")
    os.makedirs(arguments.work, exist_ok=True)
    models = arguments.models
    say(f"writing the cell models to {models}")
    cell_models.write_models(models)

    # A column chain at the top is its tile chain eight times over.
    chains = read_chains(arguments.chains)
    lengths = {}
    parities = {}
    tile_chains = read_chains(arguments.tile_chains) if arguments.tile_chains else {}
    for index, chain in chains.items():
        if chain["tile_chain"] is None:
            lengths[index] = chain["flops"]
            parities[index] = chain["inversions"] % 2
            continue
        if chain["tile_chain"] not in tile_chains:
            raise RuntimeError(f"chain {index} runs through tile chain {chain['tile_chain']}, which the tile's chain list lacks")
        tile = tile_chains[chain["tile_chain"]]
        lengths[index] = 8 * tile["flops"]
        parities[index] = (8 * tile["inversions"] + chain["inversions"]) % 2
    say("chain lengths from the database: " + ", ".join(f"{index}: {lengths[index]}" for index in sorted(lengths)))

    ports = read_ports(arguments.netlist[0], arguments.level)
    for chain in chains.values():
        for pin in (chain["input"], chain["output"]):
            port, index = bit(pin)
            if port not in ports or (index is not None and index >= ports[port][1]):
                raise RuntimeError(f"the netlist has no port {pin}")
    for pin in HELD_HIGH[arguments.level]:
        if bit(pin)[0] not in ports:
            raise RuntimeError(f"the netlist has no port {pin}")

    cycles = max(lengths.values()) + BURST + 16
    testbench = os.path.join(arguments.work, "scan_shift_tb.v")
    trace = os.path.join(arguments.work, "scan_shift.trace")
    write_testbench(testbench, arguments.level, ports, chains, cycles, trace)

    simulation = os.path.join(arguments.work, "scan_shift.vvp")
    log = os.path.join(arguments.work, "iverilog.log")
    say(f"compiling {' '.join(arguments.netlist)} with Icarus")
    with open(log, "w") as stream:
        subprocess.run(
            ["iverilog", "-g2005", "-o", simulation, "-s", "scan_shift_tb", testbench, *arguments.netlist, models],
            stdout=stream, stderr=subprocess.STDOUT, check=True,
        )
    if os.path.exists(trace):
        os.remove(trace)
    say(f"shifting {cycles} cycles with {' and '.join(HELD_HIGH[arguments.level])} held at 1")
    subprocess.run(["vvp", "-n", simulation], check=True)
    return compare(trace, chains, lengths, parities)


if __name__ == "__main__":
    sys.exit(main())
