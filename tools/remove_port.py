"""Turns one port of a netlist's top module into a plain wire, for an equivalence check without it."""
import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()
module = re.search(r"\bmodule\s+\S+\s*\(", text)
if module is None:
    sys.exit(f"remove_port: no module in {source}")
start = module.end()
end = text.index(");", start)
names = [name.strip() for name in text[start:end].split(",")]
if port not in names:
    sys.exit(f"remove_port: {source} has no port {port}")
names.remove(port)
body, count = re.subn(r"\b(output|input|inout)(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                      r"wire\g<2>" + port + ";", text[end:], count=1)
if count != 1:
    sys.exit(f"remove_port: no declaration of {port} in {source}")
open(target, "w").write(text[:start] + ", ".join(names) + body)
print(f"remove_port: {port} is a wire in {target}")
