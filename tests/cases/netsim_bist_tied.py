import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="copy a bank netlist with one bit of an output port tied low, or swapped with another bit")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="bist_fail")
    parser.add_argument("--bit", type=int, default=5)
    parser.add_argument("--swap", type=int, help="the other bit, whose driver trades places with that of --bit")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    start = re.search(r"\bmodule\s+\\?hnsf_bank\b", text)
    if not start:
        print("error: no module hnsf_bank", file=sys.stderr)
        return 2
    end = text.index("endmodule", start.end())
    body = text[start.start():end]

    bits = [arguments.bit] if arguments.swap is None else [arguments.bit, arguments.swap]
    wires = ""
    for bit in bits:
        cut = f"{arguments.port}_{bit}_cut"
        body, count = re.subn(rf"\(\s*{arguments.port}\[{bit}\]\s*\)", f"({cut})", body)
        if count == 0:
            print(f"error: nothing drives {arguments.port}[{bit}]", file=sys.stderr)
            return 2
        print(f"{count} pins of {arguments.port}[{bit}] moved to {cut}")
        wires += f"\n wire {cut};"
    if arguments.swap is None:
        assigns = f" assign {arguments.port}[{arguments.bit}] = 1'b0;\n"
    else:
        assigns = (f" assign {arguments.port}[{arguments.bit}] = {arguments.port}_{arguments.swap}_cut;\n"
                   f" assign {arguments.port}[{arguments.swap}] = {arguments.port}_{arguments.bit}_cut;\n")
    header = body.index(";") + 1
    body = body[:header] + wires + body[header:] + assigns

    with open(arguments.output, "w") as handle:
        handle.write(text[:start.start()] + body + text[end:])
    if arguments.swap is None:
        print(f"{arguments.port}[{arguments.bit}] tied low")
    else:
        print(f"{arguments.port}[{arguments.bit}] and [{arguments.swap}] swapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
