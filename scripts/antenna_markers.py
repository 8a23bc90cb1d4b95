#!/usr/bin/env python3
"""Count the markers of a KLayout antenna report (lyrdb) by rule.

Exit 0 with no marker, 1 with any, 2 when the report is missing, unreadable
or holds no rule category (a run that did not end).
"""
import argparse
import sys
import xml.etree.ElementTree as ET
from collections import Counter


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="lyrdb written by the deck")
    parser.add_argument("--min-categories", type=int, default=1,
                        help="rule categories the report must declare")
    args = parser.parse_args()
    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"antenna_markers: ERROR {args.report}: {error}")
        return 2
    categories = root.find("categories")
    declared = 0 if categories is None else len(categories)
    if declared < args.min_categories:
        print(f"antenna_markers: ERROR {args.report}: {declared} rule categories, "
              f"expected at least {args.min_categories}")
        return 2
    items = root.find("items")
    counts = Counter()
    for item in [] if items is None else items:
        category = item.find("category")
        if category is None or not (category.text or "").strip():
            print(f"antenna_markers: ERROR {args.report}: a marker without a rule")
            return 2
        counts[category.text.strip().strip("'")] += 1
    for rule, count in sorted(counts.items()):
        print(f"antenna_markers: {rule} {count}")
    total = sum(counts.values())
    verdict = "PASS" if total == 0 else "FAIL"
    print(f"antenna_markers: {verdict} {total} markers over {declared} rule categories in {args.report}")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
