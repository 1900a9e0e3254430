#!/bin/bash
# Capture-cycle simulation of the final netlist with back-annotated delays, against a zero-delay run.
# Usage: tests/capture/run.sh [--broken]   (from the project root; NETLIST, SPEF, CORNER, PATTERNS,
# SEED and BUILD may be set)
set -o pipefail
cd "$(dirname "$0")/../.."
build=${BUILD:-build/capture}
netlist=${NETLIST:-build/cashew_pol/7_eco.v}
spef=${SPEF:-build/cashew_pol/7_eco.spef}
chains=${CHAINS:-build/cashew_pol/reports/scan_chains.txt}
order=${ORDER:-build/cashew_pol/reports/scan_order.txt}
corner=${CORNER:-FF}
# One pattern by default keeps a run near 20 minutes. Each further one adds a pass of 1,069 shift
# cycles to both simulations.
patterns=${PATTERNS:-1}
seed=${SEED:-1}
sdc=constraints/cashew_pol.shift.sdc
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$build"

fail() {
    echo "$1"
    echo "CAPTURE FAIL"
    exit 1
}
for file in "$netlist" "$spef" "$chains" "$order" "$sdc" sim/fakeram_256x128.sv; do
    [ -r "$file" ] || fail "cannot read $file"
done
case $corner in
    FF) triple=min; side=fastest ;;
    SS) triple=max; side=slowest ;;
    *) fail "CORNER must be FF or SS" ;;
esac
broken=0
[ "$1" = "--broken" ] && broken=1
started=$(date +%s)

# Chain lengths from the stitching report
count=$(grep -c '^chain ' "$chains")
[ "$count" -eq 8 ] || fail "expected 8 chains in $chains, found $count"
lengths=$(awk '$1 == "chain" {printf "+length%s=%s ", $2, $4}' "$chains")

# Delays from OpenSTA
# The SDF carries no OCV derate, so the shift SDC's derates are removed before it is written. The
# scan_out arrivals are reported the same way, as the reference for the annotation check.
sdf=$build/$corner.sdf
cat > "$build/write_sdf_$corner.tcl" <<EOF
source flow/settings.tcl
foreach lib [concat \$cell_libs($corner) \$macro_libs] {
  read_liberty \$lib
}
read_verilog $netlist
link_design cashew_pol
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
unset_timing_derate
write_sdf -divider . -digits 4 -no_timestamp $sdf
report_checks -path_delay $triple -to [get_ports {scan_out[*]}] -group_path_count 8 -format end -digits 1
EOF
sdf_key=$(sha256sum "$netlist" "$spef" "$sdc" flow/settings.tcl "$build/write_sdf_$corner.tcl" | sha256sum | cut -c 1-16)
if [ "$(cat "$sdf.key" 2>/dev/null)" != "$sdf_key" ]; then
    rm -f "$sdf.key"
    echo "writing the $corner SDF with sta"
    sta -no_init -no_splash -threads 1 -exit "$build/write_sdf_$corner.tcl" > "$build/sta_$corner.log" 2>&1 \
        || fail "sta failed (see $build/sta_$corner.log)"
    grep -E '^Error|^\[ERROR' "$build/sta_$corner.log" && fail "sta reported errors (see $build/sta_$corner.log)"
    [ -s "$sdf" ] || fail "sta wrote no SDF"
    echo "$sdf_key" > "$sdf.key"
fi
awk '$1 ~ /^scan_out\[[0-7]\]$/ && $2 == "(output)" {gsub(/[^0-9]/, "", $1); print $1, $4}' "$build/sta_$corner.log" > "$build/sta_scan_out_$corner.txt"
[ "$(wc -l < "$build/sta_scan_out_$corner.txt")" -eq 8 ] \
    || fail "no scan_out arrivals in $build/sta_$corner.log"

# The check's own test: the clock of one synchronizer flop on the clk_fab tree, which takes a
# Gray pointer bit from a clk_pix flop, arrives 3 ns late in a copy of the SDF. It then takes the
# bit that the capture edge launches.
if [ $broken -eq 1 ]; then
    late='u_fifo.g_pointer_sync[0].u_to_read.stage1$_DFF_P_'
    python3 - "$sdf" "$build/broken_$corner.sdf" "$late" <<'EOF' || fail "could not make the broken SDF"
