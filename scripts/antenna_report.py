import argparse
import math
import re
import sys
import traceback
import xml.etree.ElementTree as ElementTree

# DECK CATEGORIES
# Every category that the kit's antenna deck declares, written by a finished run even without
# items. A report without one of them comes from a run that stopped early.
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
METAL_SHARES = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
VIA_SHARES = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]

# category: (cumulative ratio, share of the category's own layer), None for the rules without ratios
RATIOS = {"Ant.a": None, "Ant.c": None, "Ant.g": None, "Ant.h": None, "Ant.i": None}
for metal, total, share in zip(METALS, METAL_SUMS, METAL_SHARES):
    RATIOS["Ant.b_" + metal] = (total, share)
    RATIOS["Ant.e_" + metal] = (total, share)
for via, total, share in zip(VIAS, VIA_SUMS, VIA_SHARES):
    RATIOS["Ant.d_" + via] = (total, share)
    RATIOS["Ant.f_" + via] = (total, share)

# Orthogonal transformations of the report's cell references, as (xx, xy, yx, yy).
ROTATIONS = {
    "r0": (1, 0, 0, 1), "r90": (0, -1, 1, 0), "r180": (-1, 0, 0, -1), "r270": (0, 1, -1, 0),
    "m0": (1, 0, 0, -1), "m45": (0, 1, 1, 0), "m90": (-1, 0, 0, 1), "m135": (0, -1, -1, 0),
}
NUMBER = r"-?\d+(?:\.\d*)?(?:e[-+]?\d+)?"
POINT = re.compile(r"(" + NUMBER + r"),(" + NUMBER + r")")
GEOMETRY = re.compile(r"^(polygon|box|edge|edge-pair|path): (.*)$")
PROPERTY = re.compile(r"^\[#(\w+)\] (?:float|int): (" + NUMBER + r"|nan|inf|-inf)$")


class ReportError(Exception):
    pass


def text(element, tag):
    child = element.find(tag)
    if child is None:
        raise ReportError(f"<{element.tag}> without <{tag}>")
    return (child.text or "").strip()


# An item names its category as a path, with quotes around a name that holds a dot.
def category_path(raw):
    match = re.fullmatch(r"'([^']+)'|([A-Za-z0-9_]+)", raw)
    if not match:
        raise ReportError(f"category {raw!r} not understood")
    return match.group(1) or match.group(2)


def parse_trans(raw):
    fields = raw.split()
    if len(fields) != 3 or fields[0] not in ROTATIONS or not fields[1].startswith("*"):
        raise ReportError(f"cell reference {raw!r} not understood")
    point = POINT.fullmatch(fields[2])
    if not point:
        raise ReportError(f"cell reference {raw!r} not understood")
    return ROTATIONS[fields[0]], float(fields[1][1:]), float(point.group(1)), float(point.group(2))


def apply_trans(trans, x, y):
    (xx, xy, yx, yy), magnification, dx, dy = trans
    return magnification * (xx * x + xy * y) + dx, magnification * (yx * x + yy * y) + dy


# A report records one placement of each cell, the first one found, while an item in the cell
# stands for every placement. The location is given in the top cell through that first one.
def path_to_top(cell, parents, top):
    path = []
    while cell != top:
        if cell not in parents or len(path) > 100:
            raise ReportError(f"cell {cell} has no reference up to {top}")
        cell, trans = parents[cell][0]
        path.append(trans)
    return path


def parse_item(item, parents, top):
    category = category_path(text(item, "category"))
    cell = text(item, "cell")
    if category not in RATIOS:
        raise ReportError(f"item in category {category}, which the deck does not declare")
    values = item.find("values")
    if values is None:
        raise ReportError(f"{category} item in {cell} without values")

    points = []
    properties = {}
    for value in values.findall("value"):
        content = (value.text or "").strip()
        geometry = GEOMETRY.match(content)
        prop = PROPERTY.match(content)
        if geometry:
            points += [(float(x), float(y)) for x, y in POINT.findall(geometry.group(2))]
        elif prop:
            properties[prop.group(1)] = float(prop.group(2))
        else:
            raise ReportError(f"{category} item in {cell}: value {content!r} not understood")
    if not points:
        raise ReportError(f"{category} item in {cell} without a shape")

    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    x, y = centre
    for trans in path_to_top(cell, parents, top):
        x, y = apply_trans(trans, x, y)
    location = f"at {x:.3f} {y:.3f} um"
    if cell != top:
        location += f" (first placement, {centre[0]:.3f} {centre[1]:.3f} um in the cell)"

    ratio = ""
    if RATIOS[category]:
        total, share = RATIOS[category]
        if total not in properties or share not in properties:
            raise ReportError(f"{category} item in {cell} without {total} or {share}")
        if not all(math.isfinite(properties[name]) for name in (total, share)):
            raise ReportError(f"{category} item in {cell} with a ratio that is not a number")
        ratio = f" {total} {properties[total]:.1f} ({share} {properties[share]:.1f})"
    return f"{category} {cell} {location}{ratio}", (cell, location)


def read_report(path, top):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"{path}: {error}")
    if root.tag != "report-database":
        raise ReportError(f"{path} is not a report database")
    if text(root, "top-cell") != top:
        raise ReportError(f"{path} is for top cell {text(root, 'top-cell')!r}, not {top}")

    # Categories
    categories = root.find("categories")
    if categories is None:
        raise ReportError(f"{path} has no categories")
    declared = {text(category, "name") for category in categories.findall("category")}
    missing = sorted(set(RATIOS) - declared)
    if missing:
        raise ReportError(f"{path} lacks the categories {' '.join(missing)}, so the run did not finish")

    # Cell references
    parents = {}
    cells = root.find("cells")
    if cells is None:
        raise ReportError(f"{path} has no cells")
    for cell in cells.findall("cell"):
        name = text(cell, "name")
        variant = cell.findtext("variant", "").strip()
        if variant:
            name += ":" + variant
        references = cell.find("references")
        if references is None:
            raise ReportError(f"cell {name} without references")
        for reference in references.findall("ref"):
            parents.setdefault(name, []).append((text(reference, "parent"), parse_trans(text(reference, "trans"))))

    # Markers
    items = root.find("items")
    if items is None:
        raise ReportError(f"{path} has no items section")
    return [parse_item(item, parents, top) for item in items.findall("item")]


def main():
    parser = argparse.ArgumentParser(description="List the markers of an antenna report database.")
    parser.add_argument("report")
    parser.add_argument("--top", required=True, help="top cell of the checked layout")
    args = parser.parse_args()

    # Status 2 keeps a report that could not be read apart from one with markers (status 1).
    try:
        markers = read_report(args.report, args.top)
    except ReportError as error:
        print(f"antenna strict {args.top}: ERROR {error}")
        return 2
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print(f"antenna strict {args.top}: ERROR reading {args.report}")
        return 2
    for line, _ in markers:
        print(line)
    places = {place for _, place in markers}
    print(f"antenna strict {args.top}: {len(markers)} markers at {len(places)} places")
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main())
