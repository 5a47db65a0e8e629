#!/usr/bin/env python3
"""The facts about rcw_cube that the two mutant proofs rest on, besides the solver's runs
(tests/formal/README.rst). Usage: structure.py RCW_CUBE_SV. Exits 0 only when all hold:

1. packing_blocks is declared, reset and updated, and read only in the assign statements
   of bank_work, busy and datapath_busy, each a plain OR of single terms, one of them
   'packing_blocks != 2'd0' and another 'align_busy'. Simulation-only code is left out.
2. block_read_data joins exactly two ports: read_data of u_stage and read_data of u_search.
3. copy_data joins exactly two ports: copy_data of u_search and copy_data of u_align.
"""

import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r'//[^\n]*', '', text)
text = re.sub(r'`ifndef SYNTHESIS.*?`endif', '', text, flags=re.S)
statements = [' '.join(s.split()) for s in re.split(r';', text)]
failures = []

# 1. Readers of packing_blocks
readers = []
for s in statements:
    if not re.search(r'\bpacking_blocks\b', s):
        continue
    if re.fullmatch(r'logic \[1:0\] packing_blocks', s):
        continue
    if re.search(r"packing_blocks <= 2'd0$", s):
        continue
    if re.search(r"packing_blocks <= packing_blocks \+ 2'\(enc_valid & enc_first\) - 2'\(frame_valid\)$", s):
        continue
    readers.append(s)
    match = re.fullmatch(r'assign (\w+) = (.*)', s)
    terms = [t.strip() for t in match.group(2).split('|')] if match else []
    plain = all(re.fullmatch(r"~?\w+|packing_blocks != 2'd0", t) for t in terms)
    if not (match and plain and "packing_blocks != 2'd0" in terms and 'align_busy' in terms):
        failures.append(f'packing_blocks is read outside a plain OR with align_busy: {s[:120]}')
names = sorted(re.fullmatch(r'assign (\w+) = .*', s).group(1) if s.startswith('assign ') else s[:40] for s in readers)
if names != ['bank_work', 'busy', 'datapath_busy']:
    failures.append(f'packing_blocks is read by {names}, where the proof covers bank_work, busy and datapath_busy')

# 2 and 3. The nets between the staging, the search and the alignment
instances = {}
for match in re.finditer(r'(\w+)\s+(u_\w+)\s*\((.*?)\);', text, re.S):
    for port, net in re.findall(r'\.(\w+)\s*\(\s*([\w\[\]:]+)\s*\)', match.group(3)):
        instances.setdefault(net, []).append((match.group(2), port))
for net, expected in (('block_read_data', [('u_stage', 'read_data'), ('u_search', 'read_data')]),
                      ('copy_data', [('u_search', 'copy_data'), ('u_align', 'copy_data')])):
    uses = len(re.findall(rf'(?<!\.)\b{net}\b', text))
    if sorted(instances.get(net, [])) != sorted(expected) or uses != 3:
        failures.append(f'{net} joins {instances.get(net, [])} in {uses} places, where the proof covers {expected}')

for f in failures:
    print('structure:', f)
print('structure:', 'PASS' if not failures else 'FAIL', sys.argv[1])
sys.exit(1 if failures else 0)
