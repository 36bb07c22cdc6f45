"""The top's DRC markers against the kit SRAMs nested in its slices.

Usage: check_drc_markers.py VIOLATIONS REPORT TOP_DEF SLICE_DEF RULES SRAMS

VIOLATIONS is sign-off's drc/violations.txt, a marker a line: the rule and
its box in um. REPORT is the same run's report.json. RULES names,
comma-separated, the rules of the pending rows, and SRAMS the number of SRAMs
in a slice.

Sign-off judges a rule when it gives the rule an item (rule/NAME) of its drc
check. The markers of the rules that it does not judge, which stock blocks
break too, lie all over the die; the report counts them (drc_stock_markers).
The check fails
- on a marker of a judged rule that lies outside every SRAM of every slice,
- on a judged rule that no pending row names or that has no marker, and on a
  row's rule that is not judged,
- when the markers of the other rules are not as many as the report counts,
  so that a marker that the report does not account for fails too,
- on a line that it cannot read, and on a report without the drc check.
"""
import collections
import json
import re
import sys

MACRO_SIZES = {
    "fakeram7_128x64": (16720, 21600),
    "fakeregfile_128x64": (8360, 33600),
    "fakeregfile_64x64": (8360, 28000),
    "fakeram7_64x28": (14630, 6000),
}
MARGIN = 100
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
MARKER = re.compile(rf"(\S+) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})")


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


def read_layout(top_path, slice_path):
    top = open(top_path).read()
    slice_def = open(slice_path).read()
    width, height = slice_size(slice_def)
    slices = [(name, int(x), int(y), orientation) for name, x, y, orientation in
              re.findall(r"- (u_slice\d) policer_slice \+ FIXED \( (\d+) (\d+) \) (\w+)", top)]
    macros = [(master, int(x), int(y)) for master, x, y in
              re.findall(r"- \S+ (fake\w+) \+ FIXED \( (\d+) (\d+) \)", slice_def)]
    return slices, macros, width, height


def place(x, y, slices, macros, width, height):
    """Where a point in database units lies: an SRAM, a slice's own area or the top's."""
    for name, origin_x, origin_y, orientation in slices:
        if origin_x <= x <= origin_x + width and origin_y <= y <= origin_y + height:
            local_x, local_y = to_slice(x, y, origin_x, origin_y, orientation, width, height)
            for master, macro_x, macro_y in macros:
                macro_width, macro_height = MACRO_SIZES[master]
                if (macro_x - MARGIN <= local_x <= macro_x + macro_width + MARGIN
                        and macro_y - MARGIN <= local_y <= macro_y + macro_height + MARGIN):
                    return "sram"
            return "slice"
    return "top"


def read_report(path):
    """The rules that sign-off judged and its count of the other rules' markers."""
    drc = json.load(open(path))["checks"]["drc"]
    judged = {item["name"][len("rule/"):] for item in drc["items"] if item["name"].startswith("rule/")}
    return judged, int(drc["figures"]["drc_stock_markers"]["value"])


def main(violations, report, top_path, slice_path, rules, srams):
    try:
        slices, macros, width, height = read_layout(top_path, slice_path)
        lines = open(violations).read().splitlines()
        judged, stock_count = read_report(report)
    except (OSError, AttributeError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL drc_markers: cannot read the layouts, the markers or the report: {error!r}")
        return 1
    if len(slices) != 8 or len(macros) != srams:
        print(f"FAIL drc_markers: {len(slices)} slices and {len(macros)} SRAMs found, 8 and {srams} expected")
        return 1

    inside = collections.Counter()
    outside = []
    others = collections.Counter()
    unread = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = MARKER.fullmatch(line.strip())
        if not match:
            unread.append(f"line {number}: {line.strip()}")
            continue
        rule = match.group(1)
        if rule not in judged:
            others[rule] += 1
            continue
        x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
        where = place((x1 + x2) / 2 * 1000, (y1 + y2) / 2 * 1000, slices, macros, width, height)
        if where == "sram":
            inside[rule] += 1
        else:
            outside.append(f"{rule} in the {where}'s own area: {line.strip()}")

    faults = []
    if outside:
        faults.append(f"{len(outside)} markers of judged rules outside the SRAMs")
    if unread:
        faults.append(f"{len(unread)} lines that are not a rule and a box")
    if sorted(judged - set(rules)):
        faults.append(f"judged rules without a pending row: {', '.join(sorted(judged - set(rules)))}")
    if sorted(set(rules) - judged):
        faults.append(f"rows whose rule the report does not judge: {', '.join(sorted(set(rules) - judged))}")
    marked = set(inside) | {entry.split()[0] for entry in outside}
    if sorted(judged - marked):
        faults.append(f"judged rules without a marker: {', '.join(sorted(judged - marked))}")
    if sum(others.values()) != stock_count:
        faults.append(f"{sum(others.values())} markers of rules that the report does not judge, "
                      f"where it counts {stock_count}")

    verdict = "FAIL" if faults else "PASS"
    counts = ", ".join(f"{inside[rule]} of {rule}" for rule in sorted(inside)) or "none"
    print(f"{verdict} drc_markers: {sum(inside.values())} markers of the judged rules inside the slices' SRAMs "
          f"({counts}), {len(outside)} elsewhere; {sum(others.values())} of {len(others)} rules not judged, "
          f"against the report's {stock_count}")
    for entry in outside[:5]:
        print(f"  outside: {entry}")
    for entry in unread[:5]:
        print(f"  unread: {entry}")
    for fault in faults:
        print(f"FAIL drc_markers: {fault}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:5], sys.argv[5].split(","), int(sys.argv[6])))
