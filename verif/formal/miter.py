import json
import os
import re
import sys

from pyosys import libyosys as ys

config_path = os.environ["FORMAL_CONFIG"]
variant = os.environ.get("FORMAL_VARIANT", "prove")
output = os.environ["FORMAL_OUT"]

with open(config_path) as handle:
    config = json.load(handle)
settings = dict(config)
settings.update(config.get("variants", {}).get(variant, {}))

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def fail(message):
    print("miter: " + message, file=sys.stderr)
    sys.exit(1)


# UNIT, PREPARED AS THE MUTANT DRAW PREPARES THE TOP
# Same reader options and the same passes as the sign-off's read_slang.ys,
# so the drawn cell and pin exist here under the same shape.
# A unit taken alone gets the parameters that the top hands it (-G).
sources = " ".join(settings["sources"])
parameters = " ".join("-G %s=%s" % item for item in sorted(settings.get("parameters", {}).items()))
run("read_slang --top %s -j 1 --single-unit --compat vcs --timescale 1ns/1ps "
    "--ignore-timing --ignore-assertions -Irtl/lib -Irtl/ringlet -Irtl/mac %s %s" % (settings["unit"], parameters, sources))
for command in ["setattr -unset keep_hierarchy -unset keep", "setattr -mod -unset keep_hierarchy -unset keep",
                "proc", "flatten", "chformal -remove", "delete t:$print t:$scopeinfo", "tribuf",
                "opt_expr -mux_undef -mux_bool", "opt_clean", "opt_reduce -fine", "wreduce",
                "opt_expr -mux_undef -mux_bool", "opt_clean", "wreduce", "opt_clean"]:
    run(command)

unit = design.module(ys.IdString("\\" + settings["unit"]))


def wire_bits(signal):
    return [(bit.wire.name.str() if bit.wire else None, bit.offset) for bit in signal.to_sigbit_vector()]


# LOCATE THE DRAWN CELL
mutation = settings["mutation"]
candidates = []
for cell in unit.cells_.values():
    if cell.type.str() != mutation["type"]:
        continue
    source = cell.get_string_attribute(ys.IdString("\\src"))
    if not re.search(re.escape(mutation["src"]) + r"\.", source):
        continue
    port = ys.IdString("\\" + mutation["port"])
    if not cell.hasPort(port):
        continue
    signal = cell.getPort(port)
    if signal.size() != mutation["width"]:
        continue
    if "signal" in mutation:
        name, offset = mutation["signal"]
        if wire_bits(signal)[mutation["bit"]] != ("\\" + name, offset):
            continue
    candidates.append(cell)

if len(candidates) != 1:
    fail("%d cells match the mutation %s" % (len(candidates), json.dumps(mutation)))
target = candidates[0]
print("miter: mutating %s %s (%s) pin %s bit %d: %s" % (
    target.type.str(), target.name.str(), target.get_string_attribute(ys.IdString("\\src")),
    mutation["port"], mutation["bit"], mutation["mode"]))

# Memories become registers before the cone is cut, so that both copies of
# a memory in the cone carry the same register names and can be paired.
run("memory -nomap")
run("memory_map")
run("opt_clean")

# CONE OF THE CHANGE
# Only the logic that the drawn cell can reach, through any number of
# registers, is held twice. The rest is one copy shared by both, which is
# exact: both see the same inputs and start in the same state.
def key(bit):
    return (bit.wire.name.str(), bit.offset) if bit.wire else None


parent = {}


def find(item):
    while parent.get(item, item) != item:
        item = parent[item]
    return item


for left, right in unit.connections():
    for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
        if key(a) and key(b):
            parent[find(key(a))] = find(key(b))

readers = {}
for cell in unit.cells_.values():
    for port, signal in cell.connections_.items():
        if cell.input(port):
            for bit in signal.to_sigbit_vector():
                if key(bit):
                    readers.setdefault(find(key(bit)), []).append(cell)

cone = {target.name.str(): target}
queue = [target]
while queue:
    cell = queue.pop()
    for port, signal in cell.connections_.items():
        if not cell.output(port):
            continue
        for bit in signal.to_sigbit_vector():
            for reader in readers.get(find(key(bit)), []) if key(bit) else []:
                if reader.name.str() not in cone:
                    cone[reader.name.str()] = reader
                    queue.append(reader)

