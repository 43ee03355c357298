#!/usr/bin/env python3
import re
import sys

# The netlist's DP16KD instances carry parameters that the bench's DP16KD
# model does not declare. They are dropped, except a non-zero initial value,
# which the model cannot hold.
source, model, target = sys.argv[1:4]
known = set(re.findall(r"parameter\s+\w+\s+(\w+)\s*=", open(model).read()))
if not known:
    sys.exit("fit_dp16kd: no parameters found in " + model)

output = []
inside = False
dropped = 0
for line in open(source):
    if re.match(r"\s*DP16KD\s*#\(", line):
        inside = True
    elif inside and re.match(r"\s*\)\s*\S+\s*\(", line):
        inside = False
    elif inside:
        match = re.match(r"\s*\.(\w+)\((.*)\),?\s*$", line)
        if match and match.group(1) not in known:
            if match.group(1).startswith("INITVAL") and re.search(r"'h0*$", match.group(2)) is None:
                sys.exit("fit_dp16kd: non-zero " + match.group(1))
            dropped += 1
            continue
    output.append(line)

# A dropped last parameter leaves a comma before the closing parenthesis.
text = re.sub(r",(\s*\)\s*\S+\s*\()", r"\1", "".join(output))
open(target, "w").write(text)
print(f"fit_dp16kd: {dropped} parameters dropped")
