"""Test and integration documents against the hand-off's scan and BIST descriptions"""

import json
import re
import sys

if len(sys.argv) != 6:
    sys.exit("usage: check_docs.py SCAN.json BIST.json TEST.rst INTEGRATION.rst INTERFACE.rst")
scan_path, bist_path, test_path, integration_path, interface_path = sys.argv[1:]
scan = json.load(open(scan_path))
bist = json.load(open(bist_path))
documents = {path: open(path).read() for path in (test_path, integration_path, interface_path)}
failures = []


def check(condition, text):
    if not condition:
        failures.append(text)


def number(text):
    return int(text.replace(",", ""))


chains = scan["chains"]
clocks = sorted({chain["clock"] for chain in chains})
print(f"docs: {scan_path}: {len(chains)} chains on {', '.join(clocks)}, {scan['flops']} flops, "
      f"shift at {scan['shift']['period_ns']} ns")
print(f"docs: {bist_path}: {bist['algorithm']}, {len(bist['macros'])} macros, {bist['cycles']} cycles")

# Chain counts and port ranges, wherever a document gives them
for path, text in documents.items():
    flat = " ".join(text.split())
    for port, high in re.findall(r"``(scan_in|scan_out)\[(\d+):0\]``", flat):
        check(int(high) == len(chains) - 1, f"{path}: {port}[{high}:0], the description has {len(chains)} chains")
    for count, clock in re.findall(r"\b(\d+) (?:``(\w+)`` )?(?:scan )?chains\b", flat):
        expected = len(chains) if not clock else sum(chain["clock"] == clock for chain in chains)
        check(number(count) == expected, f"{path}: {count} {clock + ' ' if clock else ''}chains, "
              f"the description has {expected}")
    for low, high in re.findall(r"(\d[\d,]*) to (\d[\d,]*) flops", flat):
        lengths = [chain["flops"] for chain in chains]
        check((number(low), number(high)) in {(min(lengths), max(lengths))} | {
            (min(c["flops"] for c in chains if c["clock"] == clock), max(c["flops"] for c in chains if c["clock"] == clock))
            for clock in clocks}, f"{path}: chains of {low} to {high} flops, the description has {min(lengths)} to {max(lengths)}")

# Shift settings
test = " ".join(documents[test_path].split())
for pin in ("test_mode", "scan_en", "bist_mode"):
    check(f"``{pin}``" in test, f"{test_path}: no word on {pin}, which shift holds at {scan['shift'][pin]}")
frequency = 1000 / scan["shift"]["period_ns"]
for found in re.findall(r"(\d+) MHz", test):
    check(int(found) == round(frequency), f"{test_path}: shift at {found} MHz, the description's period is "
          f"{scan['shift']['period_ns']} ns")

# March C- elements, run length and macro count in the test description
elements = ", ".join(f"{element['order']} {' '.join(element['operations'])}" for element in bist["elements"])
check(elements in test, f"{test_path}: the March C- elements are not given as '{elements}'")
for found in re.findall(r"(\d[\d,]*) cycles from the rising edge of ``bist_start``", test):
    check(number(found) == bist["cycles"], f"{test_path}: a run of {found} cycles, the description has {bist['cycles']}")
check(re.search(rf"\b{bist['cycles']:,} cycles\b", test) is not None, f"{test_path}: no run length of {bist['cycles']:,} cycles")
for operations, addresses in re.findall(r"(\d+) operations on each of (\d[\d,]*) addresses", test):
    check((int(operations), number(addresses)) == (bist["operations_per_address"], bist["addresses"]),
          f"{test_path}: {operations} operations on {addresses} addresses, the description has "
          f"{bist['operations_per_address']} on {bist['addresses']}")
for found in re.findall(r"(\d+) SRAM macros", test):
    check(int(found) == len(bist["macros"]), f"{test_path}: {found} SRAM macros, the description has {len(bist['macros'])}")
for register in bist["registers"]:
    for path in (test_path, interface_path):
        check(f"``{register['name']}``" in documents[path], f"{path}: no word on {register['name']}")
    in_test = re.search(rf"``{register['name']}``\s+(0x[0-9A-Fa-f]+)", documents[test_path])
    check(in_test is not None and int(in_test.group(1), 16) == int(register["offset"], 16),
          f"{test_path}: {register['name']} at {in_test.group(1) if in_test else 'no offset'}, "
          f"the description has {register['offset']}")
    offset = re.search(rf"\* - (0x[0-9A-Fa-f]+)\s+- ``{register['name']}``", documents[interface_path])
    check(offset is not None and int(offset.group(1), 16) == int(register["offset"], 16),
          f"{interface_path}: {register['name']} at {offset.group(1) if offset else 'no offset'}, "
          f"the description has {register['offset']}")

# Macro numbering table of the interface
rows = re.findall(r"\* - (\d+(?:, \d+| to \d+)?)\n\s+- ([A-Za-z ]+?)(?: (\d+)(?:, (\d+)| to (\d+))?)?\n",
                  documents[interface_path].split("Macro numbering", 1)[-1])
table = {}
for bits, part, first, second, last in rows:
    if " to " in bits:
        low, high = (int(value) for value in bits.split(" to "))
        numbers = list(range(low, high + 1))
    else:
        numbers = [int(value) for value in bits.split(", ")]
    names = [part] if not first else [f"{part} {index}" for index in
                                      range(int(first), int(second or last or first) + 1)]
    check(len(numbers) == len(names), f"{interface_path}: bits {bits} do not match {part}")
    table.update(zip(numbers, names))
described = {macro["bit"]: macro["macro"] for macro in bist["macros"]}
check(table == described, f"{interface_path}: macro numbering "
      f"{sorted(set(table.items()) ^ set(described.items()))[:4]} differs from the description")
print(f"docs: macro numbering of {len(table)} bits in {interface_path}")

for text in failures[:20]:
    print(f"docs: {text}")
if failures:
    print(f"docs: {len(failures)} faults")
    print("handoff-check-docs: FAIL")
    sys.exit(1)
print("handoff-check-docs: PASS")
