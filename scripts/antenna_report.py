import sys
import xml.etree.ElementTree as ElementTree

path = sys.argv[1]
try:
    root = ElementTree.parse(path).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"antenna: FAIL, report {path} unreadable: {error}")
    sys.exit(1)

categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    print(f"antenna: FAIL, report {path} has no categories or items")
    sys.exit(1)

rules = [category.findtext("name") for category in categories.iter("category")]
counts = {rule: 0 for rule in rules}
places = {}
for item in items.iter("item"):
    rule = item.findtext("category", "").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
    value = item.find("values/value")
    if value is not None and value.text:
        places.setdefault(rule, []).append(value.text.strip())

violations = sum(counts.values())
for rule in sorted(counts):
    if counts[rule]:
        print(f"  {rule}: {counts[rule]}")
        for place in places.get(rule, [])[:20]:
            print(f"    {place[:160]}")
status = "PASS" if violations == 0 else "FAIL"
print(f"antenna: {status}, {violations} violations of {len(rules)} strict rules")
sys.exit(0 if violations == 0 else 1)
