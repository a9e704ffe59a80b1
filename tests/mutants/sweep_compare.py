#!/usr/bin/env python3
# usage: sweep_compare.py SWEEP_TXT
# A delay reaches a mutant's state when a release probe differs from the unmutated run.
import sys, collections
runs = {}
for line in open(sys.argv[1]):
    if not line.strip():
        continue
    fields = line.split()
    delay, mutant, verdict = int(fields[0].split('=')[1]), fields[1], fields[2]
    cut = fields.index('probes')
    trace = fields[3:cut]
    if len(trace) != 11 or trace[0] != 'TRACE':
        sys.exit(f"FAIL sweep compare: no trace in '{line.strip()}'")
    ports = (trace[2], trace[4], trace[6], trace[10])
    runs[delay, mutant] = (verdict, ports, trace[8], fields[cut + 1:])

delays = sorted({d for d, m in runs})
mutants = sorted({m for d, m in runs if m != 'm150'}, key=lambda m: int(m[1:]))
missing = [(d, m) for d in delays for m in mutants + ['m150'] if (d, m) not in runs]
if missing:
    sys.exit(f"FAIL sweep compare: runs missing {missing[:5]}")
for mutant in mutants:
    reached, ports_differ, failed = [], [], []
    for d in delays:
        gold, run = runs[d, 'm150'], runs[d, mutant]
        if run[0] != 'pass' or gold[0] != 'pass':
            failed.append(d)
        if run[3] != gold[3]:
            reached.append(d)
        if run[1] != gold[1]:
            ports_differ.append(d)
    count = sum(int(runs[d, mutant][2]) - int(runs[d, 'm150'][2]) for d in reached)
    print(f"{mutant}: {len(delays)} delays {delays[0]} to {delays[-1]}; state reached at {len(reached)}"
          f" ({' '.join(map(str, reached)) or 'none'}); ports differ at {len(ports_differ)}"
          f" ({' '.join(map(str, ports_differ)) or 'none'}); bench fails at {len(failed)}"
          f" ({' '.join(map(str, failed)) or 'none'}); count change over reached delays {count:+d}")
