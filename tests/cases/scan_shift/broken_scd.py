import re
import sys

netlist, chains, output = sys.argv[1:4]
chain, position = 2, 9

with open(chains) as stream:
    flops = {line.split()[0]: line.split()[1:] for line in stream}
flop = flops[f"scan_in[{chain}]"][position]

with open(netlist) as stream:
    text = stream.read()
start = text.index(f" {flop} ")
end = text.index(";", start)
instance, count = re.subn(r"\.SCD\([^)]*\)", ".SCD()", text[start:end])
if count != 1:
    sys.exit(f"no SCD connection on {flop}")

# the flop's scan input is left open, so the chain is cut between its positions 8 and 9
with open(output, "w") as stream:
    stream.write(text[:start] + instance + text[end:])
print(f"scan chain {chain}: SCD of {flop} left open")