copies = {}
mapped = {}
for index, (name, cell) in enumerate(sorted(cone.items())):
    copy = unit.addCell(ys.IdString("\\gate_%d" % index), cell.type)
    for parameter, value in cell.parameters.items():
        copy.setParam(parameter, value)
    copies[name] = copy
    for port, signal in cell.connections_.items():
        if cell.output(port):
            wire = unit.addWire(ys.IdString("\\gate_%d_%s" % (index, port.str()[1:])), signal.size())
            copy.setPort(port, ys.SigSpec(wire))
            for bit, new_bit in zip(signal.to_sigbit_vector(), ys.SigSpec(wire).to_sigbit_vector()):
                if key(bit):
                    mapped[find(key(bit))] = new_bit


def remap(signal):
    result = ys.SigSpec()
    for bit in signal.to_sigbit_vector():
        new_bit = mapped.get(find(key(bit))) if key(bit) else None
        result.append(ys.SigSpec(new_bit if new_bit is not None else bit, 1))
    return result


for name, cell in cone.items():
    for port, signal in cell.connections_.items():
        if not cell.output(port):
            copies[name].setPort(port, remap(signal))
print("miter: %d of %d cells are in the cone of the change" % (len(cone), len(unit.cells_) - len(cone)))


# A variant may apply another change at the drawn cell, to see a difference found.
applied = dict(mutation)
applied.update(settings.get("apply", {}))
if applied != mutation:
    print("miter: variant %s applies pin %s bit %d: %s" % (variant, applied["port"], applied["bit"], applied["mode"]))
run("mutate -mode %s -module %s -cell %s -port \\%s -portbit %d" % (
    applied["mode"], settings["unit"], copies[target.name.str()].name.str()[1:], applied["port"], applied["bit"]))

# COMMON POWER-UP STATE
# The two copies of a register in the cone start alike: the silicon compared
# is one chip, so a register without reset powers up the same in both.
registers = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
             "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$ff"}
initial = unit.Initstate(ys.IdString("$share_init"))
paired = 0
for name, cell in cone.items():
    if cell.type.str() not in registers:
        continue
    same = unit.Eq(ys.IdString("$share_init_eq_%d" % paired), cell.getPort(ys.IdString("\\Q")),
                   copies[name].getPort(ys.IdString("\\Q")))
    holds = unit.Or(ys.IdString("$share_init_or_%d" % paired),
                    unit.Not(ys.IdString("$share_init_not_%d" % paired), initial), same)
    unit.addAssume(ys.IdString("$share_init_assume_%d" % paired), holds, ys.SigSpec(ys.State.S1, 1))
    paired += 1
print("miter: %d register cells in the cone share their power-up value" % paired)

# Every output that the cone drives gets its gate value as gate_out_NAME.
differing = []
for port in list(unit.ports):
    wire = unit.wire(port)
    if not wire.port_output:
        continue
    signal = ys.SigSpec(wire)
    gate_signal = remap(signal)
    if all(key(a) == key(b) for a, b in zip(signal.to_sigbit_vector(), gate_signal.to_sigbit_vector())):
        continue
    gate_wire = unit.addWire(ys.IdString("\\gate_out_" + port.str()[1:]), wire.width)
    gate_wire.port_output = True
    unit.connect(ys.SigSpec(gate_wire), gate_signal)
    differing.append((port.str()[1:], wire.width))

# LEMMAS
# Registers of the cone named here are asserted equal in both copies. Wires
# named as probes become outputs that the environment reads as probe_NAME,
# and as probe_gate_NAME for the changed copy, for lemmas of its own. A lemma
# is proved with the rest and lets the induction close.
for index, name in enumerate(settings.get("equal_registers", [])):
    found = [cell for cell_name, cell in cone.items() if cell.type.str() in registers and
             any(key(bit) and key(bit)[0] == "\\" + name for bit in cell.getPort(ys.IdString("\\Q")).to_sigbit_vector())]
    if len(found) != 1:
        fail("register %s is not one register of the cone" % name)
    cell = found[0]
    same = unit.Eq(ys.IdString("$lemma_eq_%d" % index), cell.getPort(ys.IdString("\\Q")),
                   copies[cell.name.str()].getPort(ys.IdString("\\Q")))
    unit.addAssert(ys.IdString("$lemma_assert_%d" % index), same, ys.SigSpec(ys.State.S1, 1))
