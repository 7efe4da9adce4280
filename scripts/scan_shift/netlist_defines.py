import re
import sys

top = sys.argv[1]
modules = {}
module = None
for path in sys.argv[2:]:
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            module = re.match(r"module\s+(\S+?)\s*\(", line).group(1)
            modules[module] = {"flops": 0, "children": [], "chains": 0, "register_clock": False}
        elif words[0] == "endmodule":
            module = None
        elif module is None:
            sys.exit(f"netlist_defines: line outside a module in {path}: {line.strip()}")
        elif words[0] == "output" and words[-1] == "scan_out;":
            width = re.search(r"output\s+\[(\d+):0\]", line)
            modules[module]["chains"] = int(width.group(1)) + 1 if width else 1
        elif words[0] == "input" and words[-1] == "reg_clk;":
            modules[module]["register_clock"] = True
        elif re.match(r"(SDFH|DFF)\w+_ASAP7_75t_\w+$", words[0]):
            modules[module]["flops"] += 1
        elif len(words) > 1 and words[1] != "(" and not words[0].endswith((";", ",", ")")):
            modules[module]["children"].append(words[0])


def flops(name):
    entry = modules[name]
    return entry["flops"] + sum(flops(child) for child in entry["children"] if child in modules)


if top not in modules or modules[top]["chains"] == 0:
    sys.exit(f"netlist_defines: no module {top} with a scan_out port")
defines = [f"-DDUT={top}", f"-DCHAINS={modules[top]['chains']}", f"-DFLOPS={flops(top)}"]
if modules[top]["register_clock"]:
    defines.append("-DREGISTER_CLOCK")
print(" ".join(defines))
