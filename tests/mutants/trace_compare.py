#!/usr/bin/env python3
# usage: trace_compare.py RUNS_TXT [LOGS_DIR]
import sys, re, collections
rows = [l.split() for l in open(sys.argv[1]) if l.strip()]
logs = sys.argv[2] if len(sys.argv) > 2 else None
gold = {}
table = collections.defaultdict(dict)
names = {}
for r in rows:
    run, mutant, verdict = r[0].split(',')[0].replace('test=', ''), r[1], r[2]
    core, fabric, cycles = r[5], r[7], r[9]
    names[run] = r[0]
    if mutant == 'm150':
        gold[run] = (core, fabric, cycles)
    table[mutant][run] = (verdict, core, fabric, cycles)


# PROBES AT THE RELEASES
def probes(run, mutant):
    text = open(f"{logs}/{names[run]}.{mutant}.log").read()
    return re.findall(r"^PROBE release at core cycle (\d+): (\S+)", text, re.M)


for mutant, runs in table.items():
    if mutant == 'm150':
        continue
    same = [run for run, v in runs.items() if (v[1], v[2], v[3]) == gold[run]]
    diff = [run for run, v in runs.items() if (v[1], v[2], v[3]) != gold[run]]
    verdicts = set(v[0] for v in runs.values())
    line = f"{mutant}: verdicts {','.join(sorted(verdicts))}; traces equal to the unmutated run in {len(same)} of {len(runs)}; differ in: {' '.join(diff) or 'none'}"
    if logs:
        total = 0
        changed = []
        for run in runs:
            base, other = probes(run, 'm150'), probes(run, mutant)
            total += len(base)
            if len(base) != len(other):
                changed.append(f"{run}:count")
                continue
            changed += [f"{run}@{a[0]}" for a, b in zip(base, other) if a != b]
        line += f"; probe differs at {len(changed)} of {total} releases: {' '.join(changed) or 'none'}"
    print(line)
