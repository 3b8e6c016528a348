import sys
from collections import defaultdict

# guide length of the LLR middle leg (the nets out of the first stage) by layer
middle_leg = set(open(sys.argv[2]).read().split())
length = defaultdict(float)
net = None
inside = False
with open(sys.argv[1]) as guides:
    for line in guides:
        line = line.strip()
        if not inside and line and line != "(":
            net = line
            continue
        if line == "(":
            inside = True
            continue
        if line == ")":
            inside = False
            continue
        if inside and net in middle_leg:
            x0, y0, x1, y1, layer = line.split()
            length[layer] += max(int(x1) - int(x0), int(y1) - int(y0)) / 1000.0
total = sum(length.values())
for layer in sorted(length):
    print("llr middle leg %s: %.0f um of guides, %.0f%%" % (layer, length[layer], 100.0 * length[layer] / total))
