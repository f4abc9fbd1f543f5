#!/usr/bin/env bash
# Reset race check of the clk_axi to clk transfers
# Usage: scripts/reset_race.sh [DESIGN_JSON] [WORK_DIR]
# Exit 0 on PASS, 1 when a clk_axi flip-flop with an asynchronous reset or set reaches clk logic, 2 when it cannot run.
set -uo pipefail
cd "$(dirname "$0")/.."

design_json=${1:-${DESIGN_JSON:-design.json}}
name=$(basename "$design_json" .json)
work=${2:-build/reset_race/$name}

error() {
  echo "reset_race: ERROR: $*"
  echo "reset_race: FAIL: the check did not run"
  exit 2
}

# Check the tools and the design file
for tool in yosys python3; do
  command -v $tool > /dev/null || error "$tool not found"
done
[ -f "$design_json" ] || error "no design file $design_json"
rm -rf "$work"
mkdir -p "$work"

# List the RTL and the macros of the design file
python3 - "$design_json" "$work" <<'PY' || error "cannot read $design_json"
import json, sys
design = json.load(open(sys.argv[1]))
with open(sys.argv[2] + "/files.txt", "w") as files:
    files.write("\n".join(design["files"]) + "\n")
with open(sys.argv[2] + "/macros.txt", "w") as macros:
    macros.write("".join(macro + "\n" for macro in design.get("macros", [])))
with open(sys.argv[2] + "/top.txt", "w") as top:
    top.write(design["top"] + "\n")
