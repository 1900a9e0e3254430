#!/bin/bash
# Scan capture of the signed netlist with SS and FF delays from OpenSTA, against a zero-delay run
# Usage: tests/capture/run.sh   (from the project root; NETLIST, SPEF, PATTERNS and SEED may be set)
set -o pipefail
cd "$(dirname "$0")/../.."
build=build/capture
netlist=${NETLIST:-build/cashew_pol/7_eco.v}
spef=${SPEF:-build/cashew_pol/7_eco.spef}
reports=$(dirname "$netlist")/reports
chains=$reports/scan_chains.txt
order=$reports/scan_order.txt
sdc=constraints/cashew_pol.shift.sdc
platform=$FLOW_HOME/platforms/asap7
started=$(date +%s)

fail() {
    echo "CAPTURE FAIL: $1"
    exit 1
}

corner_fail() {
    echo "CAPTURE FAIL at $1: $2"
    exit 1
}

# Time limits
# Every tool runs under timeout, so that a hung tool fails the check instead of holding up
# make signoff. Simulations get the long limit, everything else the short one.
short_limit=1800
long_limit=5400
background=""
trap '[ -z "$background" ] || kill $background 2>/dev/null' EXIT
trap 'exit 1' INT TERM

outcome() {
    case $1 in
        0) problem="" ;;
        124 | 137) problem="timed out after $2 s" ;;
        *) problem="exit status $1" ;;
    esac
    [ "$1" -eq 0 ]
}

limited() {
    local seconds=$1 log=$2
    shift 2
    timeout -k 30 "$seconds" "$@" > "$log" 2>&1
    outcome $? "$seconds"
}

# Inputs and tools
for file in "$netlist" "$spef" "$chains" "$order" "$sdc" flow/settings.tcl sim/fakeram_256x128.sv \
            tests/capture/capture_tb.sv; do
    [ -r "$file" ] && [ -s "$file" ] || fail "cannot read $file"
done
[ -n "$FLOW_HOME" ] && [ -d "$platform/verilog/stdcell" ] || fail "no ASAP7 platform under FLOW_HOME"
for tool in sta yosys iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done

# Chain lengths from the stitching report
count=$(grep -c '^chain ' "$chains")
[ "$count" -eq 8 ] || fail "expected 8 chains in $chains, found $count"
lengths=$(awk '$1 == "chain" {printf "+length%s=%s ", $2, $4}' "$chains")
patterns=${PATTERNS:-1}
seed=${SEED:-1}
[[ $patterns =~ ^[1-9][0-9]*$ && $seed =~ ^[0-9]+$ ]] || fail "PATTERNS and SEED must be whole numbers"
plusargs="$lengths +patterns=$patterns +seed=$seed"
bits=$(awk -v patterns="$patterns" '$1 == "chain" {sum += $4} END {print sum * patterns}' "$chains")
rm -rf "$build"
mkdir -p "$build"

# Zero-delay models, as in the scan shift simulation
mkdir -p "$build/reference"
reads=""
for vt in LVT SLVT RVT; do
    for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 \
                 SIMPLE_${vt}_SS_nldm_211120; do
        reads="$reads read_liberty -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_$group.lib.gz;"
    done
done
limited $short_limit "$build/reference/cells.log" yosys -q -p "$reads write_verilog -noattr $build/reference/cells.v" \
    || fail "yosys could not read the Liberty files, $problem (see $build/reference/cells.log)"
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

# Zero-delay run, in the background while the delays are prepared
# The kit's models without delays are not used here: every buffer of the clock tree would then
# pass the edge in zero time, one delta cycle each, and flops deeper in the tree would race the
# data of shallower ones.
limited $short_limit "$build/reference_build.log" iverilog -g2012 -o "$build/reference.vvp" -s capture_tb \
    "$build/reference/cells.v" "$build/reference/sequential_cells.v" sim/fakeram_256x128.sv "$netlist" \
    tests/capture/capture_tb.sv \
    || fail "iverilog could not build the zero-delay bench, $problem (see $build/reference_build.log)"
