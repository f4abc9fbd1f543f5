# Abstract of the final rxba block
# Run by openroad -python. The stock writer's abstract goes to the work folder, with a description of every port
# that flow/abstract_lef.py needs to open the pins and give them antenna figures.
import json
import os

from openroad import Design, Tech

flow_dir = os.environ["FLOW_DIR"]
work = os.environ["VIEWS_WORK"]

tech = Tech()
design = Design(tech)

# Load the layout with the flow's libraries and constraints
design.evalTclString("source flow/setup.tcl")
design.evalTclString("load_design final")
design.evalTclString("read_constraints")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Mark the clock ports
# The layout keeps every port as a signal, so the writer would give the clocks USE SIGNAL.
sources = design.evalTclString(
    "set ports {}\n"
    "foreach clock [all_clocks] {\n"
    "  foreach source [get_property $clock sources] { lappend ports [get_full_name $source] }\n"
    "}\n"
    "join [lsort -unique $ports]"
)
clock_ports = sources.split()
if not clock_ports:
    raise SystemExit("abstract: the constraints define no clock on a port")
for name in clock_ports:
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"abstract: clock source {name} is not a port")
    bterm.setSigType("CLOCK")
print(f"flow: clock ports {' '.join(clock_ports)}")

# Write the stock abstract
# Every layer that the block uses is covered over the whole outline, the pins included.
raw = os.path.join(work, "rxba_raw.lef")
design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {raw}")


# Largest figure of a pin, over the layers that its abstract lists
def largest(figures):
    return max((area for area, _layer in figures), default=0.0)


# Describe each port's net inside the block
ports = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    terms = []
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        term_gate = 0.0
        if mterm.hasDefaultAntennaModel():
            term_gate = largest(mterm.getDefaultAntennaModel().getGateArea())
        term_diff = largest(mterm.getDiffArea())
        terms.append({
            "instance": iterm.getInst().getName(),
            "master": mterm.getMaster().getName(),
            "pin": mterm.getName(),
            "gate": term_gate,
            "diff": term_diff,
        })
    ports[bterm.getName()] = {
        "direction": bterm.getIoType(),
        "use": bterm.getSigType(),
        "net": net.getName(),
        "terms": terms,
    }

# Minimum spacing of the routing layers
spacing = {}
for layer in block.getTech().getLayers():
    if layer.getType() == "ROUTING":
        spacing[layer.getName()] = layer.getSpacing() / dbu

die = block.getDieArea()
description = {
    "design": block.getName(),
    "die": [die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu],
    "spacing": spacing,
    "ports": ports,
}
with open(os.path.join(work, "rxba_ports.json"), "w") as stream:
    json.dump(description, stream, indent=1, sort_keys=True)
    stream.write("\n")

signal = [port for port in ports.values() if port["use"] not in ("POWER", "GROUND")]
print(f"flow: stock abstract {raw}, {len(ports)} ports, {len(signal)} signal ports")
