#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\([^()]*\)|[^\s()]+")
KEYWORD_WITH_VALUE = {"MASK", "STYLE", "TAPERRULE", "SHAPE"}
KEYWORD_ALONE = {"TAPER", "VIRTUAL"}
WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
NET_OPTIONS = WIRE_STATUS | {"USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
                             "FREQUENCY", "NONDEFAULTRULE", "SHIELDNET", "VPIN", "SUBNET", "XTALK", "VOLTAGE",
                             "SPACING", "WIDTH"}
OPTION = re.compile(r"\+\s+(%s)\b" % "|".join(sorted(NET_OPTIONS)))


class DefError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.layers = []
        self.pitch = {}
        self.nets = {}
        self.special = {}
        self.has_nets = False
        self.has_end = False


def statements(lines, path, section, first_line):
    buffer = []
    start = first_line
    for number, line in lines:
        text = line.strip()
        if text.startswith("END " + section):
            if buffer:
                raise DefError(f"{path}:{start}: statement not closed before END {section}")
            return
        if not text:
            continue
        if not buffer:
            start = number
            if not text.startswith("- "):
                raise DefError(f"{path}:{number}: expected '- name' in {section}, found {text[:40]!r}")
        buffer.append(text)
        if text.endswith(";"):
            yield start, " ".join(buffer)
            buffer = []
    raise DefError(f"{path}: end of file inside {section}")


def split_net(text, path, number):
    body = text[2:-1].strip()
    name, _, rest = body.partition(" ")
    if not name:
        raise DefError(f"{path}:{number}: net without a name")
    plus = rest.find("+")
    head, tail = (rest, "") if plus < 0 else (rest[:plus], rest[plus:])
    pins = tuple(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    wires = []
    marks = list(OPTION.finditer(tail))
    for index, mark in enumerate(marks):
        if mark.group(1) in WIRE_STATUS:
            end = marks[index + 1].start() if index + 1 < len(marks) else len(tail)
            text = tail[mark.end():end].strip()
            if mark.group(1) == "SHIELD":
                text = text.partition(" ")[2]
            for path_text in re.split(r"\s+NEW\s+", text):
                if path_text:
                    wires.append(path_text)
    return name, pins, tuple(wires)


def read_def(path, keep=None):
    layout = Layout(path)
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    with handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["END", "DESIGN"]:
                layout.has_end = True
            try:
                if words[0] == "UNITS":
                    layout.units = int(words[3])
                elif words[0] == "TRACKS":
                    layer = words[words.index("LAYER") + 1]
                    if layer not in layout.pitch:
                        layout.layers.append(layer)
                    layout.pitch[layer] = max(layout.pitch.get(layer, 0), int(words[words.index("STEP") + 1]))
                elif words[0] in ("NETS", "SPECIALNETS"):
                    expected = int(words[1])
            except (ValueError, IndexError):
                raise DefError(f"{path}:{number}: cannot read {line.strip()[:60]!r}")
            if words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
                target = layout.nets if section == "NETS" else layout.special
                count = 0
                for start, text in statements(lines, path, section, number):
                    name, pins, wires = split_net(text, path, start)
                    count += 1
                    if keep is None or name in keep or section == "SPECIALNETS":
                        target[name] = (pins, wires)
                if count != expected:
                    raise DefError(f"{path}: {section} declares {expected} nets, {count} read")
                if section == "NETS":
                    layout.has_nets = True
    if not layout.has_nets:
        raise DefError(f"{path}: no NETS section")
    if not layout.has_end:
        raise DefError(f"{path}: no END DESIGN, so the file may be cut short")
    if layout.units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    return layout


def shapes(wires, path, name):
    segments = set()
    vias = set()
    patches = set()
    for text in wires:
        tokens = TOKEN.findall(text)
        layer = tokens[0]
        point = None
        drawing = False
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token[1:-1].split()
                if len(values) < 2 or (point is None and "*" in values[:2]):
                    raise DefError(f"{path}: net {name}: bad point {token}")
                x = point[0] if values[0] == "*" else coordinate(values[0], path, name)
                y = point[1] if values[1] == "*" else coordinate(values[1], path, name)
                if drawing:
                    segments.add((layer,) + min(point, (x, y)) + max(point, (x, y)))
                point = (x, y)
                drawing = True
            elif token == "RECT":
                if point is None or index + 1 >= len(tokens):
                    raise DefError(f"{path}: net {name}: RECT without a point")
                box = [coordinate(value, path, name) for value in tokens[index + 1][1:-1].split()]
                if len(box) != 4:
                    raise DefError(f"{path}: net {name}: bad RECT {tokens[index + 1]}")
                patches.add((layer, point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]))
                drawing = False
                index += 1
            elif token in KEYWORD_WITH_VALUE:
                index += 1
            elif token in KEYWORD_ALONE or token == "+":
                pass
            elif point is None:
                raise DefError(f"{path}: net {name}: {token} before any point")
            else:
                # a path that goes on after a via is on the via's other layer, which the DEF alone does not name
                vias.add((layer, token) + point)
                layer = token
            index += 1
    return segments, vias, patches