echo "zero-delay run started"
timeout -k 30 $long_limit vvp -n "$build/reference.vvp" $plusargs +dump="$build/reference.dump" \
    > "$build/reference.log" 2>&1 &
reference_job=$!
background=$reference_job

# Timed cell models
# The kit's RVT models give the function and the paths. Each Vt flavour is a renamed copy, with a
# 1 ps unit and 0.1 ps precision in place of the kit's 10 ps. Conditions, timing checks and the
# gates that only feed them are dropped, since the SDF that Icarus reads has no conditional
# delays. Every path of every model is listed, so that a path without a delay can be found.
mkdir -p "$build/timed"
limited $short_limit "$build/timed/models.log" python3 - "$platform/verilog/stdcell" "$build/timed" <<'EOF' \
    || fail "could not write the timed models, $problem (see $build/timed/models.log)"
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
listing = ''
for module in re.findall(r'^module \w+_ASAP7_75t_R .*?^endmodule', text, re.S | re.M):
    name = re.match(r'module (\w+)_ASAP7_75t_R', module).group(1)
    head, _, rest = module.partition('\t// Timing')
    block = re.search(r'specify(.*?)endspecify', rest, re.S)
    if block is None:
        sys.exit('no specify block in ' + name)
    paths = []
    for source_pin, sink_pin in path_pattern.findall(block.group(1)):
        if (source_pin, sink_pin) not in paths:
            paths.append((source_pin, sink_pin))
    delayed = re.search(r'wire (delayed_[^;]*);', head)
    copies = ''
    if delayed:
        for wire in re.split(r'\s*,\s*', delayed.group(1).strip()):
            copies += '\tassign %s = %s;\n' % (wire, wire[len('delayed_'):])
    specify = ''.join('\t\t(%s => %s) = 0;\n' % path for path in paths)
    modules.append(head + copies + '\tspecify\n' + specify + '\tendspecify\nendmodule\n')
    listing += ''.join('%s %s %s\n' % (name, source_pin, sink_pin) for source_pin, sink_pin in paths)
    listing += '%s\n' % name
for tag in ('L', 'SL', 'R'):
    renamed = [re.sub(r'_ASAP7_75t_R\b', '_ASAP7_75t_' + tag, module) for module in modules]
    (target / ('cells_%s.v' % tag)).write_text(timescale + '\n'.join(renamed))
(target / 'paths.txt').write_text(listing)
print('%d primitives, %d cells in each of 3 flavours' % (len(primitives), len(modules)))
EOF
cat "$build/timed/models.log"
echo '`timescale 1ps / 100fs' > "$build/timed/timescale.v"

