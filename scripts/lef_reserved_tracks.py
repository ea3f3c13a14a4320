#!/usr/bin/env python3
# ============================================================
# lef_reserved_tracks.py  Reserved M7 tracks in the top's LEF
# ============================================================

import argparse
import bisect
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--tech", default="/opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef")
parser.add_argument("--def", dest="def_path", help="routed DEF of the top, for its track grid and M7 shapes")
parser.add_argument("--offset", type=float, help="first track in um, when no DEF is given")
parser.add_argument("--layer", default="M7")
parser.add_argument("--every", type=int, default=4)
parser.add_argument("--whole", default="M1 M2 M3 M4 M5 M6", help="layers obstructed over the whole die")
args = parser.parse_args()

fails = 0


def line(status, name, figure):
    global fails
    print(f"{status:<4}  {name:<24} {figure}")
    if status == "FAIL":
        fails += 1


def dbu(text):
    return round(float(text) * 1000)


def um(value):
    return f"{value / 1000:.3f}"


def statements(path):
    with open(path) as stream:
        for text in stream:
            fields = text.split("#", 1)[0].replace(";", " ; ").split()
            if fields:
                yield text[0] != " ", fields


# ------------------------------------------------------------
# Tech LEF
# ------------------------------------------------------------
# Layer rules of the routing layer, and the metal of every fixed via.
# Every block of the file opens and closes in the first column.
def read_tech(path, layer):
    rules = {}
    vias = {}
    block = None
    current = None
    for outer, fields in statements(path):
        if outer and block is None:
            block = (fields[0], fields[1] if len(fields) > 1 else "")
            if block[0] == "VIA":
                vias[block[1]] = []
            continue
        if outer and fields[0] == "END":
            block = None
            continue
        if block == ("LAYER", layer) and fields[0] in ("PITCH", "WIDTH", "SPACING") and fields[0] not in rules:
            rules[fields[0]] = dbu(fields[1])
        elif block and block[0] == "VIA":
            if fields[0] == "LAYER":
                current = fields[1]
            elif fields[0] == "RECT":
                box = [dbu(value) for value in fields[1:5]]
                vias[block[1]].append((current, min(box[0], box[2]), max(box[0], box[2])))
    missing = {"PITCH", "WIDTH", "SPACING"} - set(rules)
    if missing:
        raise ValueError(f"{path}: layer {layer} has no {', '.join(sorted(missing))}")
    return rules, vias


# ------------------------------------------------------------
# Abstract LEF
# ------------------------------------------------------------
# Returns the die size and, for each layer, the obstruction and the pin
# rectangles as (x0, y0, x1, y1).
def read_abstract(path):
    size = None
    obstructions = {}
    pins = {}
    target = None
    pin = None
    layer = None
    for _, fields in statements(path):
        word = fields[0]
        if word == "SIZE":
            size = (dbu(fields[1]), dbu(fields[3]))
        elif word == "PIN":
            target, pin = pins, fields[1]
        elif word == "OBS":
            target, pin = obstructions, None
        elif word == "END" and target is not None and (pin is None or fields[1:2] == [pin]):
            target = None
        elif word == "LAYER":
            layer = fields[1]
        elif word == "RECT" and target is not None:
            values = fields[3:7] if fields[1] == "MASK" else fields[1:5]
            box = [dbu(value) for value in values]
            target.setdefault(layer, []).append(
                (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3])))
        elif word == "POLYGON" and target is not None:
            raise ValueError(f"{path}: POLYGON on {layer} is not supported")
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, obstructions, pins


# x intervals over which the rectangles cover the whole height
def full_height(rects, height):
    rects = sorted(rects)
    edges = sorted({x for box in rects for x in (box[0], box[2])})
    covered = []
    active = []
    index = 0
    for left, right in zip(edges, edges[1:]):
        while index < len(rects) and rects[index][0] <= left:
            active.append(rects[index])
            index += 1
        active = [box for box in active if box[2] >= right]
        top = 0
        for bottom, upper in sorted((box[1], box[3]) for box in active):
            if bottom > top:
                break
            top = max(top, upper)
        if top >= height:
            if covered and covered[-1][1] == left:
                covered[-1] = (covered[-1][0], right)
            else:
                covered.append((left, right))
    return covered


