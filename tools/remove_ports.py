import argparse
import re
import sys


def module_span(text, top):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"module {top} not found")
    return header, text.index("endmodule", header.end())


def remove_ports(text, top, ports):
    header, end = module_span(text, top)
    body = text[header.end():end]

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"ports not in {top}: {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"no single output declaration of {port}")

    return text[:header.start(1)] + kept + text[header.end(1):header.end()] + body + text[end:]


# BLACK BOX PINS
# Input widths of each module declared in the box files, as {module: {pin: width}}.
def box_inputs(paths):
    boxes = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for module in re.finditer(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
            pins = boxes.setdefault(module.group(1), {})
            for msb, lsb, names in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(2), re.M):
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                for name in names.split(","):
                    pins[name.strip()] = width
    return boxes


# The index just past the parenthesis that closes the one at start. Escaped names run to the
# next white space and may hold any character.
def closing(text, start):
    depth = 0
    index = start
    while index < len(text):
        character = text[index]
        if character == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    sys.exit("unbalanced parentheses in an instance")


def tie_low(text, top, boxes, pins):
    header, end = module_span(text, top)
    body = text[header.end():end]
    instance = re.compile(r"^\s*(" + "|".join(re.escape(name) for name in boxes) + r")\s+(\\\S+|\w+)\s*\(", re.M)
    tied = []
    position = 0
    while boxes:
        match = instance.search(body, position)
        if not match:
            break
        statement_end = closing(body, match.end() - 1)
        statement = body[match.start():statement_end]
        for pin in pins:
            if pin not in boxes[match.group(1)]:
                continue
            connection = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", statement)
            if not connection:
                sys.exit(f"{match.group(2)} has no connection of {pin}")
            value = f"{boxes[match.group(1)][pin]}'b0"
            statement = statement[:connection.end()] + value + statement[closing(statement, connection.end() - 1) - 1:]
            tied.append(f"{match.group(2)}.{pin}")
        body = body[:match.start()] + statement + body[statement_end:]
        position = match.start() + len(statement)
    if not tied:
        sys.exit(f"no instance in {top} has a pin {' or '.join(pins)} to tie low")
    print(f"tied low: {' '.join(tied)}")
    return text[:header.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(
        description="Turn output ports of a top module into wires, and tie input pins of its black boxes low.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("--boxes", action="append", default=[], help="file that declares the black boxes")
    parser.add_argument("--tie-low", action="append", default=[], metavar="PIN",
                        help="input pin tied low at every instance of a black box that has it")
    args = parser.parse_args()
    if args.tie_low and not args.boxes:
        parser.error("--tie-low needs --boxes")
    with open(args.netlist) as source:
        text = source.read()
    if args.port:
        text = remove_ports(text, args.top, args.port)
    if args.tie_low:
        text = tie_low(text, args.top, box_inputs(args.boxes), args.tie_low)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
