#!/usr/bin/env python3
"""A fault planted in a copy of a netlist written by OpenROAD's write_verilog."""
import re
import sys


def header(lines, instance):
    """Index of the line that opens INSTANCE, matched without escapes."""
    pattern = re.compile(r"^\s*\S+\s+\\?" + re.escape(instance) + r"\s+\(")
    found = [index for index, line in enumerate(lines) if pattern.match(line)]
    if len(found) != 1:
        sys.exit(f"plant: instance {instance} found {len(found)} times")
    return found[0]


def pin_line(lines, start, pin):
    for index in range(start, len(lines)):
        if re.search(r"\." + re.escape(pin) + r"\(", lines[index]):
            return index
        if lines[index].rstrip().endswith(");"):
            break
    sys.exit(f"plant: pin {pin} not found")


def main():
    mode, netlist, out = sys.argv[1:4]
    with open(netlist) as handle:
        lines = handle.read().split("\n")

    if mode == "pin":
        instance, pin, value = sys.argv[4:7]
        if ":" in value and not value.startswith("1'"):
            other, other_pin = value.rsplit(":", 1)
            line = lines[pin_line(lines, header(lines, other), other_pin)]
            value = re.search(r"\." + re.escape(other_pin) + r"\((.*?)\)[,)]", line).group(1)
        index = pin_line(lines, header(lines, instance), pin)
        lines[index] = re.sub(r"(\." + re.escape(pin) + r"\().*?(\)[,)];?)$", lambda m: m.group(1) + value + m.group(2), lines[index].rstrip())
        print(f"plant: {instance}/{pin} now on {value}")
    elif mode == "cell":
        instance, cell = sys.argv[4:6]
        index = header(lines, instance)
        lines[index] = re.sub(r"^(\s*)\S+", lambda m: m.group(1) + cell, lines[index], count=1)
        print(f"plant: {instance} is now a {cell}")
    elif mode == "module":
        old, new = sys.argv[4:6]
        found = [index for index, line in enumerate(lines) if line.startswith(f"module {old} ")]
        if len(found) != 1:
            sys.exit(f"plant: module {old} found {len(found)} times")
        lines[found[0]] = lines[found[0]].replace(f"module {old} ", f"module {new} ", 1)
        print(f"plant: module {old} renamed {new}")
    else:
        sys.exit("plant: the modes are pin, cell and module")

    with open(out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