def merged(intervals):
    result = []
    for left, right in sorted(intervals):
        if result and left <= result[-1][1]:
            result[-1] = (result[-1][0], max(result[-1][1], right))
        else:
            result.append((left, right))
    return result


# ------------------------------------------------------------
# Routed DEF
# ------------------------------------------------------------
# The track grid, the flow's obstructions and the x extent of every wire,
# patch and via pad of the layer.
def via_rule(fields):
    cut = fields["CUTSIZE"]
    spacing = fields["CUTSPACING"]
    enclosure = fields["ENCLOSURE"]
    _, columns = fields.get("ROWCOL", (1, 1))
    origin = fields.get("ORIGIN", (0, 0))[0]
    offset = fields.get("OFFSET", (0, 0, 0, 0))
    span = columns * cut[0] + (columns - 1) * spacing[0]
    bottom, _, top = fields["LAYERS"]
    shapes = []
    for layer, extra, shift in ((bottom, enclosure[0], offset[0]), (top, enclosure[2], offset[2])):
        shapes.append((layer, origin + shift - span // 2 - extra, origin + shift + span // 2 + extra))
    return shapes


def read_def(path, layer, vias, default_width):
    die = None
    grid = None
    blocked = []
    shapes = []
    widths = [default_width]
    section = None
    words = []
    state = {"layer": None, "width": 0, "point": None, "route": False}
    with open(path) as stream:
        lines = list(stream)
    for text in lines:
        head = text.split(None, 1)[0] if text.strip() else ""
        if head == "DIEAREA":
            fields = text.split()
            die = (int(fields[2]), int(fields[3]), int(fields[6]), int(fields[7]))
            continue
        if head == "TRACKS":
            fields = text.split()
            if fields[1] == "X" and fields[-2] == layer:
                grid = (int(fields[2]), int(fields[4]), int(fields[6]))
            continue
        if head in ("VIAS", "BLOCKAGES", "FILLS", "SPECIALNETS", "NETS", "NONDEFAULTRULES", "PINS"):
            section = head
            words = []
            continue
        if head == "END" and section and text.split()[1] == section:
            if section in ("VIAS",):
                for statement in " ".join(words).split(";"):
                    define_via(statement.split(), vias)
            section = None
            continue
        if section is None:
            continue
        fields = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
        if section == "VIAS":
            words.extend(fields)
        elif section in ("BLOCKAGES", "FILLS"):
            if len(fields) > 2 and fields[1] == "LAYER" and fields[2] == layer:
                if "RECT" not in fields:
                    raise ValueError(f"{path}: a {section} shape on {layer} is not a rectangle")
                at = fields.index("RECT")
                x0, x1 = sorted((int(fields[at + 2]), int(fields[at + 6])))
                if section == "FILLS":
                    shapes.append((x0, x1))
                else:
                    blocked.append((x0 + x1) // 2)
        elif section == "NONDEFAULTRULES":
            for at, word in enumerate(fields[:-3]):
                if word == "LAYER" and fields[at + 1] == layer and fields[at + 2] == "WIDTH":
                    widths.append(int(fields[at + 3]))
        elif section == "PINS":
            for at, word in enumerate(fields[:-1]):
                if word == "LAYER" and fields[at + 1] == layer:
                    raise ValueError(f"{path}: a pin on {layer} is not supported")
        else:
            routes(fields, section == "SPECIALNETS", layer, vias, max(widths), shapes, state)
    if grid is None or die is None:
        raise ValueError(f"{path}: no DIEAREA or no TRACKS X on {layer}")
    return die, grid, blocked, shapes


def define_via(fields, vias):
    if len(fields) < 2 or fields[0] != "-":
        return
    name = fields[1]
    shapes = []
    rule = {}
    at = 2
    while at < len(fields):
        word = fields[at]
        if word == "RECT" or word == "POLYGON":
            layer = fields[at + 1]
            points = [int(value) for value in fields[at + 2:] if value.lstrip("-").isdigit()]
            count = 4
            if word == "POLYGON":
                end = at + 2
                while end < len(fields) and fields[end] != "+":
                    end += 1
                count = len([value for value in fields[at + 2:end] if value.lstrip("-").isdigit()])
            xs = points[0:count:2]
            shapes.append((layer, min(xs), max(xs)))
        elif word in ("CUTSIZE", "CUTSPACING", "ORIGIN"):
            rule[word] = (int(fields[at + 1]), int(fields[at + 2]))
        elif word in ("ENCLOSURE", "OFFSET"):
            rule[word] = tuple(int(value) for value in fields[at + 1:at + 5])
        elif word == "ROWCOL":
            rule[word] = (int(fields[at + 1]), int(fields[at + 2]))
        elif word == "LAYERS":
            rule[word] = tuple(fields[at + 1:at + 4])
        at += 1
    if "LAYERS" in rule:
        shapes.extend(via_rule(rule))
    vias[name] = shapes


# The route state is kept across lines.
ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD")


def routes(fields, special, layer, vias, width, shapes, state):
    at = 0
    while at < len(fields):
        word = fields[at]
        if word in (";", "-"):
            state["route"] = False
            state["point"] = None
        elif word in ROUTE_STARTS:
            if word == "SHIELD":
                at += 1
            at += 1
            state["route"] = True
            state["layer"] = fields[at]
            state["point"] = None
            state["width"] = width
            if special and at + 1 < len(fields) and fields[at + 1].isdigit():
                at += 1
                state["width"] = int(fields[at])
        elif word == "+" and at + 1 < len(fields):
            following = fields[at + 1]
            if following in ("SHAPE", "MASK"):
                at += 2
            elif following in ("RECT", "POLYGON") and special:
                target = fields[at + 2]
                end = at + 3
                numbers = []
                while end < len(fields) and fields[end] not in ("+", ";", "NEW"):
                    if fields[end].lstrip("-").isdigit():
                        numbers.append(int(fields[end]))
                    end += 1
                if target == layer:
                    xs = numbers[0::2]
                    shapes.append((min(xs), max(xs)))
                state["route"] = False
                at = end - 1
            elif following not in ROUTE_STARTS:
                state["route"] = False
        elif not state["route"]:
            pass
        elif word == "(":
            close = fields.index(")", at)
            values = fields[at + 1:close]
            previous = state["point"]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and state["layer"] == layer:
                half = max(state["width"] // 2, 1)
                shapes.append((min(previous[0], x) - half, max(previous[0], x) + half))
            state["point"] = (x, y)
            at = close
        elif word == "RECT" and fields[at + 1] == "(":
            close = fields.index(")", at)
            dx0, _, dx1, _ = (int(value) for value in fields[at + 2:close])
            if state["layer"] == layer and state["point"] is not None:
                x = state["point"][0]
                shapes.append((x + min(dx0, dx1), x + max(dx0, dx1)))
            at = close
        elif word == "VIRTUAL":
            close = fields.index(")", at)
            values = fields[at + 2:close]
            previous = state["point"]
            state["point"] = (previous[0] if values[0] == "*" else int(values[0]),
                              previous[1] if values[1] == "*" else int(values[1]))
            at = close
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            at += 1
        elif word == "TAPER":
            pass
        elif word in vias:
            columns, step = 1, 0
            if at + 7 < len(fields) and fields[at + 1] == "DO":
                columns, step = int(fields[at + 2]), int(fields[at + 6])
                at += 7
            x = state["point"][0]
            layers = set()
            for via_layer, x0, x1 in vias[word]:
                layers.add(via_layer)
                if via_layer == layer:
                    shapes.append((x + x0, x + x1 + (columns - 1) * step))
            if state["layer"] in layers and not special:
                others = [name for name in layers if name != state["layer"] and name.startswith("M")]
                if others:
                    state["layer"] = others[0] if len(others) == 1 else state["layer"]
        else:
            raise ValueError(f"unknown word {word} in a route: {' '.join(fields)}")
        at += 1


# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------
try:
    rules, vias = read_tech(args.tech, args.layer)
    (width, height), obstructions, pins = read_abstract(args.lef)
    line("info", "die", f"{um(width)} x {um(height)} um, {args.layer} pitch {um(rules['PITCH'])}, "
         f"width {um(rules['WIDTH'])}, spacing {um(rules['SPACING'])} um")

    for name in args.whole.split():
        covered = full_height(obstructions.get(name, []), height)
        whole = covered == [(0, width)]
        line("PASS" if whole else "FAIL", f"{name} obstructed", "over the whole die" if whole else
             f"{len(covered)} covered spans, {sum(b - a for a, b in covered) * 100 / width:.2f}% of the width")

    grid = None
    if args.def_path:
        die, grid, blocked, shapes = read_def(args.def_path, args.layer, vias, rules["WIDTH"])
        if die != (0, 0, width, height):
            raise ValueError(f"{args.def_path}: die {die} is not the LEF's 0 0 {width} {height}")
        offset, count, step = grid
        if step != rules["PITCH"]:
            raise ValueError(f"{args.def_path}: {args.layer} track step {step} is not the pitch {rules['PITCH']}")
    elif args.offset is not None:
        offset, step = dbu(args.offset), rules["PITCH"]
        count = (width - offset + step - 1) // step
    else:
        raise ValueError("the first track needs --def or --offset")
    tracks = [offset + index * step for index in range(count) if offset + index * step < width]
    reserved = tracks[::args.every]
    line("info", "tracks", f"{len(tracks)} {args.layer} tracks from x = {um(offset)} um, "
         f"{len(reserved)} reserved (every {args.every}th, pitch {um(step * args.every)} um)")

    # A reserved track is free when no obstruction or pin comes within the
    # spacing of its wire. Any other track is blocked when its centre line
    # is obstructed over the whole die height.
    layer_obs = obstructions.get(args.layer, [])
    taken = merged([(box[0], box[2]) for box in layer_obs + pins.get(args.layer, [])])
    openings = []
    left = 0
    for x0, x1 in taken:
        if x0 > left:
            openings.append((left, x0))
        left = max(left, x1)
    if left < width:
        openings.append((left, width))
    sizes = sorted(x1 - x0 for x0, x1 in openings)
    line("info", "openings", f"{len(openings)} on {args.layer}, "
         + (f"{um(sizes[0])} to {um(sizes[-1])} um wide" if sizes else "none"))

    reach = rules["WIDTH"] // 2 + rules["SPACING"]
    starts = [x0 for x0, _ in taken]
    closed = []
    for x in reserved:
        index = bisect.bisect_left(starts, x + reach)
        if index > 0 and taken[index - 1][1] > x - reach:
            closed.append(x)
    line("PASS" if not closed else "FAIL", "reserved tracks free",
         f"{len(reserved) - len(closed)} of {len(reserved)}"
         + (f", first closed at x = {', '.join(um(x) for x in closed[:4])} um" if closed else ""))

    covered = full_height(layer_obs, height)
    covered_starts = [x0 for x0, _ in covered]
    reserved_set = set(reserved)
    open_tracks = []
    for x in tracks:
        if x in reserved_set:
            continue
        index = bisect.bisect_right(covered_starts, x)
        if index == 0 or covered[index - 1][1] < x:
            open_tracks.append(x)
    line("PASS" if not open_tracks else "FAIL", "other tracks blocked",
         f"{len(tracks) - len(reserved) - len(open_tracks)} of {len(tracks) - len(reserved)}"
         + (f", first open at x = {', '.join(um(x) for x in open_tracks[:4])} um" if open_tracks else ""))

    if args.def_path:
        missing = sorted(set(reserved) - set(blocked))
        extra = sorted(set(blocked) - set(reserved))
        line("PASS" if not missing and not extra else "FAIL", "flow blockages",
             f"{len(blocked)} {args.layer} blockages in the DEF, {len(missing)} reserved tracks without one, "
             f"{len(extra)} off a reserved track")

        opening_ends = [x1 for _, x1 in openings]
        hits = []
        nearest = None
        for x0, x1 in shapes:
            index = bisect.bisect_right(opening_ends, x0)
            if index < len(openings) and openings[index][0] < x1:
                hits.append((x0, x1))
                continue
            for near in (index - 1, index):
                if 0 <= near < len(openings):
                    gap = max(openings[near][0] - x1, x0 - openings[near][1])
                    nearest = gap if nearest is None else min(nearest, gap)
        line("PASS" if not hits else "FAIL", "routed shapes clear",
             f"{len(hits)} of {len(shapes)} {args.layer} shapes in an opening"
             + (f", first at x = {', '.join(um(a) + '-' + um(b) for a, b in hits[:4])} um" if hits
                else f", nearest edge {um(nearest)} um from an opening" if nearest is not None else ""))
except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
    line("FAIL", "reserved tracks", f"could not run: {error}")

print(f"lef_reserved_tracks: {fails} failed")
sys.exit(1 if fails else 0)
