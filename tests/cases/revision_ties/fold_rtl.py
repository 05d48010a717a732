import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# the revision's generate block, from its loop to the end that closes it
block = re.compile(r"^( *)for \(genvar b = 0; b < 16; b\+\+\) begin : g_revision\n.*?^\1end\n", re.M | re.S)
text, count = block.subn(r"\1assign revision = REVISION;\n", text)
if count != 1:
    sys.exit(f"{source}: found {count} g_revision blocks, expected 1")
open(target, "w").write(text)
