#!/usr/bin/env python3
# deliberate test bug: the clock pin wire of one clk_fab synchronizer flop made about 1.7 ns slow in the SPEF
import os
import re
import sys

spef = 'build/cashew_pol/7_eco.spef'
flop = 'u_fifo.g_pointer_sync[0].u_to_read.stage1$'

# The flop takes a Gray pointer bit from a clk_pix flop. With its clock this late in capture, it
# takes the bit that the capture edge launches. 5.5 Mohm in front of the 0.5 fF clock pin gives
# OpenSTA a wire delay of about 1.7 ns at FF and 1.8 ns at SS.
resistance = 5.5e6


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


names = []
ohms = None
with open(spef) as source:
    for line in source:
        if line.startswith('*R_UNIT'):
            value, unit = line.split()[1:3]
            ohms = float(value) * {'OHM': 1.0, 'KOHM': 1e3}[unit.upper()]
        match = re.match(r'(\*\d+) (\S+)$', line)
        if match and unescape(match.group(2)).startswith(flop):
            names.append(match.group(1))
        if line.startswith('*D_NET'):
            break
if ohms is None or len(names) != 1:
    sys.exit('found %d flops named %s* and %s R_UNIT' % (len(names), flop, 'an' if ohms else 'no'))
pin = names[0] + ':CLK'

edited = 0
with open(spef) as source, open(spef + '.late', 'w') as target:
    section = None
    for line in source:
        if line.startswith('*'):
            section = line.split()[0]
        fields = line.split()
        if section == '*RES' and len(fields) == 4 and pin in fields[1:3]:
            print('%s: %s ohm made %.0f ohm' % (pin, float(fields[3]) * ohms, resistance))
            line = '%s %s %s %g\n' % (fields[0], fields[1], fields[2], resistance / ohms)
            edited += 1
        target.write(line)
if edited != 1:
    os.remove(spef + '.late')
    sys.exit('found %d resistors at %s' % (edited, pin))
os.replace(spef + '.late', spef)
