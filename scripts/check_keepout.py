import re
import sys

LOW_LAYERS = {f"M{level}" for level in range(1, 8)}


def keepout_box(lines):
    for index, line in enumerate(lines):
        if line.startswith("BLOCKAGES"):
            boxes = []
            for entry in lines[index + 1:]:
                if entry.startswith("END BLOCKAGES"):
                    break
                match = re.search(r"PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
                if match:
                    boxes.append(tuple(int(value) for value in match.groups()))
            if boxes:
                return max(boxes, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
    return None


def overlaps(box, x0, y0, x1, y1):
    return min(x0, x1) < box[2] and box[0] < max(x0, x1) and min(y0, y1) < box[3] and box[1] < max(y0, y1)


def main(path):
    with open(path) as handle:
        lines = handle.read().splitlines()

    box = keepout_box(lines)
    if box is None:
        print("FAIL keepout: no placement blockage in the DEF")
        return 1

    cells = 0
    in_components = False
    for line in lines:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x, y = (int(value) for value in match.groups())
                if box[0] <= x < box[2] and box[1] <= y < box[3]:
                    cells += 1

    routed = 0
    hits = 0
    names = []
    in_nets = False
    net = None
    for line in lines:
        if line.startswith("NETS"):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
            continue
        route = re.match(r"\s*(?:\+ ROUTED|NEW) (\S+) (.*)", line)
        if not route:
            continue
        routed += 1
        layer, rest = route.groups()
        if layer not in LOW_LAYERS:
            continue
        points = []
        previous = None
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest.split("RECT")[0]):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            previous = (x, y)
            points.append(previous)
        segments = list(zip(points, points[1:])) or [(point, point) for point in points]
        for (x0, y0), (x1, y1) in segments:
            if overlaps(box, x0 - 1, y0 - 1, x1 + 1, y1 + 1):
                hits += 1
                if net not in names and len(names) < 5:
                    names.append(net)

    status = 0
    print(f"{'PASS' if cells == 0 else 'FAIL'} keepout_cells: {cells} cells placed over the keep-out")
    status |= cells != 0
    print(f"{'PASS' if routed else 'FAIL'} keepout_routed: {routed} routed segments read")
    status |= routed == 0
    detail = f" ({', '.join(names)})" if names else ""
    print(f"{'PASS' if hits == 0 else 'FAIL'} keepout_signal_wires: {hits} signal segments on M1 to M7 over the keep-out{detail}")
    status |= hits != 0
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
