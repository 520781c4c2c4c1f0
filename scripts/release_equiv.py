# -----------------------------------------------------------------------------
# release_equiv.py
# Yosys model of two releases' RTL for equivalence
# -----------------------------------------------------------------------------

# scripts/release_equiv.sh runs it as yosys -y, which passes no arguments to
# a script, so the settings come as EQUIV_* in the environment.

import os

from pyosys import libyosys as ys

ID = ys.IdString

mode = os.environ["EQUIV_MODE"]
top = os.environ["EQUIV_TOP"]
out_dir = os.environ["EQUIV_OUT"]
boxes = os.environ.get("EQUIV_BOXES", "").split()
constants = [item.split("=") for item in os.environ.get("EQUIV_CONSTANTS", "").split()]

# Clock, chip select and the pins that the select qualifies, by SRAM port
SRAM_PORTS = {
    "sky130_sram_1kbyte_1rw1r_32x256_8": [
        ("clk0", "csb0", ["web0", "wmask0", "addr0", "din0"]),
        ("clk1", "csb1", ["addr1"]),
    ],
}

serial = [0]
summary = []


def new_name(prefix):
    serial[0] += 1
    return ID("$%s$%d" % (prefix, serial[0]))


def port(cell, name):
    return cell.getPort(ID("\\" + name))


class Nets:
    """Bits joined by the module's connections, one key for each net"""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
                a, b = self.find(self.key(a)), self.find(self.key(b))
                if a != b:
                    self.parent[a] = b

    @staticmethod
    def key(bit):
        if bit.wire is None:
            return ("const", str(bit.data))
        return (bit.wire.name.str(), bit.offset)

    def find(self, key):
        while self.parent.get(key, key) != key:
            key = self.parent[key]
        return key

    def of(self, signal):
        return self.find(self.key(signal.as_bit()))


# =============================================================================
# Clock gates as load enables
# =============================================================================

# The latch of the gate holds its enable from the low phase, so a register
# behind it loads at a clock edge exactly when the enable was high before
# it. Each such register takes the ungated clock and a hold multiplexer at D
# instead. A gate in front of a gate adds its enable.
def gates_to_enables(design, module):
    nets = Nets(module)
    gates = {}
    for cell in module.cells_.values():
        if cell.type.str() == "\\clock_gate":
            gates[nets.of(port(cell, "gated_clk"))] = cell

    resolved = {}

    def resolve(gate):
        name = gate.name.str()
        if name not in resolved:
            enable = module.Or(new_name("gate_enable"), port(gate, "enable"), port(gate, "test_enable"))
            clock = port(gate, "clk")
            upper = gates.get(nets.of(clock))
            if upper is not None:
                clock, upper_enable = resolve(upper)
                enable = module.And(new_name("gate_enable"), enable, upper_enable)
            resolved[name] = (clock, enable)
        return resolved[name]

    registers = 0
    for cell in list(module.cells_.values()):
        if not cell.is_builtin_ff() or not cell.hasPort(ID("\\CLK")):
            continue
        gate = gates.get(nets.of(cell.getPort(ID("\\CLK"))))
        if gate is None:
            continue
        clock, enable = resolve(gate)
        held = module.Mux(new_name("gate_hold"), cell.getPort(ID("\\Q")), cell.getPort(ID("\\D")), enable)
        cell.setPort(ID("\\D"), held)
        cell.setPort(ID("\\CLK"), clock)
        registers += cell.getPort(ID("\\Q")).size()

    # An SRAM port ignores an edge with its chip select high, so a gate at
    # its clock pin is taken into the select, and the other pins of the port
    # count only while it is selected.
    srams = 0
    for cell in list(module.cells_.values()):
        for clock_pin, select_pin, data_pins in SRAM_PORTS.get(cell.type.str()[1:], []):
            select = port(cell, select_pin)
            gate = gates.get(nets.of(port(cell, clock_pin)))
            if gate is not None:
                clock, enable = resolve(gate)
                select = module.Or(new_name("sram_select"), select, module.Not(new_name("sram_select"), enable))
                cell.setPort(ID("\\" + clock_pin), clock)
                cell.setPort(ID("\\" + select_pin), select)
            selected = module.Not(new_name("sram_select"), select)
            for pin in data_pins:
                value = port(cell, pin)
                zero = ys.SigSpec(ys.Const(0, value.size()))
                named = ys.SigSpec(module.addWire(ID("%s.%s" % (cell.name.str(), pin)), value.size()))
                module.connect(named, module.Mux(new_name("sram_pin"), zero, value, selected))
                cell.setPort(ID("\\" + pin), named)
            named = ys.SigSpec(module.addWire(ID("%s.%s" % (cell.name.str(), select_pin)), 1))
            module.connect(named, select)
            cell.setPort(ID("\\" + select_pin), named)
            srams += 1

    nets = Nets(module)
    read = set()
    for cell in module.cells_.values():
        box = design.module(cell.type)
        for name, signal in cell.connections().items():
            reads = box.wire(name).port_input if box is not None else not cell.output(name)
            if reads:
                read.update(nets.find(nets.key(bit)) for bit in signal.to_sigbit_vector())
    for wire in module.wires_.values():
        if wire.port_output:
            read.update(nets.find(nets.key(bit)) for bit in ys.SigSpec(wire).to_sigbit_vector())
    left = [gate.name.str()[1:] for net, gate in gates.items() if net in read]
    for net, gate in list(gates.items()):
        if net not in read:
            module.remove(gate)
    return registers, len(gates) - len(left), srams, left


