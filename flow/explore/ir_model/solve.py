# Exploration only, not a check and no sign-off figure: the static drop of one supply net of
# the top, with the network that network.tcl writes solved in ngspice and the loads placed by
# hand: each partition's power on its M6 nodes, each register file's on its M4 nodes and the
# top's own cells' on the M1 rails outside the macros.
# Usage: solve.py SPICE SOURCES MODE OUT, with MODE FULL (every M9 node held at the supply)
# or bumps (the M9 nodes nearest the points of SOURCES, the bump map, for the net NET).
# Env: NET, BOXES (macro outlines from network.tcl), PART_W, RF_W, CELL_W (watts),
# REGION (x0,y0,x1,y1 in um: drop per layer there), TOPN (groups listed)
import json, re, sys, subprocess, os
from collections import defaultdict
spfile, sources, mode, out = sys.argv[1:5]
VDD = 0.7
PART_A = float(os.environ.get('PART_W', '0.0523')) / VDD
RF_A = float(os.environ.get('RF_W', '0.00709')) / VDD
CELL_A = float(os.environ.get('CELL_W', '0.0119')) / VDD
macros = json.load(open(os.environ['BOXES']))
pat = re.compile(r'(?:BPin|ITerm)?Node_(M\d)_(-?\d+)_(-?\d+)')
res = []
nodes = {}
with open(spfile) as f:
    for line in f:
        if line.startswith('R'):
            name, a, b, r = line.split()
            res.append((a, b, r[2:]))
            for n in (a, b):
                if n not in nodes:
                    m = pat.match(n); nodes[n] = (m.group(1), int(m.group(2)), int(m.group(3)))
by_layer = defaultdict(list)
for n, (l, x, y) in nodes.items():
    by_layer[l].append((x, y, n))
def inside(x, y, bb):
    return bb[0] <= x <= bb[2] and bb[1] <= y <= bb[3]
loads = defaultdict(float)
groups = {}
for master, inst, *bb in macros:
    layer = 'M6' if master == 'gpm_part' else 'M4'
    sel = [n for x, y, n in by_layer[layer] if inside(x, y, bb)]
    amps = PART_A if master == 'gpm_part' else RF_A
    if not sel:
        print('no nodes for', inst); continue
    for n in sel: loads[n] += amps / len(sel)
    groups[inst] = sel
m1 = [n for x, y, n in by_layer['M1'] if not any(inside(x, y, bb) for _, _, *bb in macros)]
for n in m1: loads[n] += CELL_A / len(m1)
groups['cells_M1'] = m1
src = set()
if mode == 'FULL':
    src = {n for x, y, n in by_layer['M9']}
else:
    columns = defaultdict(list)
    for x, y, n in by_layer['M9']:
        columns[x].append((y, n))
    xs = sorted(columns)
    net = None
    for line in open(sources):
        h = re.match(r'(\w+) = \[', line)
        if h: net = h.group(1); continue
        m = re.match(r'\s*\["M9", ([-\d.]+), ([-\d.]+)\]', line)
        if m and net == os.environ.get('NET', 'VDD'):
            px, py = round(float(m.group(1)) * 1000), round(float(m.group(2)) * 1000)
            cx = min(xs, key=lambda x: abs(x - px))
            src.add(min(columns[cx], key=lambda t: abs(t[0] - py))[1])
print(f'{len(res)} resistors, {len(nodes)} nodes, {len(src)} source nodes, load {sum(loads.values())*1000:.1f} mA')
idx = {n: f'n{i}' for i, n in enumerate(nodes)}
with open(out + '.cir', 'w') as f:
    f.write('* grid\n')
    for i, (a, b, r) in enumerate(res):
        f.write(f'R{i} {idx[a]} {idx[b]} {r}\n')
    for i, (n, a) in enumerate(loads.items()):
        f.write(f'I{i} {idx[n]} 0 DC {a:.6e}\n')
    f.write('VS vs 0 DC 0.7\n')
    for i, n in enumerate(src):
        f.write(f'RS{i} vs {idx[n]} 1e-6\n')
    f.write('.options klu\n.control\nset filetype=ascii\nop\nwrite ' + out + '.raw\nquit\n.endc\n.end\n')
r = subprocess.run(['ngspice', '-b', out + '.cir'], capture_output=True, text=True)
if r.returncode: print(r.stdout[-2000:], r.stderr[-2000:]); sys.exit(1)
volt = {}
with open(out + '.raw') as f:
    lines = f.read().splitlines()
vi = lines.index('Variables:'); nv = int([l for l in lines if l.startswith('No. Variables:')][0].split()[-1])
names = [lines[vi + 1 + k].split()[1] for k in range(nv)]
vals_start = lines.index('Values:') + 1
vals = []
for l in lines[vals_start:]:
    parts = l.split()
    if parts: vals.append(float(parts[-1]))
rev = {v: k for k, v in idx.items()}
for name, v in zip(names, vals):
    nm = name[2:-1] if name.startswith('v(') else name
    if nm in rev: volt[rev[nm]] = v
print('worst drop by group (mV):')
rows = []
for g, sel in groups.items():
    w = min(sel, key=lambda n: volt.get(n, 0.7))
    rows.append((VDD - volt[w], g, nodes[w]))
for d, g, n in sorted(rows, reverse=True)[:int(os.environ.get("TOPN","40"))]:
    print(f'  {d*1000:7.2f} mV ({d/VDD*100:.2f}%) {g} at {n[0]} ({n[1]/1000:.1f}, {n[2]/1000:.1f})')
allw = min(volt, key=volt.get)
print(f'worst node {VDD-volt[allw]:.4f} V ({(VDD-volt[allw])/VDD*100:.2f}%) at {nodes[allw]}')
if os.environ.get('REGION'):
    x0, y0, x1, y1 = [float(v) * 1000 for v in os.environ['REGION'].split(',')]
    per = defaultdict(list)
    for n, (l, x, y) in nodes.items():
        if x0 <= x <= x1 and y0 <= y <= y1 and n in volt:
            per[l].append(VDD - volt[n])
    for l in sorted(per):
        print(f'  {l}: max drop {max(per[l])*1000:.2f} mV, mean {sum(per[l])/len(per[l])*1000:.2f} mV over {len(per[l])} nodes')
