"""Figures of the integration notes from a hand-off folder (make handoff): the Liberty views' clock tree
paths, output delays at 10 fF and input constraints, the files' sizes, the worst port slack of each interface
from reports/MODE_CORNER_ports.rpt, the clock arrivals of reports/MODE_CORNER_clocks.rpt and the load and
view logs. A report for a reader, not a check. Usage: python3 scripts/integration_figures.py build/handoff"""
import re, sys, os, glob, bisect

H = sys.argv[1]

def parse_lib(path):
    text = open(path).read()
    # templates
    templates = {}
    for m in re.finditer(r'lu_table_template\s*\(\s*"?([\w]+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        body = m.group(2)
        vars_ = dict(re.findall(r'variable_(\d)\s*:\s*(\w+)', body))
        templates[m.group(1)] = vars_
    units = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)', text)
    return text, templates, units.groups() if units else None

def numbers(s):
    return [float(x) for x in re.findall(r'-?[\d.]+(?:e-?\d+)?', s)]

def blocks(text, keyword):
    """yield (name, body) for keyword(name) { ... } with brace matching"""
    for m in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % keyword, text):
        depth, i = 1, m.end()
        while depth:
            c = text[i]
            if c == '{': depth += 1
            elif c == '}': depth -= 1
            i += 1
        yield m.group(1), text[m.end():i - 1]

def interp(xs, ys, x):
    if len(xs) == 1:
        return ys[0]
    j = max(1, min(len(xs) - 1, bisect.bisect_left(xs, x)))
    x0, x1 = xs[j - 1], xs[j]
    return ys[j - 1] + (ys[j] - ys[j - 1]) * (x - x0) / (x1 - x0)

def arcs(lib):
    text, templates, units = parse_lib(lib)
    out = []
    for pin, body in blocks(text, 'pin'):
        for _, tbody in blocks(body, 'timing'):
            rp = re.search(r'related_pin\s*:\s*"?([^";]+)"?', tbody)
            tt = re.search(r'timing_type\s*:\s*"?(\w+)"?', tbody)
            tables = {}
            for kind in ('cell_rise', 'cell_fall', 'rise_constraint', 'fall_constraint'):
                for tname, tb in blocks(tbody, kind):
                    i1 = re.search(r'index_1\s*\(\s*"([^"]*)"', tb)
                    i2 = re.search(r'index_2\s*\(\s*"([^"]*)"', tb)
                    vals = re.search(r'values\s*\((.*?)\)\s*;', tb, re.S)
                    v = [numbers(row) for row in re.findall(r'"([^"]*)"', vals.group(1))]
                    tables[kind] = (templates.get(tname, {}), numbers(i1.group(1)) if i1 else None,
                                    numbers(i2.group(1)) if i2 else None, v)
            out.append((pin, rp.group(1) if rp else None, tt.group(1) if tt else None, tables))
    return out, units

def at_load(table, load):
    tmpl, i1, i2, v = table
    # The value at the first index of the transition axis and at the load on the load axis
    if i1 is None:
        return v[0][0]
    names = [tmpl.get('1'), tmpl.get('2')]
    if i2 is None:
        row = v[0]
        return interp(i1, row, load) if 'capacitance' in (names[0] or '') else row[0]
    if 'capacitance' in (names[1] or ''):
        return interp(i2, v[0], load)
    if 'capacitance' in (names[0] or ''):
        return interp(i1, [r[0] for r in v], load)
    return v[0][0]

def cap_in_lib_units(ff, units):
    scale, unit = units
    unit = unit.lower()
    per = {'ff': 1.0, 'pf': 1000.0}[unit] * float(scale)
    return ff / per

for view in ('func_slow', 'func_fast', 'shift_slow', 'shift_fast'):
    lib = os.path.join(H, 'kiviuq_amc_%s.lib' % view)
    if not os.path.exists(lib):
        sys.exit('integration_figures: missing %s' % lib)
    a, units = arcs(lib)
    load = cap_in_lib_units(10.0, units)
    print('==', view, 'cap unit', units, '10 fF =', load)
    # clock tree paths
    for pin, rp, tt, tables in a:
        if tt and 'clock_tree_path' in tt:
            vals = [at_load(t, load) for t in tables.values()]
            print('  tree', pin, tt, ['%.3f' % x for x in vals])
    # outputs at 10 fF
    groups = {}
    for pin, rp, tt, tables in a:
        base = re.sub(r'\[\d+\]$', '', pin)
        if tt in ('rising_edge',) and rp == 'clk' and base.startswith('out_') :
            for kind in ('cell_rise', 'cell_fall'):
                if kind in tables:
                    groups.setdefault((base, kind), []).append(at_load(tables[kind], load))
    for (base, kind), vs in sorted(groups.items()):
        print('  out %s %s %.3f to %.3f' % (base, kind, min(vs), max(vs)))
    # input constraints
    cons = {}
    for pin, rp, tt, tables in a:
        base = re.sub(r'\[\d+\]$', '', pin)
        if tt and ('hold' in tt or 'setup' in tt):
            for kind in ('rise_constraint', 'fall_constraint'):
                if kind in tables:
                    cons.setdefault((base, rp, tt), []).append(at_load(tables[kind], load))
    for (base, rp, tt), vs in sorted(cons.items()):
        print('  cons %s %s %s %.3f to %.3f' % (base, rp, tt, min(vs), max(vs)))
    # other timing types for out_valid/out_frame
    for pin, rp, tt, tables in a:
        if pin in ('out_valid', 'out_frame'):
            for kind, t in tables.items():
                print('  ', pin, rp, tt, kind, '%.3f' % at_load(t, load))

# file sizes
for f in sorted(glob.glob(os.path.join(H, 'kiviuq_amc*'))):
    if os.path.isfile(f):
        s = os.path.getsize(f)
        print('size %-40s %d bytes, %.1f MB, %.0f kB' % (os.path.basename(f), s, s / 1e6, s / 1e3))

# port slacks: worst per interface from each view's ports report
for rpt in sorted(glob.glob(os.path.join(H, 'reports', '*_ports.rpt'))):
    worst = {}
    for line in open(rpt):
        m = re.match(r'^(\w+)\s+(\S+)\s+(\S+)\s+(-?[\d.]+)\s+(\S+)', line)
        if m and m.group(1) in ('west_samples', 'east_samples', 'ring_input', 'ring_output', 'scan_input', 'scan_output'):
            s = float(m.group(4))
            if m.group(1) not in worst or s < worst[m.group(1)][0]:
                worst[m.group(1)] = (s, m.group(2), m.group(5))
    print('ports', os.path.basename(rpt))
    for k, v in worst.items():
        print('   %-13s %.3f %s (%s)' % (k, v[0], v[1], v[2]))
for rpt in sorted(glob.glob(os.path.join(H, 'reports', '*_clocks.rpt'))):
    for line in open(rpt):
        if 'clock pins, late arrival' in line:
            print('clocks', os.path.basename(rpt), line.strip())
for log in sorted(glob.glob(os.path.join(H, 'logs', '*.log'))):
    for line in open(log):
        if re.search(r'non-unate|timing groups|derated, ', line):
            print('log', os.path.basename(log), line.strip())