for name in settings.get("probes", []):
    wire = unit.wire(ys.IdString("\\" + name))
    if wire is None:
        fail("no wire " + name + " to probe")
    label = re.sub(r"[.\[\]]+", "_", name).strip("_")
    probe = unit.addWire(ys.IdString("\\probe_" + label), wire.width)
    probe.port_output = True
    unit.connect(ys.SigSpec(probe), ys.SigSpec(wire))
    if name in settings.get("gate_probes", []):
        probe = unit.addWire(ys.IdString("\\probe_gate_" + label), wire.width)
        probe.port_output = True
        unit.connect(ys.SigSpec(probe), remap(ys.SigSpec(wire)))

unit.fixup_ports()
run("opt_clean")
print("miter: outputs in the cone of the change: " + (" ".join(name for name, _ in differing) or "none"))
if not differing:
    fail("the change reaches no output")

# MITER
# The cone's outputs of the two copies are compared in every step, unless the
# configuration qualifies one by an expression of gold's outputs. The
# environment module holds the interface rules as assumptions, its ports
# named as the unit's inputs, gold_NAME for an output, or as a probe.
defines = " ".join("-D" + name for name in settings.get("defines", []))
run("read_verilog -formal -sv %s %s" % (defines, settings["environment"]))
environment = design.module(ys.IdString("\\environment"))
if environment is None:
    fail("no module environment in " + settings["environment"])
ports = []
for port in unit.ports:
    wire = unit.wire(port)
    ports.append((port.str()[1:], wire.width, wire.port_input))
inputs = [name for name, _, is_input in ports if is_input]
environment_ports = {port.str()[1:] for port in environment.ports}
outputs = [name for name, _, is_input in ports if not is_input]
unknown = (environment_ports - set(inputs) - {"gold_" + name for name in outputs}
           - {name for name in outputs if name.startswith("probe_")})
if unknown:
    fail("environment ports not in the unit: " + " ".join(sorted(unknown)))
qualify = settings.get("qualify", {})

lines = ["module miter(%s);" % ", ".join(inputs)]
for name, width, is_input in ports:
    if is_input:
        lines.append("  input [%d:0] %s;" % (width - 1, name))
    elif name.startswith("gate_out_"):
        lines.append("  wire [%d:0] gate_%s;" % (width - 1, name[len("gate_out_"):]))
    elif name.startswith("probe_"):
        lines.append("  wire [%d:0] %s;" % (width - 1, name))
    else:
        lines.append("  wire [%d:0] gold_%s;" % (width - 1, name))
connections = []
for name, _, is_input in ports:
    if is_input:
        connections.append(".%s(%s)" % (name, name))
    elif name.startswith("gate_out_"):
        connections.append(".%s(gate_%s)" % (name, name[len("gate_out_"):]))
    elif name.startswith("probe_"):
        connections.append(".%s(%s)" % (name, name))
    else:
        connections.append(".%s(gold_%s)" % (name, name))
lines.append("  %s unit (%s);" % (settings["unit"], ", ".join(connections)))
lines.append("  environment environment (%s);" % ", ".join(".%s(%s)" % (name, name) for name in sorted(environment_ports)))
for name, _ in differing:
    condition = qualify.get(name)
    if condition:
        lines.append("  always @* if (%s) assert (gold_%s == gate_%s);" % (condition, name, name))
    else:
        lines.append("  always @* assert (gold_%s == gate_%s);" % (name, name))
lines.append("endmodule")
with open(output + ".miter.v", "w") as handle:
    handle.write("\n".join(lines) + "\n")
run("read_verilog -formal -sv %s" % (output + ".miter.v"))
run("hierarchy -top miter")
run("proc")
run("flatten")
run("opt_clean")

run("check -assert")
run("write_rtlil %s" % output)
