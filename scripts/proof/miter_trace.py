# Miter trace outputs

import sys

path = sys.argv[1]
names = {}
values = {}
steps = []
time = 0


def number(bits):
    return f"{int(bits, 2):#x}" if set(bits) <= set("01") else bits


# read the VCD, one value table a time step
with open(path) as vcd:
    for line in vcd:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$var":
            names.setdefault(fields[3], []).append(fields[4])
        elif fields[0].startswith("#"):
            if values:
                steps.append((time, dict(values)))
            time = int(fields[0][1:])
        elif fields[0][0] in "bB":
            for name in names.get(fields[1], []):
                values[name] = fields[0][1:]
        elif fields[0][0] in "01xz":
            for name in names.get(fields[0][1:], []):
                values[name] = fields[0][0]
steps.append((time, dict(values)))

# name the ports where the two copies first part, a step every 10 time units
for time, table in steps:
    apart = []
    for name, value in sorted(table.items()):
        if name.startswith("gold_"):
            port = name[len("gold_"):]
            other = table.get("gate_" + port)
            if other is not None and number(value) != number(other):
                apart.append(f"{port} original {number(value)} copy {number(other)}")
    if apart:
        print(f"trace: the copies part at step {time // 10}: " + ", ".join(apart))
        break
else:
    print("trace: the copies never part in this trace")
    sys.exit(1)
