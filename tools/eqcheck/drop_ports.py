"""Takes output ports off the top module of a flat netlist, read from stdin.

The ports keep their nets as plain wires, so the logic that drove them stays.
"""
import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()
if not names:
    sys.exit("drop_ports.py: name the ports to drop")

found = set()


def port_list(match):
    ports = [p.strip() for p in match.group(2).split(",")]
    kept = []
    for port in ports:
        base = port.lstrip("\\").split("[")[0].strip()
        if base in names:
            found.add(base)
        else:
            kept.append(port)
    return match.group(1) + ", ".join(kept) + match.group(3)


text, count = re.subn(r"(module\s+\S+\s*\()([^;]*?)(\)\s*;)", port_list, text, count=1, flags=re.S)
if count != 1:
    sys.exit("drop_ports.py: no module header")


def declaration(match):
    return match.group(0).replace("output", "wire", 1)


for name in names:
    pattern = r"^\s*output\s+(\[[^\]]*\]\s*)?\\?" + re.escape(name) + r"\s*;"
    text, count = re.subn(pattern, declaration, text, flags=re.M)
    if count != 1:
        sys.exit(f"drop_ports.py: no output declaration of {name}")
missing = names - found
if missing:
    sys.exit(f"drop_ports.py: not in the port list: {' '.join(sorted(missing))}")
sys.stdout.write(text)
