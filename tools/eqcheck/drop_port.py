#!/usr/bin/env python3
# ============================================================================
# drop_port.py  Turn output ports of a netlist into inner wires
# ============================================================================

import re
import sys


def drop_ports(text, top, ports):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if header is None:
        raise SystemExit(f"no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"module {top} has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body = text[header.end():]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"port {port} is not declared as an output")
    return text[:header.start()] + f"module {top} ({kept});" + body


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: drop_port.py IN.v OUT.v TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as netlist:
        text = netlist.read()
    with open(target, "w") as netlist:
        netlist.write(drop_ports(text, top, ports))


if __name__ == "__main__":
    main()