def coordinate(text, path, name):
    try:
        return int(text)
    except ValueError:
        raise DefError(f"{path}: net {name}: {text!r} is not a coordinate")


# collinear segments on one track are joined, so that a segment split in two compares equal
def merged(segments):
    tracks = defaultdict(list)
    for layer, x1, y1, x2, y2 in segments:
        if y1 == y2:
            tracks[(layer, "h", y1)].append((x1, x2))
        elif x1 == x2:
            tracks[(layer, "v", x1)].append((y1, y2))
        else:
            tracks[(layer, "d", x1, y1, x2, y2)].append((0, 0))
    result = {}
    for key, spans in tracks.items():
        spans.sort()
        joined = []
        for low, high in spans:
            if joined and low <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], high)
            else:
                joined.append([low, high])
        result[key] = [tuple(span) for span in joined]
    return result


def subtract(spans, others):
    left = list(spans)
    for low, high in others:
        left = [part for start, end in left
                for part in ([(start, end)] if high <= start or low >= end
                             else [piece for piece in ((start, low), (high, end)) if piece[0] < piece[1]])]
    return left


def pieces(before, after):
    lost = []
    gained = []
    for key in before.keys() | after.keys():
        old = before.get(key, [])
        new = after.get(key, [])
        if old != new:
            lost += [key + span for span in subtract(old, new)]
            gained += [key + span for span in subtract(new, old)]
    return lost, gained


def box_of(piece):
    if piece[1] == "h":
        return piece[-2], piece[2], piece[-1], piece[2]
    if piece[1] == "v":
        return piece[2], piece[-2], piece[2], piece[-1]
    return piece[2:6]


def gap(first, second):
    return max(second[0] - first[2], first[0] - second[2], second[1] - first[3], first[1] - second[3], 0)


def classify(before, after, lowest):
    old_segments, old_vias, old_patches = before
    new_segments, new_vias, new_patches = after
    lost, gained = pieces(merged(old_segments), merged(new_segments))
    if not lost and not gained:
        if old_vias != new_vias:
            return "via only", lost
        if old_patches != new_patches:
            return "patch only", lost
        return "segments split or joined", lost
    if lost and sorted(piece[1:] for piece in lost) == sorted(piece[1:] for piece in gained):
        return "bridge on another layer", lost
    if any(via[0] == lowest for via in old_vias ^ new_vias):
        return "pin access moved", lost
    if {piece[0] for piece in gained} <= {piece[0] for piece in lost}:
        return "moved to another track", lost
    return "part moved to another layer", lost


def stage_name(path):
    return os.path.splitext(os.path.basename(path))[0]