import re, sys
source, target, instance = sys.argv[1:]
escaped = re.sub(r'([^A-Za-z0-9_])', r'\\\1', instance)
pattern = re.compile(r'^(\s*\(INTERCONNECT \S+ ' + re.escape(escaped) + r'\.CLK )(.*)$')
edited = 0
with open(source) as sdf_in, open(target, 'w') as sdf_out:
    for line in sdf_in:
        match = pattern.match(line)
        if match:
            later = re.sub(r'-?\d+\.\d+', lambda value: '%.4f' % (float(value.group(0)) + 3000.0),
                           match.group(2))
            line = match.group(1) + later + '\n'
            edited += 1
        sdf_out.write(line)
if edited != 1:
    sys.exit('found %d clock wires of %s' % (edited, instance))
print('clock of %s made 3000 ps later' % instance)
EOF
    sdf=$build/broken_$corner.sdf
fi

# Timed cell models
# The kit's RVT models give the function and the paths. Each Vt flavour is a renamed copy, with a
# 1 ps unit and 0.1 ps precision in place of the kit's 10 ps. Conditions, timing checks and the
# gates that only feed them are dropped, since Icarus enforces no timing check and the SDF that it
# reads has no conditional delays.
mkdir -p "$build/timed"
python3 - "$platform/verilog/stdcell" "$build/timed" <<'EOF' || fail "could not write the timed models"
import pathlib, re, sys
kit, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
sources = sorted(kit.glob('asap7sc7p5t_*_RVT_TT_*.v'))
if len(sources) != 5:
    sys.exit('expected 5 RVT model files in %s, found %d' % (kit, len(sources)))
text = '\n'.join(source.read_text() for source in sources)
timescale = '`timescale 1ps / 100fs\n'

primitives = {}
for match in re.finditer(r'^primitive (\w+).*?^endprimitive', text, re.S | re.M):
    primitives.setdefault(match.group(1), match.group(0))
(target / 'primitives.v').write_text(timescale + '\n'.join(primitives.values()) + '\n')

path_pattern = re.compile(r'\(\s*(?:(?:posedge|negedge)\s+)?(\w+)\s*=>\s*\(?\s*(\w+)')
modules = []
for module in re.findall(r'^module \w+_ASAP7_75t_R .*?^endmodule', text, re.S | re.M):
    head, _, rest = module.partition('\t// Timing')
    block = re.search(r'specify(.*?)endspecify', rest, re.S)
    if block is None:
        sys.exit('no specify block in ' + module.split('(')[0])
    paths = []
    for source_pin, sink_pin in path_pattern.findall(block.group(1)):
        if (source_pin, sink_pin) not in paths:
            paths.append((source_pin, sink_pin))
    delayed = re.search(r'wire (delayed_[^;]*);', head)
    copies = ''
    if delayed:
        for name in re.split(r'\s*,\s*', delayed.group(1).strip()):
            copies += '\tassign %s = %s;\n' % (name, name[len('delayed_'):])
    specify = ''.join('\t\t(%s => %s) = 0;\n' % path for path in paths)
    modules.append(head + copies + '\tspecify\n' + specify + '\tendspecify\nendmodule\n')
for tag in ('L', 'SL', 'R'):
    renamed = [re.sub(r'_ASAP7_75t_R\b', '_ASAP7_75t_' + tag, module) for module in modules]
    (target / ('cells_%s.v' % tag)).write_text(timescale + '\n'.join(renamed))
print('%d primitives, %d cells in each of 3 flavours' % (len(primitives), len(modules)))
EOF
echo '`timescale 1ps / 100fs' > "$build/timed/timescale.v"

