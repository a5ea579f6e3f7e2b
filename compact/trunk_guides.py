import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: trunk_guides.py GUIDES OUTPUT [CLOCK_NETS]")
guide_path, output_path = sys.argv[1:3]

# other clock nets (compact/clock_nets.tcl): the nets below the trunk, all of whose pins are standard-cell pins, a
# line each with the name and the gcell of each pin (x1 y1 x2 y2, dbu)
clock_nets = {}
if len(sys.argv) == 4:
    with open(sys.argv[3]) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 5 or (len(fields) - 1) % 4:
                sys.exit(f"trunk_guides: unparsed line in {sys.argv[3]}: {line.strip()}")
            values = [int(field) for field in fields[1:]]
            clock_nets[fields[0]] = [tuple(values[i:i + 4]) + ("li1",) for i in range(0, len(values), 4)]
    if not clock_nets:
        sys.exit(f"trunk_guides: {sys.argv[3]} lists no clock net")

# trunk nets: the outputs of the clock stage's clkbuf_16 trunk buffers, which carry the trunk's non-default rule
TRUNK = re.compile(r"clock_(trunk|ring)_(?!tap).*_clk$")
PIN_LAYERS = ("li1", "met1", "met2")
RUN_LAYERS = ("met3", "met4")

nets = []
with open(guide_path) as handle:
    name = None
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "(":
            boxes = []
        elif fields[0] == ")":
            nets.append((name, boxes))
        elif len(fields) == 5:
            boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
        else:
            name = fields[0]

# a trunk net's guide becomes its pin gcells on the lower layers and the box around them on met3 and met4, so that
# the router lays each run straight instead of along the global router's detour round the busy middle of the band
# another clock net is held so only where the global router took it out of that box: a delay chain of balance
# buffers at the band's east end went up to 120 um out of its way round busy gcells in the ECO's global route (run
# 61: clock_delay_net13693, 59 fF on a 20 um net, 0.53 ns of slew at ss), and the ring clock's insertion and skew
# with it
def held(pins):
    box = (min(b[0] for b in pins), min(b[1] for b in pins), max(b[2] for b in pins), max(b[3] for b in pins))
    return [pin[:4] + (layer,) for pin in pins for layer in PIN_LAYERS] + [box + (layer,) for layer in RUN_LAYERS]


def outside(boxes, pins):
    x1, y1 = min(b[0] for b in pins), min(b[1] for b in pins)
    x2, y2 = max(b[2] for b in pins), max(b[3] for b in pins)
    return any(b[0] < x1 or b[1] < y1 or b[2] > x2 or b[3] > y2 for b in boxes)


trunks = 0
detours = 0
found = 0
with open(output_path, "w") as handle:
    for name, boxes in nets:
        if TRUNK.match(name):
            pins = [box for box in boxes if box[4] == "li1"]
            if not pins:
                sys.exit(f"trunk_guides: {name} has no pin gcells")
            boxes = held(pins)
            trunks += 1
        elif name in clock_nets:
            found += 1
            pins = clock_nets[name]
            if outside(boxes, pins):
                boxes = held(pins)
                detours += 1
        handle.write(f"{name}\n(\n")
        for x1, y1, x2, y2, layer in boxes:
            handle.write(f"{x1} {y1} {x2} {y2} {layer}\n")
        handle.write(")\n")
if not trunks:
    sys.exit("trunk_guides: no trunk net in the guides")
print(f"trunk_guides: {trunks} trunk nets of {len(nets)} held to the box around their pins")
if clock_nets:
    if not found:
        sys.exit(f"trunk_guides: none of the {len(clock_nets)} listed clock nets is in the guides")
    print(f"trunk_guides: {found} of {len(clock_nets)} listed clock nets in the guides, {detours} taken out of the "
          "box around their pins and held to it")
