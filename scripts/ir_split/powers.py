# Instance powers for the trials
import csv
import os
from collections import defaultdict

print("reading sign-off powers")
macro_mw = {"fakeram_256x64": 5.0, "fakeram7_64x256": 8.0, "fakeram7_64x28": 2.0}
rows = list(csv.DictReader(open(os.environ["IR_POWER_TSV"]), delimiter="\t"))

def load(path):
    found = {}
    for line in open(path):
        name, master, *box = line.rstrip("\n").split("\t")
        found[name.replace("\\", "")] = (name, master, [int(v) for v in box])
    return found

cts = load("cts_insts.tsv")
final = load("final_insts.tsv")

# Bucket the clock-tree cells for the nearest-cell search
buckets = defaultdict(list)
step = 5000
for plain, (name, master, box) in cts.items():
    if master.startswith("fakeram"):
        continue
    cx, cy = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
    buckets[(cx // step, cy // step)].append((cx, cy, name))

def nearest(cx, cy):
    for reach in range(1, 6):
        best = None
        for i in range(cx // step - reach, cx // step + reach + 1):
            for j in range(cy // step - reach, cy // step + reach + 1):
                for x, y, name in buckets.get((i, j), []):
                    d = abs(x - cx) + abs(y - cy)
                    if best is None or d < best[0]:
                        best = (d, name)
        if best:
            return best[1]

def write(path, cell_scale, leak_extra):
    watts = defaultdict(float)
    total = folded = 0.0
    for row in rows:
        plain, cell = row["instance"], row["cell"]
        power = float(row["total_w"])
        if cell in macro_mw:
            power += macro_mw[cell] / 1e3
        else:
            power = power * cell_scale + leak_extra * float(row["leakage_w"])
        total += power
        if power <= 0:
            continue
        if plain in cts:
            watts[cts[plain][0]] += power
        else:
            box = final[plain][2]
            watts[nearest((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)] += power
            folded += power
    with open(path, "w") as out:
        for name, power in watts.items():
            out.write(f"{name}\t{power:.6e}\n")
    print(f"{path}: {total * 1e3:.3f} mW, {folded * 1e3:.3f} mW of cells added after the tree moved to their nearest cell")

write("power_a0.tsv", 1.0, 0.0)
write("power_b0.tsv", 909.0 / 870.0, 0.10)
