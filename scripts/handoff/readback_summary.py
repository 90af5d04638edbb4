"""Table of the hand-off read-back, one log per mode and corner"""

import re
import sys

failed = False
print(f"readback: {'constraints':<30} {'corner':<6} {'setup WNS':>10} {'hold WNS':>10} {'ports':>6} {'warnings':>9}")
for log in sys.argv[1:]:
    try:
        lines = open(log).read().splitlines()
    except OSError:
        print(f"readback: FAIL, no log {log}")
        failed = True
        continue

    # Warnings while the SDC is read: an object that matches nothing, or a line the timer refuses
    warnings = []
    reading = False
    for line in lines:
        if line.startswith("handoff: reading SDC"):
            reading = True
        elif line.startswith("handoff: SDC read"):
            reading = False
        elif reading and re.match(r"(Warning|Error)\b", line):
            warnings.append(line)
    results = [line for line in lines if line.startswith("RESULT ")]
    if len(results) != 1 or len(results[0].split()) != 9:
        print(f"readback: FAIL, no result in {log}")
        for line in (warnings or lines)[-5:]:
            print(f"    {line}")
        failed = True
        continue

    _, sdc, corner, _, setup, _, hold, _, unconstrained = results[0].split()
    problems = []
    if float(setup) < 0 or float(hold) < 0:
        problems.append("negative slack")
    if int(unconstrained):
        problems.append("unconstrained ports")
    if warnings:
        problems.append("SDC warnings")
    print(f"readback: {sdc:<30} {corner:<6} {float(setup):>10.1f} {float(hold):>10.1f} {int(unconstrained):>6} "
          f"{len(warnings):>9}{'  ' + ', '.join(problems) if problems else ''}")
    for line in warnings[:5] + [line for line in lines if line.startswith("handoff: unconstrained")][:5]:
        print(f"    {line}")
    failed = failed or bool(problems)

print("readback: slacks in ps")
if failed:
    print("handoff-readback: FAIL")
    sys.exit(1)
print("handoff-readback: PASS")
