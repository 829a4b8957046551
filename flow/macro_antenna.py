# =============================================================================
# macro_antenna.py
# Gate and diffusion area behind each SRAM input pin
# =============================================================================
#
# Run with klayout -zz -r flow/macro_antenna.py -rd gds=MACRO_GDS
# -rd lef=MACRO_LEF -rd table=TABLE -rd lef_out=LEF

import re
import sys
import time

import klayout.db as db


def fail(message):
    print(f"macro_antenna: {message}", file=sys.stderr)
    sys.exit(1)


started = time.time()
for name in ("gds", "lef", "table", "lef_out"):
    if name not in globals():
        fail(f"missing -rd {name}=...")

# =============================================================================
# Input pins of the LEF
# =============================================================================

macro_name = None
pins = {}
pin = None
with open(lef) as channel:
    lef_lines = channel.readlines()
for line in lef_lines:
    words = line.split()
    if not words:
        continue
    if words[0] == "MACRO" and macro_name is None:
        macro_name = words[1]
    elif words[0] == "PIN":
        pin = {"name": words[1], "direction": None, "rects": []}
        pins[words[1]] = pin
        layer_name = None
    elif pin is not None and words[0] == "END" and words[1:2] == [pin["name"]]:
        pin = None
    elif pin is not None and words[0] == "DIRECTION":
        pin["direction"] = words[1]
    elif pin is not None and words[0] == "LAYER":
        layer_name = words[1]
    elif pin is not None and words[0] == "RECT":
        box = db.DBox(*[float(value) for value in words[1:5]])
        pin["rects"].append((layer_name, box))

input_pins = [entry for entry in pins.values() if entry["direction"] == "INPUT"]
if macro_name is None or not input_pins:
    fail(f"no macro with input pins in {lef}")
print(f"macro_antenna: {macro_name}, {len(input_pins)} input pins of {len(pins)} in the LEF")

# =============================================================================
# Layers
# =============================================================================

layout = db.Layout()
layout.read(gds)
top = layout.cell(macro_name)
if top is None:
    fail(f"no cell {macro_name} in {gds}")

CONDUCTORS = {
    "diff":   (65, 20),
    "tap":    (65, 44),
    "poly":   (66, 20),
    "licon1": (66, 44),
    "li1":    (67, 20),
    "mcon":   (67, 44),
    "met1":   (68, 20),
    "via":    (68, 44),
    "met2":   (69, 20),
    "via2":   (69, 44),
    "met3":   (70, 20),
    "via3":   (70, 44),
    "met4":   (71, 20),
    "via4":   (71, 44),
    "met5":   (72, 20),
}
OPTIONAL = ("via4", "met5")

# The kit's SRAM GDS keeps pin labels and pin boxes on datatype 5 and has no
# datatype 16 at all.
LABEL_DATATYPE = 5


def has_shapes(layer_index):
    return not db.Region(top.begin_shapes_rec(layer_index)).is_empty()


layer_indexes = {}
for name, (number, datatype) in CONDUCTORS.items():
    index = layout.find_layer(number, datatype)
    if index is None or not has_shapes(index):
        if name in OPTIONAL:
            continue
        fail(f"no {name} shapes ({number}/{datatype}) in {gds}")
    layer_indexes[name] = index

# Net names come from the pin labels of the top cell alone. The leaf cells
# carry thousands of labels of their own (D, CLK, vdd) on the same layers.
pin_layers = sorted({layer_name for entry in input_pins for layer_name, _ in entry["rects"]})
label_indexes = {}
for name in pin_layers:
    if name not in layer_indexes:
        fail(f"pin layer {name} has no shapes in {gds}")
    number = CONDUCTORS[name][0]
    source = layout.find_layer(number, LABEL_DATATYPE)
    if source is None:
        fail(f"no {name} labels ({number}/{LABEL_DATATYPE}) in {gds}")
    target = layout.layer(db.LayerInfo(f"{name} top labels"))
    for shape in top.shapes(source).each(db.Shapes.STexts):
        top.shapes(target).insert(shape)
    label_indexes[name] = target

# =============================================================================
# Connectivity
# =============================================================================

extraction = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
extraction.threads = 4

regions = {name: extraction.make_layer(index, name) for name, index in layer_indexes.items()}
labels = {name: extraction.make_text_layer(index, f"{name} labels") for name, index in label_indexes.items()}

