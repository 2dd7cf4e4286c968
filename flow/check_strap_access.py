import sys

EDGES = ("west", "east")


def fail(message):
    print(f"FAIL  strap access: {message}")
    sys.exit(1)


def parse(lef_text, macro):
    """Outline, pin shapes by name and use, and obstructions, by layer."""
    size = None
    pins = {}
    obstructions = {}
    in_macro = False
    pin = None
    use = {}
    in_port = False
    in_obs = False
    layer = None
    for number, raw in enumerate(lef_text.splitlines(), start=1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        if not in_macro:
            if words[:2] == ["MACRO", macro]:
                in_macro = True
            continue
        if words[:2] == ["END", macro]:
            break
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif pin and words[0] == "USE":
            use[pin] = words[1]
        elif pin and words[0] == "PORT":
            in_port = True
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER" and (in_port or in_obs):
            layer = words[1]
        elif words[0] == "RECT" and (in_port or in_obs):
            values = [float(value) for value in words[1:5]]
            if len(words) < 6 or words[5] != ";" or layer is None:
                fail(f"line {number}: unread RECT '{line}'")
            shape = (layer, *values)
            if in_port:
                pins[pin].append(shape)
            else:
                obstructions.setdefault(layer, []).append(tuple(values))
        elif words[0] in ("POLYGON", "PATH", "VIA") and (in_port or in_obs):
            fail(f"line {number}: {words[0]} shapes are not read")
        elif words[0] == "END":
            if in_port:
                in_port = False
                layer = None
            elif in_obs:
                in_obs = False
                layer = None
            elif pin and words[1:2] == [pin]:
                pin = None
    if not in_macro:
        fail(f"no MACRO {macro}")
    if size is None:
        fail(f"MACRO {macro} has no SIZE")
    return size, pins, use, obstructions


def overlaps(first, second):
    """True where two boxes share area, not only an edge."""
    return (first[0] < second[2] and second[0] < first[2]
            and first[1] < second[3] and second[1] < first[3])


def join_pieces(boxes):
    """Boxes of one height and row that touch or overlap, as one box."""
    joined = []
    for box in sorted(boxes, key=lambda box: (box[1], box[3], box[0])):
        last = joined[-1] if joined else None
        if last and last[1] == box[1] and last[3] == box[3] and box[0] <= last[2]:
            joined[-1] = (last[0], last[1], max(last[2], box[2]), last[3])
        else:
            joined.append(tuple(box))
    return joined


def inside(inner, outer):
    return (inner[0] >= outer[0] and inner[1] >= outer[1]
            and inner[2] <= outer[2] and inner[3] <= outer[3])


def main():
    if len(sys.argv) != 4:
        fail("usage: check_strap_access.py LEF MACRO LAYER")
    lef_file, macro, strap_layer = sys.argv[1:]
    try:
        with open(lef_file) as channel:
            text = channel.read()
    except OSError as error:
        fail(f"cannot read {lef_file}: {error}")
    (width, height), pins, use, obstructions = parse(text, macro)

    supply = [name for name in pins if use.get(name) in ("POWER", "GROUND")]
    if not supply:
        fail("no supply pin")
    blocked = 0
    straps = 0
    for name in supply:
        shapes = [shape[1:] for shape in pins[name] if shape[0] == strap_layer]
        if not shapes:
            fail(f"supply pin {name} has no shape on {strap_layer}")
        others = [shape[1:] for other in pins if other != name
                  for shape in pins[other] if shape[0] == strap_layer]
        # Pieces of one strap are joined, and shapes that are no horizontal
        # strap must lie on one, such as the pin marks at a strap's ends.
        long_shapes = join_pieces(shape for shape in shapes if shape[2] - shape[0] > shape[3] - shape[1])
        for shape in shapes:
            if not any(inside(shape, strap) for strap in long_shapes):
                fail(f"{name} shape {shape} is neither a horizontal strap nor on one")
        for strap in long_shapes:
            x_min, y_min, x_max, y_max = strap
            strap_height = y_max - y_min
            straps += 1
            # A chip wire of the strap's height comes in from each edge and
            # overlaps the pin by that height. It must meet no obstruction
            # and no other pin on the layer.
            for edge in EDGES:
                if edge == "west":
                    wire = (0.0, y_min, x_min + strap_height, y_max)
                else:
                    wire = (x_max - strap_height, y_min, width, y_max)
                hits = [box for box in obstructions.get(strap_layer, []) if overlaps(wire, box)]
                hits += [box for box in others if overlaps(wire, box)]
                if hits:
                    blocked += 1
                    if blocked <= 10:
                        print(f"blocked: {name} strap at y = {y_min} to {y_max} from the {edge} edge, "
                              f"{len(hits)} shapes in the way, first {hits[0]}")
    if blocked:
        fail(f"{blocked} of {2 * straps} edge entries are blocked on {strap_layer}")
    print(f"PASS  strap access: all {straps} supply straps of {macro} on {strap_layer} "
          f"reachable from both edges ({width} x {height} um)")


if __name__ == "__main__":
    main()
