"""Shapes of the regular wiring in a DEF, one line each, for flow/hold_wires.tcl.

    python3 flow/wire_shapes.py DESIGN.def VIAS.txt SHAPES.txt

VIAS.txt gives each via's bottom and top layer. Each output line is one of
    S net layer x0 y0 ext0 x1 y1 ext1 taper   a segment; ext -1 is the default half width
    V net via x y                             a via at a point
    R net layer x0 y0 x1 y1                   a patch
"""

import sys


def via_layers(path):
    layers = {}
    with open(path) as lines:
        for line in lines:
            name, bottom, top = line.split()
            layers[name] = (bottom, top)
    return layers


def nets_section(path):
    with open(path) as source:
        text = source.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return text[start:end]


def routing(tokens, index, name, vias, output):
    layer = None
    taper = 0
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            return index
        if token == "NEW":
            layer = tokens[index + 1]
            taper = 0
            point = None
            index += 2
        elif token in ("TAPER",):
            taper = 1
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
            x, y = point[0], point[1]
            output.write(f"R {name} {layer} {x + dx0} {y + dy0} {x + dx1} {y + dy1}\n")
            index += 7
        elif token == "VIRTUAL":
            point = (int(tokens[index + 2]), int(tokens[index + 3]), -1)
            index += 5
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else -1
            if point is not None and (x, y) != (point[0], point[1]):
                output.write(f"S {name} {layer} {point[0]} {point[1]} {point[2]} {x} {y} {ext} {taper}\n")
            point = (x, y, ext)
            index = close + 1
        elif layer is None:
            layer = token
            index += 1
        else:
            if token not in vias:
                raise SystemExit(f"wire_shapes: net {name}: unknown via or keyword {token}")
            output.write(f"V {name} {token} {point[0]} {point[1]}\n")
            bottom, top = vias[token]
            layer = top if layer == bottom else bottom
            point = (point[0], point[1], -1)
            index += 1
    return index


def main():
    def_path, vias_path, shapes_path = sys.argv[1:4]
    vias = via_layers(vias_path)
    section = nets_section(def_path)
    nets = 0
    with open(shapes_path, "w") as output:
        for statement in section.split(";")[1:]:
            tokens = statement.split()
            if len(tokens) < 2 or tokens[0] != "-":
                continue
            name = tokens[1]
            index = 2
            routed = False
            while index < len(tokens):
                if tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    index = routing(tokens, index + 2, name, vias, output)
                    routed = True
                else:
                    index += 1
            nets += routed
    print(f"wire_shapes: {nets} routed nets")


main()