# Delays from OpenSTA
# The SDF carries no on-chip variation, so the shift SDC's derates are removed before it is
# written. The scan_out arrivals are reported the same way, as the reference for the delays that
# the timed run shows at the ports. FF takes the min value of each triple, SS the max.
declare -A triple=([SS]=max [FF]=min)
for corner in SS FF; do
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
write_sdf -divider . -digits 4 -no_timestamp $build/$corner.sdf
report_checks -path_delay ${triple[$corner]} -to [get_ports {scan_out[*]}] -group_path_count 8 -format end -digits 1
EOF
    echo "writing the $corner SDF"
    limited $short_limit "$build/sta_$corner.log" sta -no_init -no_splash -threads 1 -exit "$build/write_sdf_$corner.tcl" \
        || corner_fail $corner "sta, $problem (see $build/sta_$corner.log)"

    # The kit's Liberty files warn of timing groups on output pins (1212), which are harmless.
    warnings=$(grep -E '^Error|^\[ERROR|^Warning' "$build/sta_$corner.log" | grep -v '^Warning 1212: ')
    if [ -n "$warnings" ]; then
        echo "$warnings" | head -5
        corner_fail $corner "sta reported errors or warnings (see $build/sta_$corner.log)"
    fi
    [ -s "$build/$corner.sdf" ] || corner_fail $corner "sta wrote no SDF"
    awk '$1 ~ /^scan_out\[[0-7]\]$/ && $2 == "(output)" {gsub(/[^0-9]/, "", $1); print $1, $4}' \
        "$build/sta_$corner.log" > "$build/sta_scan_out_$corner.txt"
    [ "$(wc -l < "$build/sta_scan_out_$corner.txt")" -eq 8 ] \
        || corner_fail $corner "no scan_out arrivals in $build/sta_$corner.log"

    # Delays for Icarus
    # Icarus looks up each SDF instance with a linear search of its scope, and on this flat
    # netlist it read 350,000 of 847,000 lines of cell delays in 10 minutes. So every cell gets
    # an SDF of its own, annotated by a $sdf_annotate call on that instance in a copy of the
    # netlist. A wire into a combinational input is added to the cell's arcs from that pin. A wire
    # into a flop, latch or clock gate pin becomes a delayed copy of the net in the netlist, so
    # that the cell samples it late. Wires into the SRAM pins and the output ports are left out.
    # Icarus cannot parse OpenSTA's COND expressions, so conditional arcs are dropped, and where a
    # cell has only conditional arcs (the XOR and XNOR) the arc takes their fastest value at min
    # and their slowest at max.
    mkdir -p "$build/cells_$corner"
    limited $short_limit "$build/delays_$corner.log" python3 - "$build/$corner.sdf" "$netlist" \
        "$build/timed/paths.txt" "$build/cells_$corner" "$build/timed/netlist_$corner.v" <<'EOF'
import collections, re, sys
sdf_in, netlist_in, paths_in, cell_dir, netlist_out = sys.argv[1:]
sequential = re.compile(r'(SDFH|DLL|ICG)x\w+_ASAP7_75t_\w+$')
problems = collections.Counter()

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

model_paths = collections.defaultdict(set)
for line in open(paths_in):
    fields = line.split()
    model_paths[fields[0]].update([tuple(fields[1:])] if len(fields) == 3 else [])

counts = collections.Counter()
wires = {}
cells = []
sram_cells = set()
lines = open(sdf_in).read().split('\n')
header = ''.join(line + '\n' for line in lines[:lines.index(' (CELL')])
if not re.search(r'\(TIMESCALE 1ps\)', header):
    sys.exit('the SDF is not in ps, which the delayed nets assume')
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
            if not re.match(r'\w+$', match.group(1)) or not re.match(r'\w+$', match.group(2)):
                sys.exit('unexpected arc in %s: %s' % (instance, text))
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

# Every path of the cell's model needs a rise and a fall delay, and every arc a path.
for cell_type, instance, plain in cells:
    name = re.sub(r'_ASAP7_75t_(L|SL|R)$', '', cell_type)
    if name not in model_paths:
        print('no timed model for %s (%s)' % (cell_type, instance))
        problems['cells without a timed model'] += 1
        continue
    for arc in sorted(model_paths[name]):
        values = plain.get(arc)
        if not values or len(values) > 2 or not all(values):
            print('no delay on %s %s -> %s (%s)' % (instance, arc[0], arc[1], cell_type))
            problems['paths without a delay'] += 1
    for arc in plain:
        if arc not in model_paths[name]:
            print('no model path for %s %s -> %s (%s)' % (instance, arc[0], arc[1], cell_type))
            problems['arcs without a model path'] += 1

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
instances = {}

def delayed_pins(match):
    if match.group(2) != 'module':
        instances[match.group(3).strip().lstrip('\\')] = match.group(2)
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
        problems['wire delays without a pin'] += 1

