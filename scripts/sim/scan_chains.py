import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL|ICG|fakeram)")
INVERTING = re.compile(r"(INV|NAND|NOR|XNOR|AOI|OAI)")
FOLLOWING = re.compile(r"(BUF|HB|AND|OR|AO|OA)")

# a hop from one chain element to the next may pass this many buffers or
# gates, since hold repair puts chains of buffers between scan flops
DEPTH = 16


class Chains:
    def __init__(self, design):
        self.design = design
        self.outputs = {}
        for net, pins in design.nets.items():
            for pin in pins:
                if pin.direction == "output" and pin.cell != "port":
                    self.outputs.setdefault(pin.path, {})[pin.pin] = net

    def next_element(self, net):
        """the scan input or scan_out port that a net leads to, with the inversions on the way"""
        frontier = [(net, 0, ())]
        for depth in range(DEPTH + 1):
            found = []
            following = []
            for current, inversions, cells in frontier:
                for pin in self.design.nets[current]:
                    if pin.direction != "input":
                        continue
                    if pin.cell == "port":
                        if pin.pin == "scan_out":
                            found.append((pin, inversions, cells))
                    elif pin.cell.startswith("SDF") and pin.pin == "SI":
                        found.append((pin, inversions, cells))
                    elif not SEQUENTIAL.match(pin.cell) and depth < DEPTH:
                        outputs = self.outputs.get(pin.path, {})
                        if len(outputs) != 1:
                            continue
                        step = 1 if INVERTING.match(pin.cell) else 0
                        if not step and not FOLLOWING.match(pin.cell):
                            step = None
                        following.append((list(outputs.values())[0], inversions, cells + ((pin, step),)))
            if found:
                unique = {id(item[0]): item for item in found}
                if len(unique) > 1:
                    names = ", ".join(item[0].text() for item in unique.values())
                    raise netlist.NetlistError(f"a chain net leads to several elements: {names}")
                pin, inversions, cells = found[0]
                for cell, step in cells:
                    if step is None:
                        raise netlist.NetlistError(f"{cell.text()} lies on a chain and its polarity is unknown")
                    inversions += step
                return pin, inversions
            frontier = following
            if not frontier:
                break
        return None, 0

    def trace(self, start):
        net = start
        length = 0
        inversions = 0
        visited = set()
        last = "scan_in"
        while True:
            pin, steps = self.next_element(net)
            if pin is None:
                raise netlist.NetlistError(f"the chain ends after {length} flops at {last} without reaching scan_out")
            inversions += steps
            if pin.cell == "port":
                return length, inversions, pin.index
            if pin.path in visited:
                raise netlist.NetlistError(f"the chain loops at {'/'.join(pin.path)}")
            visited.add(pin.path)
            length += 1
            inversions += 1
            last = "/".join(pin.path)
            net = self.outputs[pin.path]["QN"]


def main():
    parser = argparse.ArgumentParser(description="trace every scan chain from scan_in[k] to scan_out[k]")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--plusargs", required=True, help="file for the lengths, as simulator plusargs")
    arguments = parser.parse_args()

    library = netlist.kit_library(arguments.cells, arguments.models)
    modules, _ = netlist.read_modules(arguments.netlists)
    design = netlist.Design(modules, library, arguments.top)
    chains = Chains(design)

    starts = {}
    flops = set()
    for net, pins in design.nets.items():
        for pin in pins:
            if pin.cell == "port" and pin.pin == "scan_in":
                starts[pin.index] = net
            if pin.cell.startswith("SDF") and pin.pin == "QN":
                flops.add(pin.path)
    if sorted(starts) != list(range(arguments.chains)):
        raise netlist.NetlistError(f"{arguments.top} has scan_in bits {sorted(starts)}, not {arguments.chains}")

    plusargs = [f"+chains={arguments.chains}"]
    total = 0
    errors = 0
    for index in range(arguments.chains):
        try:
            length, inversions, end = chains.trace(starts[index])
        except netlist.NetlistError as error:
            print(f"error: chain {index}: {error}")
            errors += 1
            continue
        if end != index:
            print(f"error: chain {index} ends at scan_out[{end}]")
            errors += 1
        print(f"chain {index}: {length} flops, {inversions} inversions")
        total += length
        plusargs += [f"+length{index}={length}", f"+invert{index}={inversions % 2}"]
    if total != len(flops):
        print(f"error: {len(flops) - total} of {len(flops)} scan flops are on no chain")
        errors += 1
    with open(arguments.plusargs, "w") as handle:
        handle.write(" ".join(plusargs) + "\n")
    print(f"{arguments.chains} chains, {total} of {len(flops)} scan flops traced")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(netlist.main_guard(main))