PY
mapfile -t rtl_files < "$work/files.txt"
mapfile -t macros < "$work/macros.txt"
top=$(cat "$work/top.txt")
[ ${#rtl_files[@]} -gt 0 ] || error "$design_json lists no RTL files"
for file in "${rtl_files[@]}"; do
  [ -f "$file" ] || error "missing RTL file $file"
done
echo "reset_race: $design_json, top $top, ${#rtl_files[@]} RTL files, work folder $work"

# Find the kit's clock gate and SRAM models, read as black boxes
cell_lib=${FLOW_HOME:-}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
libs=("$cell_lib")
for macro in "${macros[@]}"; do
  libs+=("${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib")
done
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || error "no Liberty $lib (FLOW_HOME, PDK_ROOT)"
done

# Elaborate and flatten, keep the flip-flops whole and named after their outputs, split the logic into gates
cat > "$work/netlist.ys" <<EOS
read_liberty -lib ${libs[*]}
read_slang --top $top --ignore-assertions -D SYNTHESIS ${rtl_files[*]}
hierarchy -check -top $top
proc
rename -wire t:\$*ff* t:\$*latch* t:\$sr %u %u
flatten
memory_map
opt_clean
techmap t:\$*ff* t:\$*latch* t:\$sr %u %u %n
opt_clean
stat
write_json $work/netlist.json
EOS
echo "reset_race: elaborating with $(yosys -V | cut -d' ' -f1-2)"
if ! yosys -q -l "$work/yosys.log" "$work/netlist.ys" > /dev/null 2>&1 || [ ! -s "$work/netlist.json" ]; then
  grep -m5 -E 'ERROR|error:' "$work/yosys.log" | sed 's/^/reset_race:   /'
  error "yosys could not elaborate $top, see $work/yosys.log"
fi

# Trace every clk_axi flip-flop through the logic to the sequential inputs that it reaches
# Exit 3 from the trace marks an offender, so that a crash of the trace cannot be taken for one.
python3 - "$work/netlist.json" "$top" "$work/sinks.txt" <<'PY' | tee "$work/report.txt"
import json, re, sys
from collections import defaultdict

SOURCE_CLOCK = "clk_axi"
SINK_CLOCK = "clk"
GATE_CELL = "sg13g2_slgcp_1"
SRAM_PREFIX = "RM_IHPSG13_1P_"

COMBINATIONAL = {"$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_",
                 "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_MUX4_", "$_MUX8_", "$_MUX16_", "$_AOI3_", "$_OAI3_",
                 "$_AOI4_", "$_OAI4_"}
PLAIN_FF = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
ASYNC_FF = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
IGNORED = {"$scopeinfo"}

def stop(message):
    print("reset_race: ERROR: " + message)
    sys.exit(2)

module = json.load(open(sys.argv[1]))["modules"].get(sys.argv[2])
if module is None:
    stop("no module " + sys.argv[2] + " in the netlist")
cells = module["cells"]
ports = module["ports"]

# Map every bit to its driver and its loads
driver = {}
loads = defaultdict(list)
for port, data in ports.items():
    for bit in data["bits"]:
        if data["direction"] == "input":
            driver[bit] = ("port", port)
for name, cell in cells.items():
    directions = cell.get("port_directions", {})
    for pin, bits in cell["connections"].items():
        if pin not in directions:
            stop("cell %s (%s) has pin %s of unknown direction" % (name, cell["type"], pin))
        for bit in bits:
            if isinstance(bit, str):
                continue
            if directions[pin] == "output":
                driver[bit] = (name, pin)
            else:
                loads[bit].append((name, pin))

# Sort the cells into logic, flip-flops and kit cells
def clock_pin(cell):
    kind = cell["type"]
    if kind in PLAIN_FF or kind in ASYNC_FF:
        return "CLK"
    if re.match(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE|DFFSR|DFFSRE)_", kind):
        return "C"
    if kind == GATE_CELL:
        return "CLK"
    if kind.startswith(SRAM_PREFIX):
        return "A_CLK"
    return None

def is_async(kind):
    pattern = r"^\$_(DFF_[NP][NP][01]|DFFE_[NP][NP][01][NP]|ALDFF|ALDFFE|DFFSR|DFFSRE)_"
    return kind in ASYNC_FF or bool(re.match(pattern, kind))

sequential = {}
for name, cell in cells.items():
    kind = cell["type"]
    if kind in COMBINATIONAL or kind in IGNORED:
        continue
    pin = clock_pin(cell)
    if pin is None:
        stop("cell %s of type %s is neither gate logic, a flip-flop nor a kit cell" % (name, kind))
    sequential[name] = pin

# Trace a clock pin back through clock gates to a clock port
def clock_of(name):
    seen = set()
    while True:
        bits = cells[name]["connections"][sequential[name]]
        if len(bits) != 1 or isinstance(bits[0], str) or bits[0] not in driver:
            return None
        source, pin = driver[bits[0]]
        if source == "port":
            return pin
        if cells[source]["type"] != GATE_CELL or pin != "GCLK" or source in seen:
            return None
        seen.add(source)
        name = source

clock = {}
unclocked = []
for name in sequential:
    clock[name] = clock_of(name)
    if clock[name] not in (SOURCE_CLOCK, SINK_CLOCK):
        unclocked.append(name)
if unclocked:
    for name in sorted(unclocked)[:10]:
        print("reset_race: ERROR: %s (%s) has clock %s" % (name, cells[name]["type"], clock[name]))
    stop("%d sequential cells are clocked by neither %s nor %s" % (len(unclocked), SOURCE_CLOCK, SINK_CLOCK))

# Name flip-flops after their registers and kit cells after their instances
def label(name):
    cell = cells[name]
    kind = cell["type"]
    if kind.startswith("$"):
        register = re.sub(r"\$[a-z]+$", "", name)
        source = re.sub(r"^(?:[^|]*/)?([^/|]*?:\d+).*$", r"\1", cell["attributes"].get("src", ""))
        return "%s (%s, %s)" % (register, kind, source) if source else "%s (%s)" % (register, kind)
    return "%s (%s)" % (name, kind)

# Walk forward from the outputs through gate logic only
def sinks_of(name):
    outputs = [bit for pin, bits in cells[name]["connections"].items()
               if cells[name]["port_directions"][pin] == "output" for bit in bits if not isinstance(bit, str)]
    found = {}
    seen = set(outputs)
    pending = list(outputs)
    while pending:
        bit = pending.pop()
        for load, pin in loads[bit]:
            if load in sequential:
                found.setdefault((load, pin), None)
                continue
            if cells[load]["type"] in IGNORED:
                continue
            for out_pin, out_bits in cells[load]["connections"].items():
                if cells[load]["port_directions"][out_pin] != "output":
                    continue
                for out_bit in out_bits:
                    if not isinstance(out_bit, str) and out_bit not in seen:
                        seen.add(out_bit)
                        pending.append(out_bit)
    return list(found)

# Find the synchronous clears, for the record
clear_bits = {}
for net, data in module["netnames"].items():
    if re.search(r"reset_sync\.rst_sync_n$", net):
        for bit in data["bits"]:
            if not isinstance(bit, str):
                clear_bits[bit] = net

def clears_of(name):
    pending = [bit for bit in cells[name]["connections"]["D"] if not isinstance(bit, str)] \
        if "D" in cells[name]["connections"] else []
    seen = set(pending)
    found = set()
    while pending:
        bit = pending.pop()
        if bit in clear_bits:
            found.add(clear_bits[bit])
        if bit not in driver or driver[bit][0] == "port" or driver[bit][0] in sequential:
            continue
        gate = cells[driver[bit][0]]
        for pin, bits in gate["connections"].items():
            if gate["port_directions"][pin] == "input":
                for in_bit in bits:
                    if not isinstance(in_bit, str) and in_bit not in seen:
                        seen.add(in_bit)
                        pending.append(in_bit)
    return sorted(found)

flops = [name for name in sequential if cells[name]["type"].startswith("$")]
source_flops = sorted(name for name in flops if clock[name] == SOURCE_CLOCK)
print("reset_race: %d registers (%d with an asynchronous reset or set), %d clock gates, %d SRAM macros" % (
    len(flops), sum(is_async(cells[name]["type"]) for name in flops),
    sum(cells[name]["type"] == GATE_CELL for name in sequential),
    sum(cells[name]["type"].startswith(SRAM_PREFIX) for name in sequential)))
print("reset_race: %d registers on %s, %d on %s" % (
    len(source_flops), SOURCE_CLOCK, sum(clock[name] == SINK_CLOCK for name in flops), SINK_CLOCK))
if not source_flops:
    stop("no flip-flop is clocked by " + SOURCE_CLOCK)

# Report every clk_axi flip-flop that reaches clk logic, and list its sinks in the work folder
crossings = 0
offenders = 0
listing = open(sys.argv[3], "w")
for name in source_flops:
    sinks = sorted((load, pin) for load, pin in sinks_of(name) if clock[load] == SINK_CLOCK)
    if not sinks:
        continue
    crossings += 1
    for load, pin in sinks:
        listing.write("%s -> %s pin %s\n" % (label(name), label(load), pin))
    example = "%s pin %s" % (label(sinks[0][0]), sinks[0][1])
    more = " and %d more" % (len(sinks) - 1) if len(sinks) > 1 else ""
    if is_async(cells[name]["type"]):
        offenders += 1
        print("reset_race: crossing, FAILS: %s has an asynchronous reset or set and reaches %s%s" % (
            label(name), example, more))
    else:
        clears = clears_of(name)
        print("reset_race: crossing, passes: %s, clear %s, reaches %s%s" % (
            label(name), " ".join(clears) if clears else "none", example, more))
if crossings == 0:
    stop("no %s flip-flop reaches %s logic" % (SOURCE_CLOCK, SINK_CLOCK))
print("reset_race: %d of %d %s registers reach %s logic, %d of them with an asynchronous reset or set" % (
    crossings, len(source_flops), SOURCE_CLOCK, SINK_CLOCK, offenders))
sys.exit(3 if offenders else 0)
PY
status=${PIPESTATUS[0]}

# Give the verdict
case $status in
  0)
    grep -q '^reset_race: [0-9]* of [0-9]* clk_axi registers reach clk logic' "$work/report.txt" \
      || error "the netlist trace ended without its summary"
    echo "reset_race: PASS: no clk_axi flip-flop read by clk logic has an asynchronous reset or set"
    exit 0
    ;;
  3)
    echo "reset_race: FAIL: clk_axi flip-flops with an asynchronous reset or set are read by clk logic"
    exit 1
    ;;
  *)
    grep -q '^reset_race: ERROR: ' "$work/report.txt" || error "the netlist trace stopped with exit $status"
    echo "reset_race: FAIL: the check did not run"
    exit 2
    ;;
esac
