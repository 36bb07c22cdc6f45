"""Bad and good inputs for check_drc_markers.py, on a top's real layout.

Usage: drc_marker_cases.py VIOLATIONS REPORT TOP_DEF SLICE_DEF FOLDER X Y

Writes into FOLDER a marker file (CASE.txt) and a report (CASE.json) a case,
from the top's real markers and sign-off report where the case says so.
(X, Y) in um is a point in the top's own area, outside every slice; the
script fails if it is not, or if a point that a case needs cannot be found
where the case says.
"""
import copy
import json
import os
import sys

from check_drc_markers import MACRO_SIZES, place, read_layout

BOX = 0.05  # half the side of a written marker, um


def to_top(local_x, local_y, origin_x, origin_y, orientation, width, height):
    """A slice's point in the top's database units; each orientation is its own inverse."""
    return {
        "N": (origin_x + local_x, origin_y + local_y),
        "S": (origin_x + width - local_x, origin_y + height - local_y),
        "FN": (origin_x + width - local_x, origin_y + local_y),
        "FS": (origin_x + local_x, origin_y + height - local_y),
    }[orientation]


def marker(rule, x, y):
    """A marker line centred on (x, y) in database units."""
    x, y = x / 1000, y / 1000
    return f"{rule} {x - BOX:.3f} {y - BOX:.3f} {x + BOX:.3f} {y + BOX:.3f}\n"


def report(base, judged=None, add=(), stock=None, stock_add=0):
    """A copy of a report whose drc check judges the given rules (or the base's and more)."""
    out = copy.deepcopy(base)
    drc = out["checks"]["drc"]
    items = [item for item in drc["items"] if not item["name"].startswith("rule/")]
    rules = judged if judged is not None else [item["name"][5:] for item in drc["items"]
                                               if item["name"].startswith("rule/")]
    drc["items"] = items + [{"name": f"rule/{rule}", "status": "fail", "text": "a case"}
                            for rule in list(rules) + list(add)]
    figure = drc["figures"]["drc_stock_markers"]
    figure["value"] = (stock if stock is not None else figure["value"]) + stock_add
    return out


def main(violations, report_path, top_path, slice_path, folder, point_x, point_y):
    slices, macros, width, height = read_layout(top_path, slice_path)
    real = open(violations).read()
    base = json.load(open(report_path))
    first = next(entry for entry in slices if entry[0] == "u_slice0")
    master, macro_x, macro_y = macros[0]
    macro_width, macro_height = MACRO_SIZES[master]
    sram = to_top(macro_x + macro_width / 2, macro_y + macro_height / 2, *first[1:], width, height)
    outside = (point_x * 1000, point_y * 1000)
    # a point of u_slice0's own logic: the first on a 1 um grid outside its SRAMs
    logic = next((to_top(x, y, *first[1:], width, height)
                  for y in range(2000, height - 2000, 1000) for x in range(2000, width - 2000, 1000)
                  if place(*to_top(x, y, *first[1:], width, height), slices, macros, width, height) == "slice"),
                 None)
    for name, where, expected in (("an SRAM of u_slice0", sram, "sram"), (f"({point_x}, {point_y}) um", outside, "top"),
                                  ("u_slice0's logic", logic, "slice")):
        if where is None or place(*where, slices, macros, width, height) != expected:
            print(f"FAIL drc_marker_cases: {name} does not lie in the {expected}'s area")
            return 1
    # a rule that the real report does not judge, from the real markers
    judged = {item["name"][5:] for item in base["checks"]["drc"]["items"] if item["name"].startswith("rule/")}
    stock_rule = next(line.split()[0] for line in real.splitlines() if line.split()[0] not in judged)

    rows = ["M4.W.3", "M4.S.2"]
    issue = marker("M4.W.3", *sram) + marker("M2.S.1", *outside)
    cases = {
        # the rows' two rules inside an SRAM, and nothing else: a pass
        "sram_only": (marker("M4.W.3", *sram) + marker("M4.S.2", *sram), report(base, rows, stock=0)),
        # one marker of a row's rule inside an SRAM of u_slice0 and one of
        # another rule in the top's own area, with the report that sign-off
        # gives them, which judges that rule
        "other_rule_outside": (issue, report(base, ["M4.W.3", "M2.S.1"], stock=0)),
        # the same markers with a report that judges only the rows' rules
        "other_rule_outside_unreported": (issue, report(base, rows, stock=0)),
        # the real markers and report, and a marker of another rule in the
        # top's own area, judged, or left out of the report
        "real_other_rule_outside": (real + marker("M2.S.1", *outside), report(base, add=["M2.S.1"])),
        "real_other_rule_unreported": (real + marker("M2.S.1", *outside), base),
        # the real markers and report, and a marker of a row's rule in the
        # top's own area
        "real_row_rule_outside": (real + marker("M4.W.3", *outside), base),
        # the real markers, and a judged marker of another rule in a slice's logic
        "real_other_rule_in_slice": (real + marker("V2.S.1", *logic), report(base, add=["V2.S.1"])),
        # the real markers and one more of a rule that sign-off does not judge,
        # in the top's own area, counted by the report: a pass, as in sign-off
        "real_stock_rule_outside": (real + marker(stock_rule, *outside), report(base, stock_add=1)),
        # the real markers, and a line without a full box
        "real_unread_line": (real + "M2.S.1 1.000 2.000\n", base),
        # no marker at all, with the real report
        "empty": ("", base),
        # the real markers, with a report whose drc check is missing
        "no_drc_report": (real, {key: value for key, value in base.items() if key != "checks"}),
    }
    os.makedirs(folder, exist_ok=True)
    for name, (text, data) in cases.items():
        with open(os.path.join(folder, name + ".txt"), "w") as out:
            out.write(text)
        with open(os.path.join(folder, name + ".json"), "w") as out:
            json.dump(data, out)
    print(f"drc_marker_cases: {len(cases)} cases in {folder}, the rule not judged being {stock_rule}")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:6], float(sys.argv[6]), float(sys.argv[7])))