def main():
    parser = argparse.ArgumentParser(description="Sort the nets whose wiring differs between two DEFs of an ECO.")
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--stages", nargs="+", required=True, help="the ECO stage DEFs in order")
    parser.add_argument("--listed", required=True, help="the ECO's own list of rerouted nets")
    args = parser.parse_args()

    try:
        listed = set(open(args.listed).read().split())
    except OSError as error:
        parser.exit(1, f"rerouted_nets: {args.listed}: {error.strerror}\n")

    try:
        start = read_def(args.start)
        final = read_def(args.final)
        if not start.nets or not final.nets:
            raise DefError("no nets read from " + (args.start if not start.nets else args.final))

        # nets as sign-off counts them: a start net whose shapes changed, or a new net with wiring
        start_shapes = {}
        changed = {}
        order_only = 0
        for name, (pins, wires) in final.nets.items():
            if name in start.nets:
                old_wires = start.nets[name][1]
                if sorted(old_wires) == sorted(wires):
                    shapes(old_wires, args.start, name)
                    if old_wires != wires:
                        order_only += 1
                    continue
                old = shapes(old_wires, args.start, name)
                new = shapes(wires, args.final, name)
                if old == new:
                    order_only += 1
                    continue
                start_shapes[name] = old
                changed[name] = "start"
            elif wires:
                shapes(wires, args.final, name)
                changed[name] = "new"
        removed = [name for name in start.nets if name not in final.nets]
        for name in removed:
            shapes(start.nets[name][1], args.start, name)
        unwired = sorted(name for name in listed if name in final.nets and name not in start.nets
                         and not final.nets[name][1])
        unchanged = sorted(name for name in listed if name in start.nets and name in final.nets
                           and name not in changed)
        pins_only = sum(1 for name in start.nets.keys() & final.nets.keys()
                        if name not in changed and sorted(start.nets[name][0]) != sorted(final.nets[name][0]))
        special = sorted(name for name in start.special.keys() | final.special.keys()
                         if sorted(start.special.get(name, ((), ()))[1]) != sorted(final.special.get(name, ((), ()))[1]))

        # first stage whose wiring of the net differs from the start
        first = {}
        stage_wires = {}
        for path in args.stages:
            stage = read_def(path, keep=changed.keys())
            for name in changed:
                if name in first or name not in stage.nets:
                    continue
                wires = stage.nets[name][1]
                if changed[name] == "new":
                    if wires:
                        first[name] = stage_name(path)
                elif sorted(wires) != sorted(start.nets[name][1]):
                    found = shapes(wires, path, name)
                    if found != start_shapes[name]:
                        first[name] = stage_name(path)
                        stage_wires[name] = found
    except DefError as error:
        parser.exit(1, f"rerouted_nets: cannot parse DEF: {error}\n")

    # wiring that the listed and new nets gained, on a grid of 10 um cells
    cell = 10 * start.units
    grid = defaultdict(list)
    for name in changed:
        if name in listed or changed[name] == "new":
            before = start_shapes.get(name, (set(), set(), set()))[0]
            after = shapes(final.nets[name][1], args.final, name)[0]
            for piece in pieces(merged(before), merged(after))[1]:
                box = box_of(piece)
                for x in range(box[0] // cell, box[2] // cell + 1):
                    for y in range(box[1] // cell, box[3] // cell + 1):
                        grid[(x, y)].append((piece[0], box))

    def beside_new_wiring(lost):
        for piece in lost:
            box = box_of(piece)
            pitch = final.pitch.get(piece[0], 0)
            for x in range(box[0] // cell, box[2] // cell + 1):
                for y in range(box[1] // cell, box[3] // cell + 1):
                    if any(layer == piece[0] and gap(box, other) < pitch for layer, other in grid.get((x, y), ())):
                        return True
        return False

    lowest = final.layers[0] if final.layers else "Metal1"
    rows = defaultdict(list)
    beside = defaultdict(int)
    for name in sorted(changed):
        stage = first.get(name, "none")
        if name in listed:
            kind = "listed, new net" if changed[name] == "new" else "listed, start net rewired"
        else:
            after = stage_wires[name] if name in stage_wires else shapes(final.nets[name][1], args.final, name)
            kind, lost = classify(start_shapes[name], after, lowest)
            if beside_new_wiring(lost):
                beside[(kind, stage)] += 1
        rows[(kind, stage)].append(name)

    listed_kinds = ("listed, new net", "listed, start net rewired")
    order = {stage_name(path): index for index, path in enumerate(args.stages)}
    keys = sorted(rows, key=lambda key: (key[0] not in listed_kinds, order.get(key[1], len(order)), -len(rows[key])))
    width = max(len(key[0]) for key in keys) if keys else 10
    stage_width = max(len(key[1]) for key in keys) if keys else 10
    print(f"{'class':<{width}}  {'stage':<{stage_width}}  {'nets':>6}  {'beside':>6}  example")
    for key in keys:
        mark = "-" if key[0] in listed_kinds else str(beside[key])
        print(f"{key[0]:<{width}}  {key[1]:<{stage_width}}  {len(rows[key]):>6}  {mark:>6}  {rows[key][0]}")
    not_listed = sum(len(rows[key]) for key in keys if key[0] not in listed_kinds)
    print(f"{'total rerouted':<{width}}  {'':<{stage_width}}  {len(changed):>6}")
    print()
    print(f"rerouted as sign-off counts them: {len(changed)} "
          f"({sum(1 for kind in changed.values() if kind == 'start')} start nets, "
          f"{sum(1 for kind in changed.values() if kind == 'new')} new nets with wiring)")
    print(f"listed by the ECO: {len(listed)}, of them rerouted {len(changed) - not_listed}, "
          f"new nets without wiring {len(unwired)}, start nets with the same wiring {len(unchanged)}")
    print(f"rerouted but not listed: {not_listed}")
    print(f"start nets whose pins changed but not their wiring: {pins_only}")
    print(f"start nets missing from the final: {len(removed)}")
    print(f"start nets whose wiring text differs only in order or notation: {order_only}")
    print(f"special nets with other wiring: {len(special)}")
    if unwired:
        print(f"listed new nets without wiring, such as: {' '.join(unwired[:3])}")
    if unchanged:
        print(f"listed start nets with the same wiring: {' '.join(unchanged[:5])}")
    print("beside: nets of the class with a removed wire piece within one track pitch of wiring that a listed or new net gained")
    return 0


if __name__ == "__main__":
    sys.exit(main())
