import re
import sys

source, rtl, folder = sys.argv[1:4]
netlist = open(source).read()
STATEMENT = r"^[ \t]*(?P<cell>\S+)[ \t]+{name}[ \t]+\((?P<body>.*?)\);[ \t]*\n"


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w$]", name) else name + " "


def statement(text, name):
    pattern = re.compile(STATEMENT.format(name=re.escape(escaped(name).strip())), re.M | re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"{source}: {len(matches)} instances {name}")
    return matches[0]


def pins(match):
    return dict(re.findall(r"\.(\w+)\(\s*(\S+?)\s*\)", match.group("body")))


def reference(net):
    if net.startswith("\\"):
        return re.compile(re.escape(net) + r"(?=\s)")
    return re.compile(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$])")


def move_loads(text, net, target, keep):
    # every use of a net outside the given instance now names the target, which is kept as written
    text = text.replace(f"  wire {net};\n", "")
    kept = statement(text, keep)
    before, after = text[:kept.start()], text[kept.end():]
    count = len(reference(net).findall(before)) + len(reference(net).findall(after))
    if count < 1:
        sys.exit(f"{source}: net {net} has no load to move")
    before = reference(net).sub(lambda match: target, before)
    after = reference(net).sub(lambda match: target, after)
    return before + kept.group() + after


def tie(bit):
    return f"u_cfg_decoder.g_revision[{bit}].u_tie"


def write(case, text):
    if text == netlist:
        sys.exit(f"case {case}: the edit changed nothing")
    open(f"{folder}/{case}.v", "w").write(text)


def remove(text, name):
    match = statement(text, name)
    return text[:match.start()] + text[match.end():]


# folded: bit 8 (a 1) joins the constant net that synthesis already ties high
constant = [match for match in re.finditer(STATEMENT.format(name=r"\S+"), netlist, re.M | re.S)
            if match.group("cell") == "sky130_fd_sc_hd__conb_1" and list(pins(match)) == ["HI"]]
if not constant:
    sys.exit(f"{source}: no constant net tied high")
high = pins(constant[0])["HI"]
net = pins(statement(netlist, tie(8)))["HI"]
text = move_loads(netlist, net, high, constant[0].group().split()[1])
write("folded", remove(text, tie(8)))

# folded to a literal: bit 3 (a 0) read as 1'b0
net = pins(statement(netlist, tie(3)))["LO"]
text = remove(netlist, tie(3))
count = len(reference(net).findall(text))
if count < 2:
    sys.exit(f"{source}: net {net} of bit 3 has no load")
write("folded_literal", reference(net).sub("1'b0", text.replace(f"  wire {net};\n", "")))

# shared: bit 2 reads the LO net of bit 3 (both are 0 at every revision so far), and its own tie stays unloaded
net = pins(statement(netlist, tie(2)))["LO"]
text = move_loads(netlist, net, pins(statement(netlist, tie(3)))["LO"], tie(2))
match = statement(text, tie(2))
text = text[:match.start()] + match.group().replace(f".LO({pins(match)['LO']})", ".LO()") + text[match.end():]
write("shared", text)

# wrong output: the load of bit 0 moved to the tie's other output, as a metal-only change of that bit would do
match = statement(netlist, tie(0))
ties = pins(match)
body = match.group().replace(f".HI({ties['HI']})", ".HI(@)").replace(f".LO({ties['LO']})", f".LO({ties['HI']})")
body = body.replace(".HI(@)", f".HI({ties['LO']})")
write("wrong_output", netlist[:match.start()] + body + netlist[match.end():])
revised, count = re.subn(r"(REVISION_MINOR\s*=\s*8'd)(\d+);", lambda value: f"{value.group(1)}{int(value.group(2)) ^ 1};",
                         open(rtl).read())
if count != 1:
    sys.exit(f"{rtl}: no decimal REVISION_MINOR")
open(f"{folder}/wrong_output.rtl.sv", "w").write(revised)

# renamed: the tie of bit 5 made again under a name of the layout flow's
match = statement(netlist, tie(5))
renamed = match.group().replace(escaped(tie(5)), "TIE_ZERO_revision_5 ", 1)
write("renamed", netlist[:match.start()] + renamed + netlist[match.end():])

# retyped: the tie of bit 6 swapped for another cell
match = statement(netlist, tie(6))
write("retyped", netlist[:match.start()] + match.group().replace("sky130_fd_sc_hd__conb_1", "sky130_fd_sc_hd__buf_1", 1)
      + netlist[match.end():])

# scan input: the register of bit 3 takes the revision on SCD and its neighbour on D
register = "u_cfg_decoder.response_data[3]$_DFFE_PP_"
match = statement(netlist, register)
data = pins(match)["D"]
body = match.group().replace("sky130_fd_sc_hd__dfxtp_1", "sky130_fd_sc_hd__sdfxtp_1", 1)
body = body.replace(f".D({data})", f".D(\\u_cfg_decoder.response_data[2] ),\n    .SCD({data}),\n    .SCE(scan_en)")
write("scan_input", netlist[:match.start()] + body + netlist[match.end():])

# unreadable: an instance connected by position
write("unreadable", netlist.replace("\nendmodule", "\n  sky130_fd_sc_hd__buf_1 _unread_ (scan_en, scan_out);\nendmodule", 1))