# Delays for Icarus
# Icarus looks up each SDF instance with a linear search of its scope. On this flat netlist it
# read 350,000 of 847,000 lines of cell delays in 10 minutes, and 115,000 of 189,000 wires in 30
# minutes, splitting escaped names at their dots on the way. So every cell gets an SDF of its
# own, annotated by a $sdf_annotate call on that instance in a copy of the netlist, which needs no
# search. A wire into a combinational input is added to the cell's arcs from that pin. A wire into
# a flop, latch or clock gate pin becomes a delayed copy of the net in the netlist, so that the
# cell samples it late. Wires into the SRAM pins and the output ports are left out. Icarus cannot
# parse OpenSTA's COND expressions, so conditional arcs are dropped, and where a cell has only
# conditional arcs (the LVT XOR and XNOR) the arc takes their fastest value at min and their
# slowest at max.
rm -rf "$build/cells_$corner"
mkdir -p "$build/cells_$corner"
python3 - "$sdf" "$netlist" "$build/cells_$corner" "$build/timed/netlist_$corner.v" \
    > "$build/delays_$corner.log" <<'EOF' || { cat "$build/delays_$corner.log"; fail "could not split the SDF"; }
import collections, re, sys
sdf_in, netlist_in, cell_dir, netlist_out = sys.argv[1:]
sequential = re.compile(r'(SDFH|DLL|ICG)x\w+_ASAP7_75t_\w+$')

def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)

def split_pin(name):
    cut = len(name) - 1
    while cut >= 0 and not (name[cut] == '.' and (cut == 0 or name[cut - 1] != '\\')):
        cut -= 1
    if cut < 0:
        return None, unescape(name)
    return unescape(name[:cut]), unescape(name[cut + 1:])

def triple(text):
    parts = text.split(':')
    if len(parts) == 1:
        parts = parts * 3
    values = [float(part) if part else None for part in parts]
    known = [value for value in values if value is not None]
    if not known:
        return None
    low = values[0] if values[0] is not None else min(known)
    high = values[2] if values[2] is not None else max(known)
    middle = values[1] if values[1] is not None else low
    return low, middle, high

def blocks(lines):
    index = 0
    while index < len(lines):
        if not lines[index].strip().startswith('(CELL'):
            index += 1
            continue
        depth = 0
        start = index
        while True:
            depth += lines[index].count('(') - lines[index].count(')')
            index += 1
            if depth <= 0:
                break
        yield lines[start:index]

counts = collections.Counter()
wires = {}
cells = []
sram_cells = set()
lines = open(sdf_in).read().split('\n')
header = ''.join(line + '\n' for line in lines[:lines.index(' (CELL')])
for block in blocks(lines):
    cell_type = re.search(r'\(CELLTYPE "([^"]+)"\)', block[1]).group(1)
    instance = unescape(re.search(r'\(INSTANCE ?(.*)\)', block[2]).group(1))
    if cell_type == 'cashew_pol':
        for line in block:
            match = re.match(r'\s*\(INTERCONNECT (\S+) (\S+) (.*)\)$', line)
            if match:
                instance_name, pin = split_pin(match.group(2))
                if instance_name is None:
                    counts['wires to output ports, left out'] += 1
                else:
                    delays = [triple(value) for value in re.findall(r'\(([^()]*)\)', match.group(3))]
                    if len(delays) == 1:
                        delays = delays * 2
                    if len(delays) != 2 or not all(delays):
                        sys.exit('unexpected wire delay in: ' + line.strip())
                    wires[(instance_name, pin)] = delays
        continue
    if cell_type.startswith('fakeram'):
        sram_cells.add(instance)
        continue
    plain = collections.OrderedDict()
    alternatives = collections.OrderedDict()
    pending = False
    for line in block:
        text = line.strip()
        if text.startswith('(TIMINGCHECK'):
            break
        if text.startswith('(COND'):
            pending = True
            if '(IOPATH' not in text:
                continue
        match = re.search(r'\(IOPATH (\S+) (\S+) (.*)$', text)
        if match:
            values = [triple(value) for value in re.findall(r'\(([^()]*)\)', match.group(3))]
            if pending:
                alternatives.setdefault((match.group(1), match.group(2)), []).append(values)
            else:
                plain[(match.group(1), match.group(2))] = values
            pending = False
    for arc, versions in alternatives.items():
        if arc in plain:
            continue
        merged = []
        for edge in range(len(versions[0])):
            known = [values[edge] for values in versions if values[edge]]
            merged.append((min(value[0] for value in known), min(value[1] for value in known),
                           max(value[2] for value in known)) if known else None)
        plain[arc] = merged
        counts['conditional-only arcs merged'] += 1
    cells.append((cell_type, instance, plain))

