import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy a bank netlist with one bit of an output port tied low")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="bist_fail")
    parser.add_argument("--bit", type=int, default=5)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    start = re.search(r"\bmodule\s+\\?hnsf_bank\b", text)
    if not start:
        print("error: no module hnsf_bank", file=sys.stderr)
        return 2
    end = text.index("endmodule", start.end())
    body = text[start.start():end]

    cut = f"{arguments.port}_{arguments.bit}_cut"
    body, count = re.subn(rf"\(\s*{arguments.port}\[{arguments.bit}\]\s*\)", f"({cut})", body)
    if count == 0:
        print(f"error: nothing drives {arguments.port}[{arguments.bit}]", file=sys.stderr)
        return 2
    header = body.index(";") + 1
    body = body[:header] + f"\n wire {cut};" + body[header:] + f" assign {arguments.port}[{arguments.bit}] = 1'b0;\n"

    with open(arguments.output, "w") as handle:
        handle.write(text[:start.start()] + body + text[end:])
    print(f"{arguments.port}[{arguments.bit}] tied low, {count} pins moved to {cut}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