# Every cell of the netlist with a path in its model must be in the SDF. Tie cells have none.
annotated = {instance for _, instance, _ in cells} | sram_cells
for instance, cell_type in sorted(instances.items()):
    if instance in annotated:
        continue
    if not model_paths.get(re.sub(r'_ASAP7_75t_(L|SL|R)$', '', cell_type), True):
        counts['cells without paths'] += 1
    else:
        print('no delays for %s (%s)' % (instance, cell_type))
        problems['cells without delays'] += 1
counts['cells in the netlist'] = len(instances)

start = text.find(');\n') + 3
cut = text.rstrip().rfind('endmodule')
nets = ''.join(' wire capture_wire_%d;\n' % number for number in range(len(assigns)))
annotation = ('  initial begin\n' + ''.join(calls)
              + '    $display("sdf annotation: %d cells");\n  end\n' % len(calls))
open(netlist_out, 'w').write(text[:start] + nets + text[start:cut] + ''.join(assigns) + annotation
                             + text[cut:])
for name, value in sorted(counts.items()):
    print('%s: %d' % (name, value))
for name, value in sorted(problems.items()):
    print('problem: %s: %d' % (name, value))
sys.exit(1 if problems else 0)
EOF
    status=$?
    grep -v '^no \|^wire delay' "$build/delays_$corner.log" | sed "s/^/$corner: /"
    grep '^no \|^wire delay' "$build/delays_$corner.log" | head -5 | sed "s/^/$corner: /"
    if ! outcome $status $short_limit; then
        first=$(grep -m 1 '^problem: ' "$build/delays_$corner.log" | sed 's/^problem: //')
        corner_fail $corner "${first:-delays for Icarus, $problem} (see $build/delays_$corner.log)"
    fi

    # Icarus elaborates the annotated netlist before the other corner's delays are made, so that
    # at most two tools run at once.
    limited $short_limit "$build/timed_build_$corner.log" iverilog -g2012 -gspecify -T ${triple[$corner]} \
        -o "$build/timed_$corner.vvp" -s capture_tb "$build/timed/primitives.v" "$build/timed/cells_L.v" \
        "$build/timed/cells_SL.v" "$build/timed/cells_R.v" sim/fakeram_256x128.sv "$build/timed/timescale.v" \
        "$build/timed/netlist_$corner.v" tests/capture/capture_tb.sv \
        || corner_fail $corner "iverilog could not build the bench, $problem (see $build/timed_build_$corner.log)"
done

# Zero-delay result
wait $reference_job
outcome $? $long_limit || fail "zero-delay run, $problem (see $build/reference.log)"
background=""
grep -q '^simulation done' "$build/reference.log" || fail "zero-delay run did not finish (see $build/reference.log)"
grep -E '^patterns' "$build/reference.log" | sed 's/^/zero-delay: /'

# Timed runs, both corners at once
declare -A job
for corner in SS FF; do
    echo "timed run at $corner (${triple[$corner]} delays)"
    timeout -k 30 $long_limit vvp -n "$build/timed_$corner.vvp" -sdf-warn $plusargs \
        +dump="$build/timed_$corner.dump" > "$build/timed_$corner.log" 2>&1 &
    job[$corner]=$!
    background="$background ${job[$corner]}"
done
declare -A failures
for corner in SS FF; do
    wait ${job[$corner]}
    outcome $? $long_limit || failures[$corner]="timed run, $problem"
done
background=""