# Cell delays, one SDF and one $sdf_annotate call for each cell
folded = set()
calls = []
for number, (cell_type, instance, plain) in enumerate(cells):
    is_sequential = sequential.match(cell_type) is not None
    text = header + ' (CELL\n  (CELLTYPE "%s")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n' % cell_type
    for (source, sink), values in plain.items():
        wire = None if is_sequential else wires.get((instance, source))
        if wire:
            folded.add((instance, source))
            low = min(wire[0][0], wire[1][0])
            middle = min(wire[0][1], wire[1][1])
            high = max(wire[0][2], wire[1][2])
            values = [(value[0] + low, value[1] + middle, value[2] + high) if value else None
                      for value in values]
        delays = ' '.join('(%.4f:%.4f:%.4f)' % value if value else '()' for value in values)
        text += '    (IOPATH %s %s %s)\n' % (source, sink, delays)
        counts['arcs annotated'] += 1
    text += '   )\n  )\n )\n)\n'
    path = '%s/%d.sdf' % (cell_dir, number)
    open(path, 'w').write(text)
    escaped = instance if re.match(r'^[A-Za-z_][A-Za-z0-9_$]*$', instance) else '\\' + instance + ' '
    calls.append('    $sdf_annotate("%s", %s);\n' % (path, escaped))
counts['cells annotated'] = len(cells)
for key in wires:
    if key in folded:
        counts['wires added to cell arcs'] += 1

# Wire delays into sequential pins as delayed copies of the net
text = open(netlist_in).read()
instance_pattern = re.compile(r'^( *)(\w+) +(\\\S+ |\w+) *\((.*?)\);$', re.S | re.M)
pin_pattern = re.compile(r'\.(\w+)\((\\\S+ |[\w\[\]\']+)\)')
assigns = []
found = set(folded)

def delayed_pins(match):
    if not sequential.match(match.group(2)):
        return match.group(0)
    name = match.group(3).strip().lstrip('\\')
    def replace(pin_match):
        key = (name, pin_match.group(1))
        if key not in wires:
            return pin_match.group(0)
        wire = 'capture_wire_%d' % len(assigns)
        assigns.append('  assign #(%.4f:%.4f:%.4f, %.4f:%.4f:%.4f) %s = %s;\n'
                       % (wires[key][0] + wires[key][1] + (wire, pin_match.group(2))))
        found.add(key)
        return '.%s(%s)' % (pin_match.group(1), wire)
    return match.group(0)[:match.start(4) - match.start(0)] \
        + pin_pattern.sub(replace, match.group(4)) + ');'

text = instance_pattern.sub(delayed_pins, text)
counts['wires as delayed nets'] = len(assigns)
counts['SRAM cells, left out'] = len(sram_cells)
for key in wires:
    if key in found:
        continue
    if key[0] in sram_cells:
        counts['wires to SRAM pins, left out'] += 1
    else:
        print('wire delay to %s.%s has no pin' % key)
        counts['wires not found'] += 1
start = text.find(');\n') + 3
cut = text.rstrip().rfind('endmodule')
nets = ''.join(' wire capture_wire_%d;\n' % number for number in range(len(assigns)))
annotation = ('  initial begin\n' + ''.join(calls)
              + '    $display("sdf annotation: %d cells");\n  end\n' % len(calls))
open(netlist_out, 'w').write(text[:start] + nets + text[start:cut] + ''.join(assigns) + annotation
                             + text[cut:])
for name, value in sorted(counts.items()):
    print('%s: %d' % (name, value))
