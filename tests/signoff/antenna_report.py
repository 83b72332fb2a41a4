import re
import sys
import xml.etree.ElementTree as tree

# Lists each gate that breaks a rule of the deck, with the rule and the ratio that the deck computed,
# and counts the gates.
report, name = sys.argv[1], sys.argv[2]
root = tree.parse(report).getroot()
rules = {category.findtext("name"): category.findtext("description")
         for category in root.find("categories").findall("category")}
metal_rules = [rule for rule in rules if rule.startswith("Ant.b_")]
if len(metal_rules) != 7:
    print(f"{name}: FAIL the report has {len(metal_rules)} of the 7 cumulative metal rules, see {report}")
    sys.exit(1)

# The ratio that each cumulative rule judges, by the deck's names.
sums = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}

gates = {}
for item in root.find("items").findall("item"):
    rule = item.findtext("category").strip("'")
    texts = [value.text or "" for value in item.iter("value")]
    polygon = next((text for text in texts if text.startswith("polygon")), "polygon: ?")
    values = dict(re.findall(r"^\[#(\w+)\] float: (\S+)$", "\n".join(texts), re.M))
    layer = rule.split("_", 1)[1] if "_" in rule else ""
    ratio = float(values[sums[layer]]) if layer in sums and sums[layer] in values else None
    gates.setdefault(polygon, []).append((rule, ratio))

worst = None
for polygon, found in sorted(gates.items()):
    listed = ", ".join(rule if ratio is None else f"{rule} {ratio:.1f}" for rule, ratio in found)
    print(f"{polygon[len('polygon: '):]}: {listed}")
    for rule, ratio in found:
        if ratio is not None and (worst is None or ratio > worst[1]):
            worst = (rule, ratio)

if gates:
    extreme = f", worst {worst[0]} at {worst[1]:.1f}" if worst else ""
    print(f"{name}: FAIL {len(gates)} gates break a rule{extreme}, see {report}")
    sys.exit(1)
print(f"{name}: PASS no gate breaks a rule of the stricter deck ({len(rules)} rules)")
