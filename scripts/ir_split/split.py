# Split the worst drop by grid level
import csv, heapq, re, sys
from collections import defaultdict

stem, net = sys.argv[1], sys.argv[2]
feeds = sys.argv[3] if len(sys.argv) > 3 else "sources.txt"
spice = f"{stem}.{net}.sp"
supply = 0.63
print(f"splitting {stem} {net}", flush=True)

def key(layer, x, y):
    return (layer, round(float(x) * 1000), round(float(y) * 1000))

def node(name):
    kind, layer, x, y = name.rsplit("_", 3)
    return (layer, int(x), int(y)) if kind == "Node" else ("ITerm", layer, int(x), int(y))

# Read resistances
ohms = {}
for line in open(spice):
    if not line.startswith("R"):
        continue
    _, a, b, value = line.split()
    ohms[(node(a), node(b))] = float(value[2:])
print(f"  {len(ohms)} resistors", flush=True)

# Turn currents into drops on each resistor
graph = defaultdict(list)
for row in csv.reader(open(f"{stem}.{net}.current.csv")):
    if row[0].startswith("Node0"):
        continue
    a, b = key(*row[0:3]), key(*row[3:6])
    r = ohms.get((a, b)) or ohms.get((b, a))
    if r is None:
        continue
    drop = float(row[6]) * r
    graph[a].append((b, drop))
    graph[b].append((a, drop))
for (a, b), r in ohms.items():
    if a[0] == "ITerm" or b[0] == "ITerm":
        graph[a].append((b, 0.0))
        graph[b].append((a, 0.0))

# Find the source nodes on M7
m7 = defaultdict(list)
for n in graph:
    if n[0] == "M7":
        m7[n[1]].append(n[2])
sources = []
for line in open(feeds):
    name, layer, x, y = line.split()
    if name != net:
        continue
    x, y = round(float(x) * 1000), round(float(y) * 1000)
    column = min(m7, key=lambda cx: abs(cx - x))
    ys = m7[column]
    inside = [v for v in ys if abs(v - y) <= 272]
    sources += [("M7", column, v) for v in (inside or [min(ys, key=lambda v: abs(v - y))])]
print(f"  {len(sources)} source nodes", flush=True)

# Run Dijkstra on the drops, which is exact along a downhill path
best = {n: 0.0 for n in sources}
before = {}
queue = [(0.0, n) for n in sources]
heapq.heapify(queue)
while queue:
    d, n = heapq.heappop(queue)
    if d > best.get(n, 1e9):
        continue
    for m, w in graph[n]:
        if d + w < best.get(m, 1e9):
            best[m] = d + w
            before[m] = n
            heapq.heappush(queue, (d + w, m))

# Compare with the solver at the worst instance
rows = list(csv.DictReader(open(f"{stem}.{net}.voltage.csv")))
def solver_drop(row):
    v = float(row["Voltage"])
    return supply - v if net == "VDD" else v
rows.sort(key=solver_drop, reverse=True)

def classify(a, b):
    la, lb = a[0], b[0]
    if "ITerm" in (la, lb):
        return "instance pin"
    if la == lb:
        return {"M7": "along M7", "M6": "along M6", "M5": "along M5", "M4": "along M4 (macro pins)",
                "M1": "M1/M2 rails", "M2": "M1/M2 rails", "M3": "M2-M5 via stack"}[la]
    pair = "".join(sorted((la, lb)))
    return {"M6M7": "M7-M6 vias", "M5M6": "M6-M5 vias", "M4M5": "M5-M4 vias",
            "M3M4": "M2-M5 via stack", "M2M3": "M2-M5 via stack", "M1M2": "M1/M2 rails"}[pair]

order = ["along M7", "M7-M6 vias", "along M6", "M6-M5 vias", "along M5", "M5-M4 vias", "along M4 (macro pins)",
         "M2-M5 via stack", "M1/M2 rails", "instance pin"]
def report(row):
    name = row["Instance"]
    start = None
    x, y = round(float(row["X location"]) * 1000), round(float(row["Y location"]) * 1000)
    start = ("ITerm", row["Layer"], x, y)
    if start not in best:
        print(f"  {name}: node {start} not reached")
        return
    parts = defaultdict(float)
    levels = []
    n = start
    while n in before:
        p = before[n]
        w = next(w for m, w in graph[p] if m == n)
        parts[classify(p, n)] += w
        n = p
    path = []
    n = start
    while True:
        path.append(n)
        if n not in before:
            break
        n = before[n]
    print(f"  {name} solver {solver_drop(row) * 1e3:.2f} mV ({100 * solver_drop(row) / supply:.2f}%), path {best[start] * 1e3:.2f} mV, fed at {path[-1]}")
    for part in order:
        if parts.get(part):
            print(f"    {part:24s} {parts[part] * 1e3:7.2f} mV")
    # Print the voltage where the path changes level
    last = None
    for n in reversed(path):
        layer = n[1] if n[0] == "ITerm" else n[0]
        if layer != last:
            v = best[n]
            print(f"      enters {layer} at ({n[-2] / 1000:.3f}, {n[-1] / 1000:.3f}) drop {v * 1e3:.2f} mV")
            last = layer

shown = 0
seen_macro = seen_cell = False
for row in rows:
    macro = "u_macro" in row["Instance"]
    if (macro and not seen_macro) or (not macro and not seen_cell):
        report(row)
        seen_macro |= macro
        seen_cell |= not macro
    if seen_macro and seen_cell:
        break

# Print the drop at the node of each layer nearest the worst instance
print("  drop at the nearest node of each layer")
for row in rows[:1] + [r for r in rows if "u_macro" not in r["Instance"]][:1]:
    x, y = round(float(row["X location"]) * 1000), round(float(row["Y location"]) * 1000)
    line = []
    for layer in ("M7", "M6", "M5", "M4", "M3", "M2", "M1"):
        near = min((abs(n[1] - x) + abs(n[2] - y), n) for n in best if n[0] == layer)
        line.append(f"{layer} {best[near[1]] * 1e3:.2f}")
    print(f"    {row['Instance']}: " + ", ".join(line) + f", pin {solver_drop(row) * 1e3:.2f} mV")