EOF
cat "$build/delays_$corner.log"
grep -q '^wires not found' "$build/delays_$corner.log" && fail "some wire delays found no pin"

# Zero-delay reference models, as in the scan shift simulation
mkdir -p "$build/reference"
reads=""
for vt in LVT SLVT RVT; do
    for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 \
                 SIMPLE_${vt}_SS_nldm_211120; do
        reads="$reads read_liberty -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_$group.lib.gz;"
    done
done
yosys -q -p "$reads write_verilog -noattr $build/reference/cells.v" > "$build/reference/cells.log" 2>&1 \
    || fail "yosys could not read the Liberty files (see $build/reference/cells.log)"
{
    echo '`timescale 1ns / 1ps'
    for tag in L SL R; do
        for size in 1 2 3 4; do
            echo "module SDFHx${size}_ASAP7_75t_${tag} (output reg QN, input CLK, input D, input SE, input SI);"
            echo "  always @(posedge CLK) QN <= #0.01 !(SE ? SI : D);"
            echo "endmodule"
        done
        for size in 1 2 3; do
            echo "module DLLx${size}_ASAP7_75t_${tag} (output reg Q, input CLK, input D);"
            echo "  always @(CLK or D) if (!CLK) Q <= #0.01 D;"
            echo "endmodule"
        done
        for size in 1 2 2p67DC 3 4 4DC 5 5p33DC 6p67DC 8DC; do
            echo "module ICGx${size}_ASAP7_75t_${tag} (output GCLK, input CLK, input ENA, input SE);"
            echo "  reg enable;"
            echo "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;"
            echo "  assign GCLK = CLK & enable;"
            echo "endmodule"
        done
    done
} > "$build/reference/sequential_cells.v"