# =============================================================================
# Names that are compared
# =============================================================================

# Only ports, register outputs and the pins of boxes are paired. Other names
# lose their public form, so that a net renamed or restructured inside a
# module is not compared on its own.
def keep_register_names(module):
    registers = set()
    for cell in module.cells_.values():
        if cell.is_builtin_ff():
            for bit in cell.getPort(ID("\\Q")).to_sigbit_vector():
                if bit.wire is not None:
                    registers.add(bit.wire.name.str())
    for wire in list(module.wires_.values()):
        name = wire.name.str()
        if name.startswith("\\") and wire.port_id == 0 and name not in registers:
            module.rename(wire, new_name("internal"))
    return sorted(name[1:] for name in registers)


# =============================================================================
# Each release
# =============================================================================

def prepare(side, files):
    design = ys.Design()

    def run(command):
        ys.run_pass(command, design)

    for library in os.environ.get("EQUIV_LIBRARY", "").split():
        run("read_verilog -sv -lib " + library)
    run("read_slang --top %s %s %s" % (top, " ".join("--blackboxed-module " + box for box in boxes), files))
    run("hierarchy -top " + top)
    run("proc")
    run("flatten")
    run("hierarchy -top " + top)
    run("memory")
    run("chformal -remove")
    run("opt_clean")

    module = design.top_module()
    for name, value in constants:
        wire = module.wire(ID("\\" + name))
        if wire is None:
            continue
        wire.port_input = False
        module.connect(ys.SigSpec(wire), ys.SigSpec(ys.Const(int(value), wire.width)))
    module.fixup_ports()

    names = keep_register_names(module)
    registers, gates, srams, left = gates_to_enables(design, module)
    summary.append("%s: %d register bits behind %d clock gates taken as load enables, %d SRAM ports"
                   % (side, registers, gates, srams))
    if left:
        summary.append("%s: gates still clocking a pin: %s" % (side, " ".join(left)))
    run("opt_clean")

    # Resets act at the edge, as formal tools take them
    run("async2sync")
    run("opt_clean")
    run("rename %s %s" % (top, side))
    run("write_rtlil %s/%s.il" % (out_dir, side))
    return names


gold_registers = prepare("gold", os.environ["EQUIV_GOLD"])
gate_registers = prepare("gate", os.environ["EQUIV_GATE"])
for side, names in (("gold", set(gold_registers) - set(gate_registers)),
                    ("gate", set(gate_registers) - set(gold_registers))):
    summary.append("%s registers without a partner: %s" % (side, " ".join(sorted(names)) or "none"))

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


run("read_rtlil %s/gold.il" % out_dir)
run("read_rtlil -nooverwrite %s/gate.il" % out_dir)

# =============================================================================
# Register by register
# =============================================================================

# Every paired register, output and box pin is proved from the paired
# registers one edge earlier.
if mode == "registers":
    run("equiv_make gold gate equiv")
    run("hierarchy -top equiv")
    run("equiv_simple")
    run("equiv_induct -ignore-unknown-cells -seq 1")
    run("tee -o %s/status.txt equiv_status" % out_dir)

# =============================================================================
# Sequential
# =============================================================================

# Both releases start from their reset, held in the first cycle, and every
# output is compared at every cycle. Registers of one name power up alike,
# which matters only for those without a reset.
elif mode == "sequential":
    run("miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter")
    run("hierarchy -top miter")
    miter = design.top_module()
    first = miter.Initstate(new_name("first_cycle"))
    reset = ys.SigSpec(miter.wire(ID("\\in_rst_n")))
    miter.addAssume(new_name("reset_first"), miter.Not(new_name("reset_first"), reset), first)
    cells = {cell.name.str(): cell for cell in miter.cells_.values() if cell.is_builtin_ff()}
    paired = 0
    for name, cell in cells.items():
        partner = cells.get(name.replace("$flatten\\gold.", "$flatten\\gate.", 1))
        if name.startswith("$flatten\\gold.") and partner is not None:
            alike = miter.Eq(new_name("power_up"), cell.getPort(ID("\\Q")), partner.getPort(ID("\\Q")))
            miter.addAssume(new_name("power_up"), alike, first)
            paired += 1
    summary.append("%d registers power up alike in both releases" % paired)
    run("write_rtlil %s/miter.il" % out_dir)

with open("%s/summary.txt" % out_dir, "w") as channel:
    channel.write("\n".join(summary) + "\n")