# The gate belongs to the poly net. Diffusion conducts only outside the gate,
# so a transistor never joins its gate, source and drain nets.
gate = regions["poly"] & regions["diff"]
source_drain = regions["diff"] - regions["poly"]
extraction.register(gate, "gate")
extraction.register(source_drain, "source_drain")

for name in ("poly", "tap", "li1", "met1", "met2", "met3", "met4", "met5"):
    if name in regions:
        extraction.connect(regions[name])
extraction.connect(source_drain)

extraction.connect(gate, regions["poly"])
for lower in (regions["poly"], source_drain, regions["tap"], regions["li1"]):
    extraction.connect(regions["licon1"], lower)

STACK = [("li1", "mcon", "met1"), ("met1", "via", "met2"), ("met2", "via2", "met3"),
         ("met3", "via3", "met4"), ("met4", "via4", "met5")]
for lower, cut, upper in STACK:
    if cut in regions and upper in regions:
        extraction.connect(regions[cut], regions[lower])
        extraction.connect(regions[cut], regions[upper])

for name, text in labels.items():
    extraction.connect(regions[name], text)

extraction.extract_netlist()
circuit = extraction.netlist().circuit_by_name(macro_name)
print(f"macro_antenna: {gds} extracted, {sum(1 for _ in circuit.each_net())} top nets in {time.time() - started:.1f} s")

# =============================================================================
# Area per pin
# =============================================================================

# A pin's net must be the same when found by its label and by its LEF shapes,
# so that a stray or misplaced label cannot pass.
area_unit = layout.dbu * layout.dbu
results = []
for entry in input_pins:
    name = entry["name"]
    net = circuit.net_by_name(name)
    if net is None:
        fail(f"input pin {name} has no labelled net in {gds}")
    for layer_name, box in entry["rects"]:
        found = extraction.probe_net(regions[layer_name], box.center())
        if found is None or found.circuit().name != macro_name or found.cluster_id != net.cluster_id:
            fail(f"input pin {name}: {layer_name} shape at {box} is not on the net labelled {name}")

    gate_area = extraction.shapes_of_net(net, gate, True).merged().area() * area_unit
    diff_area = extraction.shapes_of_net(net, source_drain, True).merged().area() * area_unit
    if gate_area <= 0:
        fail(f"input pin {name} reaches no transistor gate in {gds}")
    results.append((name, gate_area, diff_area))

# =============================================================================
# Table and LEF
# =============================================================================

with open(table, "w") as listing:
    listing.write(f"# {macro_name}: gate and diffusion area (um2) on each input pin's net\n")
    listing.write(f"# Measured by flow/macro_antenna.py from {gds}\n")
    listing.write(f"{'pin':<14}{'gate':>10}{'diff':>10}\n")
    for name, gate_area, diff_area in results:
        listing.write(f"{name:<14}{gate_area:>10.4f}{diff_area:>10.4f}\n")

# Figures that the kit LEF may already hold for these pins give way to the
# measured ones.
figures = {name: (gate_area, diff_area) for name, gate_area, diff_area in results}
written = []
pin = None
for line in lef_lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["END"] and words[1:2] == [pin]:
        pin = None
    if pin in figures and words[:1] in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"]):
        print(f"macro_antenna: {pin}: kit figure '{line.strip()}' replaced")
        continue
    written.append(line)
    if pin in figures and words[:1] == ["DIRECTION"]:
        indent = re.match(r"\s*", line).group(0)
        gate_area, diff_area = figures[pin]
        written.append(f"{indent}ANTENNAGATEAREA {gate_area:.6f} ;\n")
        if diff_area > 0:
            written.append(f"{indent}ANTENNADIFFAREA {diff_area:.6f} ;\n")
with open(lef_out, "w") as channel:
    channel.writelines(written)

gate_areas = [gate_area for _, gate_area, _ in results]
print(f"macro_antenna: {len(results)} input pins, gate area {min(gate_areas):.4f} to {max(gate_areas):.4f} um2, "
      f"{sum(1 for _, _, diff_area in results if diff_area > 0)} with diffusion")
print(f"macro_antenna: {table} and {lef_out} written in {time.time() - started:.1f} s")
