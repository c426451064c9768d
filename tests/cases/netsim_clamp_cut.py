import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "sim"))
import netlist


def bit_text(bit):
    name, index = bit
    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        name = "\\" + name + " "
    return name if index is None else f"{name}[{index}]"


def main():
    parser = argparse.ArgumentParser(description="copy a top netlist with the clamp gate of one bank output removed")
    parser.add_argument("top_netlist")
    parser.add_argument("bank_netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", default="u_bank1")
    parser.add_argument("--pin", default="rsp_valid")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    arguments = parser.parse_args()

    library = netlist.kit_library(arguments.cells, arguments.models)
    modules, texts = netlist.read_modules([arguments.top_netlist, arguments.bank_netlist])
    design = netlist.Design(modules, library, "hnsf_top", leaves=["hnsf_bank"])

    gate = None
    for pins in design.nets.values():
        if any(pin.cell == "hnsf_bank" and pin.path == (arguments.instance,) and pin.pin == arguments.pin
               for pin in pins):
            loads = [pin for pin in pins if pin.direction == "input" and pin.cell != "port"]
            if len(loads) != 1:
                raise netlist.NetlistError(f"{arguments.instance}.{arguments.pin} has {len(loads)} loads, not one gate")
            gate = loads[0]
    if gate is None:
        raise netlist.NetlistError(f"no output {arguments.pin} of {arguments.instance}")

    module = modules[gate.modules[-1]] if gate.modules else modules["hnsf_top"]
    instance = next(item for item in module.instances if item.name == gate.path[-1])
    outputs = [pin for pin in instance.pins if library[instance.cell][pin] == "output"]
    if len(outputs) != 1 or len(instance.pins[outputs[0]]) != 1:
        raise netlist.NetlistError(f"{instance.name} is not a gate with one output")
    bypass = f"assign {bit_text(instance.pins[outputs[0]][0])} = {bit_text(instance.pins[gate.pin][0])};"

    text = texts[arguments.top_netlist]
    start, end = instance.span
    with open(arguments.output, "w") as handle:
        handle.write(text[:start] + bypass + text[end:])
    print(f"{'/'.join(gate.path)} ({instance.cell}) replaced by: {bypass}")
    return 0


if __name__ == "__main__":
    sys.exit(netlist.main_guard(main))
