import re
import sys

# Usage: abstract_obstructions.py LEF DBU XMIN YMIN XMAX YMAX (outline in DBU)
lef_file = sys.argv[1]
dbu = int(sys.argv[2])
outline = [int(value) for value in sys.argv[3:7]]
text = open(lef_file).read()


def to_dbu(value):
    return int(round(float(value) * dbu))


def microns(value):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


# PIN SHAPES
pin_shapes = {}
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)\n  END \1$", text, re.S | re.M):
    layer = None
    for line in pin.group(2).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer is None:
                sys.exit(f"abstract_obstructions: RECT before LAYER in pin {pin.group(1)}")
            pin_shapes.setdefault(layer, []).append([to_dbu(word) for word in words[1:5]])

# LAYERS OF THE OLD OBSTRUCTIONS
match = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
if not match:
    sys.exit(f"abstract_obstructions: no OBS section in {lef_file}")
layers = re.findall(r"LAYER (\S+) ;", match.group(1))
if not layers:
    sys.exit(f"abstract_obstructions: no layer in the OBS section of {lef_file}")


# OUTLINE LESS THE PINS
# Vertical slabs between the pin edges; in each slab the outline's height
# less the pins that span the slab, and equal neighbours joined.
def open_rectangles(shapes):
    x_min, y_min, x_max, y_max = outline
    edges = {x_min, x_max}
    for x1, _, x2, _ in shapes:
        edges.update(min(max(x, x_min), x_max) for x in (x1, x2))
    edges = sorted(edges)
    slabs = []
    for left, right in zip(edges, edges[1:]):
        covered = sorted((y1, y2) for x1, y1, x2, y2 in shapes if x1 <= left and x2 >= right)
        spans = []
        bottom = y_min
        for y1, y2 in covered:
            if y1 > bottom:
                spans.append((bottom, min(y1, y_max)))
            bottom = max(bottom, y2)
            if bottom >= y_max:
                break
        if bottom < y_max:
            spans.append((bottom, y_max))
        if slabs and slabs[-1][2] == spans and slabs[-1][1] == left:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, spans])
    return [(left, y1, right, y2) for left, right, spans in slabs for y1, y2 in spans if y2 > y1]


lines = ["  OBS"]
for layer in layers:
    lines.append(f"    LAYER {layer} ;")
    for rectangle in open_rectangles(pin_shapes.get(layer, [])):
        lines.append("     RECT  " + " ".join(microns(value) for value in rectangle) + " ;")
lines.append("  END")
sys.stdout.write(text[: match.start() + 1] + "\n".join(lines) + text[match.end() - 1 :])
