#!/usr/bin/env python3
"""First entries of two releases' timing models, by interface.

For each pin of the block's Liberty model, the first entry (smallest
transitions and load) of each table, the larger of rise and fall, for the
setup and hold constraints and the clock-to-output delays against core_clk
and fabric_clk. Prints, for each interface, the range of the change from the
first model to the second and the largest hold asked in the second. Used for
the integration notes' tables; times in the models' unit (ps).

    python3 scripts/model_first_entries.py OLD.lib NEW.lib
"""
import re
import sys


def block_end(text, start):
    """Index just past the brace that closes the group opened before start."""
    depth=1
    i=start
    while depth:
        if text[i]=='{': depth+=1
        elif text[i]=='}': depth-=1
        i+=1
    return i


def parse(path):
    text=open(path).read()
    pins={}
    # iterate pin blocks
    for m in re.finditer(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        name=m.group(1)
        body=text[m.end():block_end(text, m.end())]
        d=pins.setdefault(name,{})
        for t in re.finditer(r'timing\s*\(\s*\)\s*\{', body):
            tb=body[t.end():block_end(body, t.end())]
            tt=re.search(r'timing_type\s*:\s*"?(\w+)"?',tb); tt=tt.group(1) if tt else 'combinational'
            rp=re.search(r'related_pin\s*:\s*"?([^";]+)"?',tb); rp=rp.group(1) if rp else ''
            for kind in ('rise_constraint','fall_constraint','cell_rise','cell_fall'):
                for v in re.finditer(kind+r'\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*"\s*([-0-9.eE+]+)',tb):
                    key=(tt,rp,'constraint' if 'constraint' in kind else 'delay')
                    val=float(v.group(1))
                    d[key]=max(d.get(key,-1e9),val)
    return pins
if len(sys.argv) != 3:
    sys.exit(__doc__.strip().splitlines()[-1].strip())
old=parse(sys.argv[1]); new=parse(sys.argv[2])
for path, pins in ((sys.argv[1], old), (sys.argv[2], new)):
    if not any(pins.values()):
        sys.exit(f"model_first_entries: no timing table found in {path}")
    if not re.search(r'time_unit\s*:\s*"1ps"', open(path).read()):
        sys.exit(f"model_first_entries: {path} is not in ps")
groups=[('part_t* inputs',r'^part_t(data|valid|last|user)'),('root_t* inputs',r'^root_t(data|valid|last|user)'),
 ('part_tready, root_tready',r'^(part|root)_tready$'),('detect_tready',r'^detect_tready$'),('detect_t* outputs',r'^detect_t(data|valid|last|user)'),
 ('ahb_h* ports',r'^ahb_h'),('reset pins',r'rst|reset')]
def rng(vals): return f"{min(vals):+.1f} to {max(vals):+.1f}" if vals else '-'
print(f"{'ports':28s} {'hold':>20s} {'setup':>20s} {'clock to output':>20s}")
for g,pat in groups:
    out={'hold':[], 'setup':[], 'c2q':[]}
    for p in new:
        if not re.search(pat,p): continue
        if p not in old: continue
        for key,val in new[p].items():
            if key not in old[p]: continue
            tt,rp,kind=key
            if rp not in ('core_clk','fabric_clk'): continue
            diff=val-old[p][key]
            if tt.startswith('hold'): out['hold'].append((diff,val))
            elif tt.startswith('setup'): out['setup'].append((diff,val))
            elif tt.startswith('rising_edge'): out['c2q'].append((diff,val))
    print(f"{g:28s} {rng([d for d,_ in out['hold']]):>20s} {rng([d for d,_ in out['setup']]):>20s} {rng([d for d,_ in out['c2q']]):>20s}  maxhold {max([v for _,v in out['hold']],default=0):.1f}")
