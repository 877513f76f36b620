#!/usr/bin/env python3
"""First entries of two releases' timing models, by interface.

For each pin of the block's Liberty model, the first entry (smallest
transitions and load) of each table, the larger of rise and fall, for the
setup and hold constraints and the clock-to-output delays against core_clk
and fabric_clk. Prints, for each interface, the range of the change from the
first model to the second and the largest hold asked in the second. With
--arcs, prints the range over whole tables of the arcs on the reset pins and
the scan ports of one model at FF and at SS. Used for the integration notes'
tables; times in the models' unit (ps).

    python3 scripts/model_first_entries.py OLD.lib NEW.lib
    python3 scripts/model_first_entries.py --arcs FF.lib SS.lib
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


def timing_groups(path):
    """(pin, timing type, related pin, group text) of every timing group."""
    text=open(path).read()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        sys.exit(f"model_first_entries: {path} is not in ps")
    for m in re.finditer(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        body=text[m.end():block_end(text, m.end())]
        for t in re.finditer(r'timing\s*\(\s*\)\s*\{', body):
            tb=body[t.end():block_end(body, t.end())]
            tt=re.search(r'timing_type\s*:\s*"?(\w+)"?',tb); tt=tt.group(1) if tt else 'combinational'
            rp=re.search(r'related_pin\s*:\s*"?([^";]+)"?',tb); rp=rp.group(1).strip() if rp else ''
            yield m.group(1), tt, rp, tb


def parse(path):
    pins={}
    for name, tt, rp, tb in timing_groups(path):
        d=pins.setdefault(name,{})
        for kind in ('rise_constraint','fall_constraint','cell_rise','cell_fall'):
            for v in re.finditer(kind+r'\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*"\s*([-0-9.eE+]+)',tb):
                key=(tt,rp,'constraint' if 'constraint' in kind else 'delay')
                val=float(v.group(1))
                d[key]=max(d.get(key,-1e9),val)
    return pins


# reset and scan arcs: label, pins, timing type, clock
ARCS=[('core_rst_n',r'core_rst_n','setup','core_clk'),('core_rst_n',r'core_rst_n','hold','core_clk'),
 ('fabric_rst_n',r'fabric_rst_n','setup','core_clk'),('fabric_rst_n',r'fabric_rst_n','setup','fabric_clk'),
 ('fabric_rst_n',r'fabric_rst_n','hold','core_clk'),('fabric_rst_n',r'fabric_rst_n','hold','fabric_clk'),
 ('scan_in[0]',r'scan_in\[0\]','setup','fabric_clk'),('scan_in[15:1]',r'scan_in\[([1-9]|1[0-5])\]','setup','core_clk'),
 ('scan_out',r'scan_out\[\d+\]','rising_edge','core_clk')]


def arc_ranges(path):
    """Least and greatest entry over every table of each arc of ARCS; a missing arc stops."""
    values={}
    for name, tt, rp, tb in timing_groups(path):
        for label, pattern, kind, clock in ARCS:
            if not (re.fullmatch(pattern, name) and tt.startswith(kind) and rp==clock): continue
            tables='cell_rise|cell_fall' if kind=='rising_edge' else 'rise_constraint|fall_constraint'
            for table in re.finditer(r'\b(?:%s)\s*\([^)]*\)\s*\{' % tables, tb):
                block=tb[table.end():block_end(tb, table.end())]
                numbers=re.search(r'values\s*\((.*?)\)\s*;', block, re.S)
                if not numbers:
                    sys.exit(f"model_first_entries: {path}: {name} has a table without values")
                values.setdefault((label,kind,clock),[]).extend(
                    float(v) for v in re.findall(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?', numbers.group(1)))
    ranges=[]
    for label, _, kind, clock in ARCS:
        found=values.get((label,kind,clock))
        if not found:
            sys.exit(f"model_first_entries: {path}: no {kind} arc of {label} against {clock}")
        ranges.append((label,kind,clock,min(found),max(found)))
    return ranges


def main(argv):
    if len(argv) == 3 and argv[0] == '--arcs':
        for (label,kind,clock,ff_low,ff_high),(_,_,_,ss_low,ss_high) in zip(arc_ranges(argv[1]), arc_ranges(argv[2])):
            print(f"{label:15s} {kind:12s} {clock:11s} FF {ff_low:+.1f} to {ff_high:+.1f}  SS {ss_low:+.1f} to {ss_high:+.1f}")
        return
    if len(argv) != 2:
        sys.exit(__doc__.strip().splitlines()[-2].strip())
    first_entries(*argv)


def first_entries(old_path, new_path):
    old=parse(old_path); new=parse(new_path)
    for path, pins in ((old_path, old), (new_path, new)):
        if not any(pins.values()):
            sys.exit(f"model_first_entries: no timing table found in {path}")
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


if __name__ == '__main__':
    main(sys.argv[1:])
