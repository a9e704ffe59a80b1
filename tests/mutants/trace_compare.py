#!/usr/bin/env python3
# usage: trace_compare.py RUNS_TXT
import sys, re, collections
rows = [l.split() for l in open(sys.argv[1]) if l.strip()]
gold = {}
table = collections.defaultdict(dict)
for r in rows:
    run, mutant, verdict = r[0].split(',')[0].replace('test=', ''), r[1], r[2]
    core, fabric, cycles = r[5], r[7], r[9]
    if mutant == 'm150':
        gold[run] = (core, fabric, cycles)
    table[mutant][run] = (verdict, core, fabric, cycles)
for mutant, runs in table.items():
    if mutant == 'm150':
        continue
    same = [run for run, v in runs.items() if (v[1], v[2], v[3]) == gold[run]]
    diff = [run for run, v in runs.items() if (v[1], v[2], v[3]) != gold[run]]
    verdicts = set(v[0] for v in runs.values())
    print(f"{mutant}: verdicts {','.join(sorted(verdicts))}; traces equal to the unmutated run in {len(same)} of {len(runs)}; differ in: {' '.join(diff) or 'none'}")