# Zero-delay run, kept while the netlist, bench and stimulus stay the same
# The kit's models without delays are not used here: every buffer of the clock tree would then
# pass the edge in zero time, one delta cycle each, and flops deeper in the tree would race the
# data of shallower ones.
plusargs="$lengths +patterns=$patterns +seed=$seed"
reference_key=$( { sha256sum "$netlist" tests/capture/capture_tb.sv "$build"/reference/*.v | cut -d ' ' -f 1;
                   echo "$plusargs"; } | sha256sum | cut -c 1-16)
if [ "$(cat "$build/reference.key" 2>/dev/null)" != "$reference_key" ]; then
    rm -f "$build/reference.key"
    iverilog -g2012 -o "$build/reference.vvp" -s capture_tb "$build/reference/cells.v" \
        "$build/reference/sequential_cells.v" sim/fakeram_256x128.sv "$netlist" tests/capture/capture_tb.sv \
        > "$build/reference_build.log" 2>&1 \
        || { tail -20 "$build/reference_build.log"; fail "iverilog could not build the zero-delay bench"; }
    echo "zero-delay run"
    vvp -n "$build/reference.vvp" $plusargs +dump="$build/reference.dump" > "$build/reference.log" 2>&1
    grep -q '^simulation done' "$build/reference.log" || { tail -5 "$build/reference.log"; fail "zero-delay run failed"; }
    echo "$reference_key" > "$build/reference.key"
fi
grep -E '^patterns' "$build/reference.log" | sed 's/^/zero-delay: /'

# Timed run
iverilog -g2012 -gspecify -T $triple -o "$build/timed.vvp" -s capture_tb "$build/timed/primitives.v" \
    "$build/timed/cells_L.v" "$build/timed/cells_SL.v" "$build/timed/cells_R.v" sim/fakeram_256x128.sv \
    "$build/timed/timescale.v" "$build/timed/netlist_$corner.v" tests/capture/capture_tb.sv \
    > "$build/timed_build.log" 2>&1 \
    || { grep -v 'Timing checks' "$build/timed_build.log" | tail -20; fail "iverilog could not build the timed bench"; }
echo "timed run at $corner ($triple delays)"
vvp -n "$build/timed.vvp" $plusargs +dump="$build/timed.dump" \
    > "$build/timed.log" 2>&1
grep -q '^simulation done' "$build/timed.log" || { tail -5 "$build/timed.log"; fail "timed run failed"; }
grep -E '^patterns' "$build/timed.log" | sed 's/^/timed: /'

# Annotation
# Every cell must have been annotated, and Icarus must have said nothing about the SDF.
annotated=$(awk -F ': ' '$1 == "cells annotated" {print $2}' "$build/delays_$corner.log")
reported=$(awk '$1 == "sdf" && $2 == "annotation:" {print $3}' "$build/timed.log")
messages=$(grep -c '^SDF' "$build/timed.log")
echo "annotation: ${reported:-no} of $annotated cells, $messages SDF messages"
grep '^SDF' "$build/timed.log" | head -5
annotation_ok=1
[ "$messages" -eq 0 ] && [ -n "$annotated" ] && [ "$reported" = "$annotated" ] || annotation_ok=0

# Scan_out delay against STA, which shows that the clock tree and the output path carry delays
# At FF the fastest change is held to the min arrival, at SS the slowest to the max arrival.
delay_ok=$(python3 - "$build/timed.log" "$build/sta_scan_out_$corner.txt" "$side" <<'EOF'
import re, sys
log, reference, side = sys.argv[1:]
simulated = {}
for line in open(log):
    match = re.match(r'chain (\d) scan_out delay ([\d.]+) to ([\d.]+) ps', line)
    if match:
        simulated[int(match.group(1))] = float(match.group(2 if side == 'fastest' else 3))
good = True
for line in open(reference):
    chain, arrival = line.split()
    chain, arrival = int(chain), float(arrival)
    seen = simulated.get(chain)
    close = seen is not None and abs(seen - arrival) <= max(5.0, 0.03 * arrival)
    good = good and close
    print('scan_out[%d]: sta %.1f ps, simulated %s %s ps%s' % (chain, arrival, side,
          '%.1f' % seen if seen is not None else 'none', '' if close else ', too far apart'),
          file=sys.stderr)
print(1 if good else 0)
EOF
)

# Every bit against the zero-delay run
python3 - "$build/reference.dump" "$build/timed.dump" "$order" "$chains" <<'EOF'
import collections, sys
reference_dump, timed_dump, order, chains = sys.argv[1:]

def read(path):
    bits = {}
    for line in open(path):
        pattern, chain, position, value = line.split()
        bits[(int(pattern), int(chain), int(position))] = value
    return bits

reference, timed = read(reference_dump), read(timed_dump)
names = collections.defaultdict(list)
for line in open(order):
    fields = line.split()
    if len(fields) == 2:
        names[int(fields[0])].append(fields[1].replace('\\', ''))
lengths = {int(line.split()[1]): int(line.split()[3]) for line in open(chains) if line.startswith('chain ')}
if set(reference) != set(timed) or not reference:
    print('the two runs read different bits (%d and %d)' % (len(reference), len(timed)))
    sys.exit(1)
unknown = sum(1 for value in reference.values() if value not in '01')
mismatches = sorted(key for key in reference if reference[key] != timed[key])
for pattern, chain, position in mismatches[:20]:
    name = names[chain][position] if len(names[chain]) == lengths.get(chain) else 'name unknown'
    print('mismatch: pattern %d chain %d position %d (%s): timed %s, zero-delay %s'
          % (pattern, chain, position, name, timed[(pattern, chain, position)],
             reference[(pattern, chain, position)]))
flops = sorted({(chain, position) for _, chain, position in mismatches})
print('%d bits compared (%d unknown in the zero-delay run), %d mismatches at %d flops'
      % (len(reference), unknown, len(mismatches), len(flops)))
sys.exit(1 if mismatches else 0)
EOF
compare_ok=$?

echo "run time $(( $(date +%s) - started )) s"
[ "$annotation_ok" -eq 1 ] || fail "the SDF was not applied cleanly (see $build/timed.log)"
[ "$delay_ok" = "1" ] || fail "simulated scan_out delays do not match STA"
[ "$compare_ok" -eq 0 ] || fail "the timed run differs from the zero-delay run"
echo "CAPTURE PASS"
