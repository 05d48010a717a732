import re
import sys

source, target = sys.argv[1:3]

with open(source) as stream:
    text = stream.read()

# first two-input AND of the block's logic, away from the scan chains
for gate in re.finditer(r"^\s*sky130_fd_sc_hd__and2_(\d+)\s+(\S+)\s*\(([^;]*)\);", text, re.MULTILINE):
    if "scan" not in gate.group(0):
        break
else:
    sys.exit(f"no two-input AND outside the scan chains in {source}")

drive, name = gate.group(1), gate.group(2)
start = gate.start(0) + gate.group(0).index("sky130_fd_sc_hd__and2_")
end = start + len(f"sky130_fd_sc_hd__and2_{drive}")
with open(target, "w") as stream:
    stream.write(text[:start] + f"sky130_fd_sc_hd__or2_{drive}" + text[end:])
print(f"{name}: and2_{drive} became or2_{drive}")
