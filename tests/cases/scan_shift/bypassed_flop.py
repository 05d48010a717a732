import re
import sys

netlist, chains, output = sys.argv[1:4]
chain, position = 1, 20

with open(chains) as stream:
    flops = {line.split()[0]: line.split()[1:] for line in stream}
skipped, following = flops[f"scan_in[{chain}]"][position:position + 2]

with open(netlist) as stream:
    text = stream.read()


def span(flop):
    start = text.index(f" {flop} ")
    return start, text.index(";", start)


start, end = span(skipped)
scan_input = re.search(r"\.SCD\(([^)]*)\)", text[start:end]).group(1)
start, end = span(following)
instance, count = re.subn(r"\.SCD\([^)]*\)", lambda match: f".SCD({scan_input})", text[start:end])
if count != 1:
    sys.exit(f"no SCD connection on {following}")

# the next flop takes the skipped flop's scan input, so the chain is one flop shorter than the bench expects
with open(output, "w") as stream:
    stream.write(text[:start] + instance + text[end:])
print(f"scan chain {chain}: {skipped} bypassed")
