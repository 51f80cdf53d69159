"""ASAP7 cell models for simulation"""

import os
import re
import sys

# The platform ships RVT models only. The LVT and SLVT cells have the same function, so the
# models are copied under their names. The timing part of each model is dropped and its delayed
# copies of the pins are assigned straight. Flops and latches get a small output delay, so that
# a zero-delay clock tree cannot race the data behind it.
SEQUENTIAL_DELAY_NS = 0.1


def platform_models():
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    files = sorted(
        os.path.join(folder, name)
        for name in os.listdir(folder)
        if name.startswith("asap7sc7p5t_") and name.endswith(".v")
    )
    if not files:
        raise RuntimeError(f"no cell models in {folder}")
    return files


def simplify(module):
    header = re.match(r"module\s+(\w+)\s*\(([^)]*)\);", module)
    ports = [port.strip() for port in header.group(2).split(",")]
    delayed = [port for port in ports if f"delayed_{port}" in module]
    function, _ = module.split("// Timing", 1)
    assigns = "".join(f"\tassign delayed_{port} = {port};\n" for port in delayed)
    sequential = re.search(r"\baltos_(dff|latch)", function) and not header.group(1).startswith("ICG")
    if sequential:
        function = re.sub(r"^(\s*)buf \((QN?),", rf"\1buf #({SEQUENTIAL_DELAY_NS}) (\2,", function, flags=re.M)
    return function.rstrip() + "\n\n" + assigns + "endmodule"


def write_models(path):
    primitives = {}
    modules = []
    for name in platform_models():
        with open(name) as stream:
            text = stream.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            modules.append(simplify(match.group(0)))
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path + ".tmp", "w") as stream:
        stream.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            stream.write(text + "\n\n")
        for flavour in ("L", "SL"):
            for text in modules:
                renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                stream.write("`celldefine\n" + renamed + "\n`endcelldefine\n\n")
    os.replace(path + ".tmp", path)
    return len(primitives), 2 * len(modules)


if __name__ == "__main__":
    count = write_models(sys.argv[1])
    print(f"cell models: {count[0]} primitives and {count[1]} cells written to {sys.argv[1]}")
