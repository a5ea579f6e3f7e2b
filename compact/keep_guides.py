"""Guides of an ECO step that changes a few nets on a routed layout.

usage: keep_guides.py PREVIOUS NEW OUTPUT CHANGED

PREVIOUS holds the guides that the last detailed route read, NEW the guides that the step's incremental global route
wrote (both as compact/trunk_guides.py writes them), and CHANGED the names of the nets whose pins the step changed, one
a line. OUTPUT takes NEW's guides for the changed nets and for nets that PREVIOUS does not have, and PREVIOUS's guides
for every other net of NEW, so that a net that the step did not touch keeps the guides it was routed in. After a
read_guides, the incremental global route of release 3.0's ECO wrote only the pin gcells of clock nets below the trunk
whose pins had not changed, and the detailed router stopped on 75 of them (DRT-0218, run 80).
"""

import sys


def read_guides(path):
    nets = {}
    order = []
    name = None
    boxes = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields == ["("] and name is not None and boxes is None:
                boxes = []
            elif fields == [")"] and boxes is not None:
                nets[name] = boxes
                order.append(name)
                name = None
                boxes = None
            elif len(fields) == 5 and boxes is not None:
                boxes.append(line.strip())
            elif len(fields) == 1 and name is None and boxes is None:
                name = fields[0]
            else:
                sys.exit(f"keep_guides: unparsed line {number} of {path}: {line.strip()}")
    if name is not None or boxes is not None:
        sys.exit(f"keep_guides: {path} ends inside the guides of {name}")
    if not nets:
        sys.exit(f"keep_guides: {path} holds no guides")
    return nets, order


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.split("\n\n")[1])
    previous, _ = read_guides(sys.argv[1])
    new, order = read_guides(sys.argv[2])
    with open(sys.argv[4]) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    missing = sorted(changed - set(new))
    if missing:
        sys.exit(f"keep_guides: changed nets without new guides: {' '.join(missing[:10])}")
    kept = taken = 0
    with open(sys.argv[3], "w") as handle:
        for name in order:
            if name in changed or name not in previous:
                boxes = new[name]
                taken += 1
            else:
                boxes = previous[name]
                kept += 1
            handle.write(f"{name}\n(\n")
            for box in boxes:
                handle.write(f"{box}\n")
            handle.write(")\n")
    gone = len(set(previous) - set(new))
    print(f"keep_guides: {kept} nets keep their guides, {taken} take new ones ({len(changed)} changed), "
          f"{gone} nets of the previous guides gone")


main()
