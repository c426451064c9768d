import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist


def inside_clamp(pin, clamp_module, clamp_instance):
    if any(netlist.base_name(module) == clamp_module for module in pin.modules):
        return True
    for part in pin.path:
        for piece in re.split(r"[/.]", part):
            if clamp_instance.fullmatch(piece):
                return True
    return False


def bit_name(pin):
    return pin.pin + ("" if pin.index is None else f"[{pin.index}]")


def main():
    parser = argparse.ArgumentParser(description="every net driven by a bank output reaches only clamp cells")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", default="hnsf_top")
    parser.add_argument("--bank", default="hnsf_bank", help="module of the switched partition")
    parser.add_argument("--clamp", default="hnsf_bank_clamp", help="module of the clamp wrapper")
    parser.add_argument("--clamp-instance", default=r"u_clamp\d+",
                        help="instance name of a clamp wrapper in a flattened netlist")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros")
    arguments = parser.parse_args()

    library = netlist.kit_library(arguments.cells, arguments.models)
    modules, _ = netlist.read_modules(arguments.netlists)
    if arguments.bank not in modules:
        raise netlist.NetlistError(f"no port list of {arguments.bank} among the netlists")
    design = netlist.Design(modules, library, arguments.top, leaves=[arguments.bank])
    clamp_instance = re.compile(arguments.clamp_instance)

    banks = set()
    errors = []
    checked = 0
    unused = 0
    for pins in design.nets.values():
        outputs = [pin for pin in pins if pin.cell == arguments.bank and pin.direction == "output"]
        if not outputs:
            continue
        checked += len(outputs)
        banks.update(pin.path for pin in outputs)
        name = " and ".join(f"{pin.path[-1]}.{bit_name(pin)}" for pin in outputs)
        drivers = [pin for pin in pins if pin.direction != "input"]
        if len(drivers) > 1:
            errors.append(f"{name} shares its net with {', '.join(pin.text() for pin in drivers[1:])}")
        loads = [pin for pin in pins if pin.direction == "input"]
        if not loads:
            unused += 1
        for load in loads:
            if load.cell == "port":
                errors.append(f"{name} reaches the top port {bit_name(load)} unclamped")
            elif load.cell == arguments.bank:
                errors.append(f"{name} reaches {load.text()} unclamped")
            elif not inside_clamp(load, arguments.clamp, clamp_instance):
                errors.append(f"{name} reaches {load.text()} outside the clamp")
            elif sum(direction == "input" for direction in library.get(load.cell, {}).values()) < 2:
                errors.append(f"{name} reaches {load.text()}, a cell with one input, which clamps nothing")
    if not banks:
        raise netlist.NetlistError(f"no instance of {arguments.bank} in {arguments.top}")

    errors.sort()
    for error in errors[:40]:
        print(f"error: {error}")
    if len(errors) > 40:
        print(f"error: ... and {len(errors) - 40} more")
    print(f"{checked} bank output bits of {len(banks)} instances checked, {unused} unused, {len(errors)} unclamped")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(netlist.main_guard(main))