# Each corner: annotation, port delays against STA, every bit against the zero-delay run
for corner in SS FF; do
    log=$build/timed_$corner.log
    if [ -n "${failures[$corner]}" ] || ! grep -q '^simulation done' "$log"; then
        tail -n 5 "$log" | sed "s/^/$corner: /"
        failures[$corner]="${failures[$corner]:-timed run did not finish} (see $log)"
        continue
    fi
    reasons=()
    grep -E '^patterns' "$log" | sed "s/^/$corner: /"

    # Icarus must annotate every cell and say nothing else. SDF warnings are switched on above.
    annotated=$(awk -F ': ' '$1 == "cells annotated" {print $2}' "$build/delays_$corner.log")
    reported=$(awk '$1 == "sdf" && $2 == "annotation:" {print $3}' "$log")
    bench_lines='^(sdf annotation: [0-9]+ cells|patterns .*|chain [0-7] scan_out delay .*'
    bench_lines+='|simulation done .*|.*: \$finish called at .*)$'
    unexpected=$(grep -cvE "$bench_lines" "$log")
    echo "$corner: annotation of ${reported:-no} of $annotated cells, $unexpected other lines in the log"
    grep -vE "$bench_lines" "$log" | head -5 | sed "s/^/$corner: /"
    [ "$unexpected" -eq 0 ] && [ -n "$annotated" ] && [ "$reported" = "$annotated" ] \
        || reasons+=("SDF not applied cleanly (see $log)")

    # Delay from a clk_pix edge to each scan_out change against STA, which shows that the clock
    # tree and the output path carry their delays. At FF the fastest change is held to the min
    # arrival, at SS the slowest to the max arrival.
    python3 - "$log" "$build/sta_scan_out_$corner.txt" "${triple[$corner]}" <<'EOF' 2>&1 | sed "s/^/$corner: /"
import re, sys
log, reference, side = sys.argv[1:]
simulated = {}
for line in open(log):
    match = re.match(r'chain (\d) scan_out delay ([\d.]+) to ([\d.]+) ps', line)
    if match:
        simulated[int(match.group(1))] = float(match.group(2 if side == 'min' else 3))
good = True
for line in open(reference):
    chain, arrival = line.split()
    chain, arrival = int(chain), float(arrival)
    seen = simulated.get(chain)
    close = seen is not None and abs(seen - arrival) <= max(5.0, 0.03 * arrival)
    good = good and close
    print('scan_out[%d]: sta %.1f ps, simulated %s %s ps%s' % (chain, arrival, side,
          '%.1f' % seen if seen is not None else 'none', '' if close else ', too far apart'))
sys.exit(0 if good else 1)
EOF
    [ $? -eq 0 ] || reasons+=("scan_out delays differ from STA")

    python3 - "$build/reference.dump" "$build/timed_$corner.dump" "$order" "$chains" "$bits" <<'EOF' 2>&1 \
        | sed "s/^/$corner: /"
import collections, sys
reference_dump, timed_dump, order, chains, bits = sys.argv[1:]

def read(path):
    values = {}
    for line in open(path):
        pattern, chain, position, value = line.split()
        values[(int(pattern), int(chain), int(position))] = value
    return values

try:
    reference, timed = read(reference_dump), read(timed_dump)
except (OSError, ValueError) as error:
    print('cannot read the dumps: %s' % error)
    sys.exit(2)
names = collections.defaultdict(list)
for line in open(order):
    fields = line.split()
    if len(fields) == 2:
        names[int(fields[0])].append(fields[1].replace('\\', ''))
lengths = {int(line.split()[1]): int(line.split()[3]) for line in open(chains) if line.startswith('chain ')}
if set(reference) != set(timed) or len(reference) != int(bits):
    print('the runs read %d and %d bits, expected %s' % (len(reference), len(timed), bits))
    sys.exit(2)
unknown = sum(1 for value in reference.values() if value not in ('0', '1'))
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
    case $? in
        0) ;;
        1) reasons+=("mismatches against the zero-delay run") ;;
        *) reasons+=("the bits could not be compared with the zero-delay run") ;;
    esac
    failures[$corner]=$(printf '%s\n' "${reasons[@]}")
done

echo "run time $(( $(date +%s) - started )) s"
verdict=0
for corner in SS FF; do
    while read -r reason; do
        [ -z "$reason" ] || { echo "CAPTURE FAIL at $corner: $reason"; verdict=1; }
    done <<< "${failures[$corner]}"
done
[ $verdict -eq 0 ] || exit 1
echo "CAPTURE PASS at SS and FF"
