#!/usr/bin/env python3
"""Write a copy of a flat netlist with one fault, for the gate-level checks to refuse.

usage: gatesim_mutate.py NETLIST COPY FAULT [WORDS]

  swap-scan-inputs A B   scan_in[A] and scan_in[B] trade places
  skip-scan-flop         one scan flop is bypassed, so its chain is one flop short
  open-scan-link         one scan flop takes its scan input from a tie-low
  release-reset PORT     the flop behind output PORT loses its reset
"""

import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
# single-input cells that a traced output may pass through
PASS_CELL = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")


def parse(text):
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances.append({"cell": cell, "name": name, "pins": pins, "span": match.span(3)})
    return instances


def reconnect(text, instance, pin, net):
    start, end = instance["span"]
    body = text[start:end]
    pattern = re.compile(r"\." + pin + r"\(\s*(\\\S+|[^()\s]*)\s*\)")
    if len(pattern.findall(body)) != 1:
        sys.exit(f"mutate: {instance['name']} has no single pin {pin}")
    # an escaped name ends at white space
    if net.startswith("\\"):
        net += " "
    body = pattern.sub(lambda _: f".{pin}({net})", body)
    return text[:start] + body + text[end:]


def scan_flops(instances):
    return [inst for inst in instances if SCAN_FLOP.match(inst["cell"])]


def linked_pair(instances):
    """The first scan flop whose scan input is the output of another scan flop."""
    flops = scan_flops(instances)
    by_output = {inst["pins"].get("Q"): inst for inst in flops}
    for inst in flops:
        source = by_output.get(inst["pins"].get("SCD"))
        if source is not None and source is not inst:
            return source, inst
    sys.exit("mutate: no scan flop fed straight from another")


def swap_scan_inputs(text, first, second):
    names = [f"scan_in[{first}]", f"scan_in[{second}]"]
    for name in names:
        if name not in text:
            sys.exit(f"mutate: {name} is not connected")
    marker = "\0"
    text = text.replace(names[0], marker)
    text = text.replace(names[1], names[0])
    return text.replace(marker, names[1]), f"scan_in[{first}] and scan_in[{second}] swapped"


def skip_scan_flop(text):
    source, target = linked_pair(parse(text))
    text = reconnect(text, target, "SCD", source["pins"]["SCD"])
    return text, f"{source['name']} bypassed, {target['name']} shifts from {source['pins']['SCD']}"


def open_scan_link(text):
    _, target = linked_pair(parse(text))
    return reconnect(text, target, "SCD", "1'b0"), f"scan input of {target['name']} tied low"


def release_reset(text, port):
    instances = parse(text)
    drivers = {}
    for inst in instances:
        for pin in ("X", "Y", "Q"):
            if pin in inst["pins"]:
                drivers[inst["pins"][pin]] = inst
    net = port
    for _ in range(20):
        inst = drivers.get(net)
        if inst is None:
            sys.exit(f"mutate: nothing drives {net}")
        if SCAN_FLOP.match(inst["cell"]):
            return reconnect(text, inst, "RESET_B", "1'b1"), f"reset of {inst['name']} (drives {port}) tied inactive"
        if not PASS_CELL.match(inst["cell"]):
            sys.exit(f"mutate: {port} is driven through {inst['cell']} {inst['name']}")
        net = inst["pins"]["A"]
    sys.exit(f"mutate: no flop found behind {port}")


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    source, destination, operation, *words = argv[1:]
    with open(source) as handle:
        text = handle.read()
    if operation == "swap-scan-inputs" and len(words) == 2:
        text, note = swap_scan_inputs(text, int(words[0]), int(words[1]))
    elif operation == "skip-scan-flop" and not words:
        text, note = skip_scan_flop(text)
    elif operation == "open-scan-link" and not words:
        text, note = open_scan_link(text)
    elif operation == "release-reset" and len(words) == 1:
        text, note = release_reset(text, words[0])
    else:
        sys.exit(__doc__)
    with open(destination, "w") as handle:
        handle.write(text)
    print(f"mutate: {note}")


if __name__ == "__main__":
    main(sys.argv)
