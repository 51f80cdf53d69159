"""Reset X simulation of the top RTL"""

import argparse
import glob
import os
import re
import subprocess
import sys

# The RTL's clock gate wrapper instantiates the ASAP7 cell. This model latches the enable
# while the clock is low, as the cell does, and exists for simulation only.
CLOCK_GATE_MODEL = """module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable_latch;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch = ENA | SE;
    assign GCLK = CLK & enable_latch;
endmodule
"""


def say(text):
    print(f"  {text}", flush=True)


def run(arguments):
    sources = []
    for folder in ("lib", "tile", "top"):
        files = sorted(glob.glob(os.path.join(arguments.rtl, folder, "*.v")))
        if not files:
            raise RuntimeError(f"no RTL in {os.path.join(arguments.rtl, folder)}")
        sources += files
    testbench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_x_tb.v")
    os.makedirs(arguments.work, exist_ok=True)
    model = os.path.join(arguments.work, "clock_gate_model.v")
    with open(model, "w") as stream:
        stream.write(CLOCK_GATE_MODEL)

    simulation = os.path.join(arguments.work, "reset_x.vvp")
    say(f"compiling {len(sources)} RTL files from {arguments.rtl} with Icarus")
    compiled = subprocess.run(
        ["iverilog", "-g2005", "-o", simulation, "-s", "reset_x_tb", testbench, model, *sources],
        capture_output=True, text=True,
    )
    if compiled.returncode:
        raise RuntimeError("iverilog failed: " + compiled.stdout + compiled.stderr)

    say("holding both resets for 32 ns, then releasing them and running one short job")
    result = subprocess.run(["vvp", "-n", simulation], capture_output=True, text=True)
    with open(os.path.join(arguments.work, "reset_x.log"), "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode:
        raise RuntimeError(f"vvp exited with status {result.returncode}")

    problems = []
    summary = None
    finished = False
    for line in result.stdout.splitlines():
        if not line.startswith("reset-x:"):
            continue
        say(line[len("reset-x:"):].strip())
        match = re.match(r"reset-x: (\d+) samples, (\d+) unknown$", line)
        if match:
            summary = (int(match.group(1)), int(match.group(2)))
        elif line.startswith("reset-x: unknown"):
            problems.append(line[len("reset-x: "):])
        elif "timed out" in line or "did not finish" in line:
            problems.append(line[len("reset-x: "):])
        elif line.startswith("reset-x: job done"):
            finished = True
    if summary is None:
        raise RuntimeError("the simulation printed no summary line")
    if summary[0] < 100:
        problems.append(f"only {summary[0]} samples were taken")
    if summary[1]:
        problems.append(f"{summary[1]} samples of control outputs were unknown")
    if not finished and not problems:
        problems.append("the job did not report its end")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    print("check-reset-x: started", flush=True)
    try:
        problems = run(arguments)
    except (OSError, RuntimeError) as error:
        print(f"  FAIL could not run: {error}")
        print("check-reset-x: FAIL", flush=True)
        return 1
    for problem in problems:
        print(f"  FAIL {problem}")
    print(f"check-reset-x: {'FAIL' if problems else 'PASS'}", flush=True)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
