import re
import sys

patched_path, routed_path, changed_path, spliced_path = sys.argv[1:5]
changed = open(changed_path).read().split()


def nets_section(text):
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    return start.end(), end.start()


def entries(text):
    begin, end = nets_section(text)
    found = {}
    for match in re.finditer(r"^    - (\S+) .*?;\n(?=    - |\Z)", text[begin:end], re.M | re.S):
        found[match.group(1)] = (begin + match.start(), begin + match.end())
    return found


def wire_lengths(entry):
    lengths = {}
    vias = 0
    for statement in re.findall(r"(?:ROUTED|NEW) (.*)", entry):
        layer = statement.split()[0]
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement)
        x, y = None, None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(nx - x) + abs(ny - y)
            x, y = nx, ny
        if statement.rstrip(" ;").split()[-1] != ")":
            vias += 1
    return lengths, vias


patched = open(patched_path).read()
routed = open(routed_path).read()
old = entries(patched)
new = entries(routed)

# the changed nets' entries, connections and wires, come from the routed layout
for name in changed:
    if name not in old or name not in new:
        sys.exit(f"splice: {name} is missing from the {'patched' if name not in old else 'routed'} layout")
pieces = []
cursor = 0
for name in sorted(changed, key=lambda item: old[item][0]):
    entry = routed[new[name][0]:new[name][1]]
    pins = len(re.findall(r"\( \S+ \S+ \)", entry.split("+")[0]))
    if pins > 1 and "+ ROUTED" not in entry:
        sys.exit(f"splice: {name} has {pins} pins and no wire")
    start, end = old[name]
    pieces.append(patched[cursor:start])
    pieces.append(entry)
    cursor = end
    lengths, vias = wire_lengths(entry)
    layers = ", ".join(f"{layer} {length / 1000:.1f}" for layer, length in sorted(lengths.items()))
    print(f"splice: {name}: {pins} pins, {sum(lengths.values()) / 1000:.1f} um ({layers}), {vias} vias")
pieces.append(patched[cursor:])
open(spliced_path, "w").write("".join(pieces))
