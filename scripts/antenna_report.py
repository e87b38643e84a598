"""Usage: python3 scripts/antenna_report.py REPORT.lyrdb [TOP_CELL]

Judges the report of the stricter copy of the kit's antenna deck. A metal ratio up to 220
against the kit's limit of 200 may stand, and every other item is a miss. Misses give exit
status 1, and a report that is missing, cut short or not understood gives 2.
"""

import os
import re
import sys
import xml.etree.ElementTree as ElementTree

ALLOWED = {200.0: 220.0}

METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}

RATIO_TAGS = {}
for rule, levels in (("Ant.b", METALS), ("Ant.e", METALS), ("Ant.d", VIAS), ("Ant.f", VIAS)):
    for level, tag in levels.items():
        RATIO_TAGS[f"{rule}_{level}"] = tag
CATEGORIES = set(RATIO_TAGS) | {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}


def cannot_tell(text):
    print("ERROR " + text)
    print("ANTENNA ERROR report not judged")
    sys.exit(2)


def limit_of(description):
    found = re.search(r"=\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", description)
    return float(found.group(1)) if found else None


def read_report(path):
    if not os.path.isfile(path):
        cannot_tell(f"no report {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        cannot_tell(f"cannot parse {path}: {error}")
    if root.tag != "report-database":
        cannot_tell(f"{path} is not a KLayout report database")
    return root


def categories_of(root, path):
    descriptions = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            descriptions[name] = category.findtext("description") or ""
    missing = sorted(CATEGORIES - set(descriptions))
    if missing:
        cannot_tell(f"{path} lacks the categories {' '.join(missing)}, so the deck did not run to its end")
    limits = {}
    for name in RATIO_TAGS:
        limits[name] = limit_of(descriptions[name])
        if limits[name] is None:
            cannot_tell(f"no limit in the description of {name}: {descriptions[name]!r}")
    return limits


def values_of(item):
    shape = None
    ratios = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        tagged = re.fullmatch(r"\[#(\w+)\]\s+float:\s*(\S+)", text)
        if tagged:
            try:
                ratios[tagged.group(1)] = float(tagged.group(2))
            except ValueError:
                cannot_tell(f"unreadable value {text!r}")
        elif shape is None:
            shape = text
    return shape, ratios


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        sys.exit(2)
    path = sys.argv[1]
    root = read_report(path)

    top = root.findtext("top-cell")
    if len(sys.argv) == 3 and top != sys.argv[2]:
        cannot_tell(f"{path} is for top cell {top}, not {sys.argv[2]}")
    limits = categories_of(root, path)
    print(f"read {path}, top cell {top}")

    counts = {}
    worst = {}
    misses = 0
    standing = 0
    items = root.find("items")
    if items is None:
        cannot_tell(f"{path} has no items section")
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        if category not in CATEGORIES:
            cannot_tell(f"unknown category {category!r} in {path}")
        cell = item.findtext("cell")
        shape, ratios = values_of(item)
        counts[category] = counts.get(category, 0) + 1
        place = f"in cell {cell} at {shape}"

        if category not in RATIO_TAGS:
            misses += 1
            print(f"MISS {category} {place} (the report gives no ratio for this rule)")
            continue

        tag = RATIO_TAGS[category]
        if tag not in ratios:
            cannot_tell(f"{category} item {place} has no {tag} value")
        ratio = ratios[tag]
        worst[category] = max(worst.get(category, ratio), ratio)
        allowed = ALLOWED.get(limits[category])
        if allowed is None:
            misses += 1
            print(f"MISS {category} ratio {ratio:g} over the limit of {limits[category]:g} {place}")
        elif ratio > allowed:
            misses += 1
            print(f"MISS {category} ratio {ratio:g} over {allowed:g} (limit {limits[category]:g}) {place}")
        else:
            standing += 1
            print(f"note: {category} ratio {ratio:g} stands, up to {allowed:g} allowed {place}")

    for category in sorted(counts):
        text = f"{category}: {counts[category]} items"
        if category in worst:
            text += f", worst ratio {worst[category]:g} against {limits[category]:g}"
        print(text)

    total = sum(counts.values())
    verdict = "FAIL" if misses else "PASS"
    worst_text = "none"
    if worst:
        category = max(worst, key=worst.get)
        worst_text = f"{worst[category]:g} ({category})"
    print(f"ANTENNA {verdict} top={top} items={total} misses={misses} standing={standing} worst_ratio={worst_text}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
