#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# kit_antenna.py : verdict on the kit antenna deck's report
# -----------------------------------------------------------------------------
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
EXPECTED = ({f"Ant.{rule}_{layer}" for rule in "be" for layer in METALS}
            | {f"Ant.{rule}_{layer}" for rule in "df" for layer in VIAS}
            | {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"})

TAGGED_VALUE = re.compile(r"^\[#(\w+)\]\s+\w+:\s*(\S+)$")
NUMBER = re.compile(r"-?[0-9]+(?:\.[0-9]+)?")


def fail(message):
    print(f"kit_antenna: FAIL {message}")
    sys.exit(1)


def location(text):
    numbers = [float(n) for n in NUMBER.findall(text.split(":", 1)[-1])]
    if len(numbers) < 2:
        return "?"
    xs = numbers[0::2]
    ys = numbers[1::2]
    return f"({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f})"


# Report
if len(sys.argv) != 2:
    fail("usage: kit_antenna.py REPORT.lyrdb")
try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read the report: {error}")

# Categories
categories = set()
for category in root.findall("./categories/category"):
    name = category.findtext("name", "")
    if category.find("./categories/category") is not None:
        fail(f"nested categories under {name}")
    categories.add(name)
missing = EXPECTED - categories
if missing:
    fail(f"report lacks {len(missing)} categories: {' '.join(sorted(missing))}")
unknown = categories - EXPECTED
if unknown:
    fail(f"unexpected categories: {' '.join(sorted(unknown))}")

# Markers
counts = {name: 0 for name in categories}
first = {}
for item in root.findall("./items/item"):
    name = item.findtext("category", "").strip("'")
    if name not in categories:
        fail(f"marker in unknown category {name!r}")
    values = [value.text or "" for value in item.findall("./values/value")]
    if not values:
        fail(f"marker without shape in {name}")
    counts[name] += int(item.findtext("multiplicity", "1"))
    if name not in first:
        ratios = {}
        for text in values[1:]:
            match = TAGGED_VALUE.match(text.strip())
            if not match:
                fail(f"unparsed value {text!r} in {name}")
            if match.group(1).startswith("sum_"):
                ratios[match.group(1)] = float(match.group(2))
        shown = f", ratio {max(ratios.values()):.1f}" if ratios else ""
        first[name] = f"{location(values[0])}{shown}"

# Summary
markers = sum(counts.values())
for name in sorted(n for n in counts if counts[n]):
    print(f"  {name:<16} {counts[name]:>6} markers, first at {first[name]}")
if markers:
    print(f"kit_antenna: FAIL {markers} markers in {len(categories)} categories")
    sys.exit(1)
print(f"kit_antenna: PASS {len(categories)} categories read, no marker")
