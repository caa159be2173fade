# Routed wires whose own shapes leave a short step facing another of their edges
# Run by the ECO stage (flow/eco_route.tcl) in KLayout: klayout -b -r flow/wire_steps.py
#   -rd shapes=FILE -rd report=FILE -rd max_step=DBU
# The shapes file holds, for each signal net, its wire's rectangles and its vias' metal boxes, one
# line each ("LAYER x1 y1 x2 y2" in database units, after a line "net NAME"), and first one line
# "spacing LAYER DBU" for each routing layer, the minimum spacing of the technology LEF, after a line
# "dbu N" with the database units per micron.
#
# Route-14 and route-15 left one such wire: net _052791_, whose Via2 enclosure on Metal2 stands 5 nm
# wider than its Via1 enclosure and its off-track wire, under a wrong-way Metal2 jog of the same net
# 0.045 um higher. The step's edge faces the jog's lower edge 0.2099 um away, corner to corner, less
# than Metal2's 0.21 um, which the kit's deck reads as a notch and the detailed router does not. This
# script merges each net's shapes on each layer, and writes every step shorter than max_step whose
# outer side faces an edge of the same polygon closer than the layer's spacing, measured between the
# two edges. The ECO stage routes those nets again. It repairs the router's output; the kit's deck at
# sign-off judges the layout.
import math
import pya

shapes_path = globals().get("shapes")
report_path = globals().get("report")
if not shapes_path or not report_path:
    raise SystemExit("wire_steps: give -rd shapes=FILE -rd report=FILE")
max_step = int(globals().get("max_step", "10"))


def point_to_edge(px, py, ax, ay, bx, by):
    dx, dy = bx - ax, by - ay
    length = dx * dx + dy * dy
    t = 0.0 if length == 0 else max(0.0, min(1.0, ((px - ax) * dx + (py - ay) * dy) / length))
    return math.hypot(px - (ax + t * dx), py - (ay + t * dy))


def edge_distance(a, b, c, d):
    return min(point_to_edge(a.x, a.y, c.x, c.y, d.x, d.y), point_to_edge(b.x, b.y, c.x, c.y, d.x, d.y),
               point_to_edge(c.x, c.y, a.x, a.y, b.x, b.y), point_to_edge(d.x, d.y, a.x, a.y, b.x, b.y))


def contour_steps(points, spacing):
    """Steps of one closed contour; KLayout keeps the polygon's inside on each edge's right."""
    count = len(points)
    edges = [(points[i], points[(i + 1) % count]) for i in range(count)]
    found = []
    for i, (a, b) in enumerate(edges):
        if a.distance(b) >= max_step:
            continue
        step = (b.x - a.x, b.y - a.y)
        outward = (-step[1], step[0])
        for j, (c, d) in enumerate(edges):
            if (i - j) % count in (0, 1, count - 1):
                continue
            other = (d.x - c.x, d.y - c.y)
            # antiparallel, with the outside between the two
            if step[0] * other[0] + step[1] * other[1] >= 0 or step[0] * other[1] - step[1] * other[0] != 0:
                continue
            other_outward = (-other[1], other[0])
            if outward[0] * (c.x - a.x) + outward[1] * (c.y - a.y) <= 0:
                continue
            if other_outward[0] * (a.x - c.x) + other_outward[1] * (a.y - c.y) <= 0:
                continue
            distance = edge_distance(a, b, c, d)
            if distance < spacing:
                found.append((a.x, a.y, distance))
    return found


def net_steps(rects, spacings):
    found = []
    for layer, boxes in rects.items():
        if layer not in spacings:
            raise SystemExit("wire_steps: no spacing for layer %s" % layer)
        region = pya.Region()
        for box in boxes:
            region.insert(pya.Box(*box))
        region.merge()
        for polygon in region.each():
            for x, y, distance in contour_steps(list(polygon.each_point_hull()), spacings[layer]):
                found.append((layer, x, y, distance))
            for hole in range(polygon.holes()):
                for x, y, distance in contour_steps(list(polygon.each_point_hole(hole)), spacings[layer]):
                    found.append((layer, x, y, distance))
    return found


spacings = {}
dbu = None
nets = 0
lines = 0
results = []
net = None
rects = {}
with open(shapes_path) as shapes_file:
    for line in shapes_file:
        fields = line.split()
        lines += 1
        if not fields:
            continue
        if fields[0] == "dbu" and len(fields) == 2:
            dbu = float(fields[1])
        elif fields[0] == "spacing" and len(fields) == 3:
            spacings[fields[1]] = int(fields[2])
        elif fields[0] == "net" and len(fields) == 2:
            if net is not None:
                results += [(net,) + step for step in net_steps(rects, spacings)]
            net = fields[1]
            rects = {}
            nets += 1
        elif len(fields) == 5 and net is not None:
            rects.setdefault(fields[0], []).append(tuple(int(value) for value in fields[1:]))
        else:
            raise SystemExit("wire_steps: line %d not understood: %s" % (lines, line.strip()))
if net is not None:
    results += [(net,) + step for step in net_steps(rects, spacings)]
if not nets or not spacings or not dbu:
    raise SystemExit("wire_steps: no nets, spacings or database units in %s" % shapes_path)

with open(report_path, "w") as report_file:
    report_file.write("# net layer x_um y_um distance_um, steps under %d dbu in %d nets\n" % (max_step, nets))
    for name, layer, x, y, distance in results:
        report_file.write("%s %s %.3f %.3f %.4f\n" % (name, layer, x / dbu, y / dbu, distance / dbu))
print("wire_steps: %d steps in %d of %d nets" % (len(results), len({row[0] for row in results}), nets))
