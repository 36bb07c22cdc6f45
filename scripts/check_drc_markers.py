import re
import sys

MACRO_SIZES = {
    "fakeram7_128x64": (16720, 21600),
    "fakeregfile_128x64": (8360, 33600),
    "fakeregfile_64x64": (8360, 28000),
    "fakeram7_64x28": (14630, 6000),
}
MARGIN = 100


def slice_size(slice_def):
    match = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", slice_def)
    return int(match.group(1)), int(match.group(2))


def to_slice(x, y, origin_x, origin_y, orientation, width, height):
    dx, dy = x - origin_x, y - origin_y
    return {
        "N": (dx, dy),
        "S": (width - dx, height - dy),
        "FN": (width - dx, dy),
        "FS": (dx, height - dy),
    }[orientation]


def main(violations, top_path, slice_path, rules, srams):
    top = open(top_path).read()
    slice_def = open(slice_path).read()
    width, height = slice_size(slice_def)
    slices = [(name, int(x), int(y), orientation) for name, x, y, orientation in
              re.findall(r"- (u_slice\d) policer_slice \+ FIXED \( (\d+) (\d+) \) (\w+)", top)]
    macros = [(master, int(x), int(y)) for master, x, y in
              re.findall(r"- \S+ (fake\w+) \+ FIXED \( (\d+) (\d+) \)", slice_def)]
    if len(slices) != 8 or len(macros) != srams:
        print(f"FAIL drc_markers: {len(slices)} slices and {len(macros)} SRAMs found, 8 and {srams} expected")
        return 1

    inside = 0
    outside = []
    for line in open(violations):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in rules:
            continue
        x = (float(fields[1]) + float(fields[3])) / 2 * 1000
        y = (float(fields[2]) + float(fields[4])) / 2 * 1000
        found = False
        for name, origin_x, origin_y, orientation in slices:
            if origin_x <= x <= origin_x + width and origin_y <= y <= origin_y + height:
                local_x, local_y = to_slice(x, y, origin_x, origin_y, orientation, width, height)
                for master, macro_x, macro_y in macros:
                    macro_width, macro_height = MACRO_SIZES[master]
                    if (macro_x - MARGIN <= local_x <= macro_x + macro_width + MARGIN
                            and macro_y - MARGIN <= local_y <= macro_y + macro_height + MARGIN):
                        found = True
        if found:
            inside += 1
        else:
            outside.append(line.strip())

    if inside + len(outside) == 0:
        print(f"FAIL drc_markers: no marker of {', '.join(rules)} in {violations}")
        return 1
    verdict = "PASS" if not outside else "FAIL"
    print(f"{verdict} drc_markers: {inside} markers of {', '.join(rules)} inside the slices' SRAMs, {len(outside)} elsewhere")
    for line in outside[:5]:
        print(f"  outside: {line}")
    return 0 if not outside else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4].split(","), int(sys.argv[5])))
