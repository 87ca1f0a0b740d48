# ============================================================================
# synthetic_design.py : small tile and top netlists for the timing checks
# ============================================================================
# One flop stands for each loop stage, named as in loop_registers.txt, so
# that timing.tcl finds every stage. A chain of buffers in front of one
# stage's flop, or from an input port to a further T8 flop beside its
# register path, makes the bad cases, as does a T7 flop launched from a
# register without a clock. A T7 flop on a tie cell stands for a constant
# loop bit. Every net gets a lumped capacitance in the SPEF, so that the
# checks find all of them annotated.

import re
from pathlib import Path

FLOP = "DFFHQNx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_L"
GATE = "NAND2x1_ASAP7_75t_L"
TIE = "TIELOx1_ASAP7_75t_L"
OUTPUT_PINS = ("Y", "QN", "L")
TILES = 16
TILE_PORTS = {"clk": "I", "rst_n": "I", "in_data": "I", "link_in": "I", "bc_phase": "I",
              "out_data": "O", "link_out": "O", "red_err": "O"}

SPEF_HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "0"
*VENDOR "none"
*PROGRAM "synthetic_design.py"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

"""

SDC = """create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 100 [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay -clock clk 0 [all_outputs]
"""


def escaped(name):
    return re.sub(r"([\[\]\$])", r"\\\1", name)


class Netlist:
    def __init__(self, design, ports, stage_chains):
        self.design = design
        self.ports = ports
        self.stage_chains = stage_chains
        self.lines = []
        self.nets = {}
        self.count = 0
        for port, direction in ports.items():
            self.nets.setdefault(port, []).append(f"*P {port} {direction}")

    def wire(self):
        self.count += 1
        return f"n{self.count}"

    def cell(self, master, name, pins):
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        self.lines.append(f"  {master} \\{name} ({connections});")
        for pin, net in pins.items():
            direction = TILE_PORTS[pin] if master == "cfr_tile" else "O" if pin in OUTPUT_PINS else "I"
            self.nets.setdefault(net, []).append(f"*I {escaped(name)}:{pin} {direction}")

    def chain(self, net, length):
        for _ in range(length):
            output = self.wire()
            self.cell(BUFFER, f"chain_{self.count}", {"A": net, "Y": output})
            net = output
        return net

    def flop(self, stage, name, data, output=None):
        output = output or self.wire()
        data = self.chain(data, self.stage_chains.get(stage, 0))
        self.cell(FLOP, name, {"CLK": "clk", "D": data, "QN": output})
        return output

    def gate(self, first, second):
        output = self.wire()
        self.cell(GATE, f"gate_{self.count}", {"A": first, "B": second, "Y": output})
        return output

    def verilog(self, module_ports, declarations):
        wires = sorted(net for net in self.nets if net not in self.ports)
        return (f"module {self.design} ({', '.join(module_ports)});\n{declarations}"
                + "".join(f"  wire {wire};\n" for wire in wires) + "\n".join(self.lines) + "\nendmodule\n")

    def spef(self):
        text = SPEF_HEADER.format(design=self.design) + "*PORTS\n"
        text += "".join(f"{port} {direction}\n" for port, direction in self.ports.items()) + "\n"
        for net, connections in self.nets.items():
            nodes = [connection.split()[1] for connection in connections]
            driver = next(node for node, connection in zip(nodes, connections)
                          if connection.endswith(" O") != connection.startswith("*P"))
            text += f"*D_NET {net} 0.5\n*CONN\n" + "\n".join(connections) + "\n"
            text += f"*CAP\n1 {driver} 0.5\n*RES\n"
            text += "".join(f"{index} {driver} {node} 0.01\n"
                            for index, node in enumerate((node for node in nodes if node != driver), 1))
            text += "*END\n\n"
        return text


def tile(stage_chains):
    netlist = Netlist("cfr_tile", TILE_PORTS, stage_chains)
    sample = netlist.flop("T0", "sample[0]$_SDFF_PN0_", "in_data")
    phase = netlist.flop("T9", "u_phasor_gen.phase_high[0]$_SDFF_PN0_", "bc_phase")
    cosine = netlist.flop("T10", "u_phasor_gen.cosine[0]$_SDFF_PN0_", phase)
    derotated = netlist.flop("T1", "g_derotator[0].u_derotator.derotated[0]$_SDFF_PN0_",
                             netlist.gate(sample, cosine), "out_data")
    square = netlist.flop("T2", "g_quartic[0].u_quartic.square_i[0]$_SDFF_PN0_", derotated)
    fourth = netlist.flop("T3", "g_quartic[0].u_quartic.fourth_power[0]$_SDFF_PN0_", square, "link_out")
    product = netlist.flop("T4", "u_freq_detector.forward_t4[0][0]$_SDFF_PN0_", netlist.gate(fourth, "link_in"))
    netlist.flop("T5", "u_freq_detector.error[0]$_SDFF_PN0_", product, "red_err")
    return netlist


def top(stage_chains, port_chain=0, tied=False, stray=False):
    ports = {"clk": "I", "rst_n": "I", "eq_data": "I"}
    ports.update({f"pr_data[{lane}]": "O" for lane in range(TILES)})
    netlist = Netlist("cfr_top", ports, stage_chains)
    e1 = netlist.flop("E1", "u_eq_bank.e1_data[0]$_SDFF_PN0_", "eq_data")
    links = [f"link_{lane}" for lane in range(TILES)]
    errors = [f"error_{lane}" for lane in range(TILES)]
    wrap = netlist.flop("T4", "wrap_z[0]$_SDFFE_PN0P_", links[-1])
    group_sum = netlist.flop("T6a", "u_err_reduce.group_sum[0][0]$_SDFF_PN0_", netlist.gate(errors[0], errors[1]))
    error_sum = netlist.flop("T6b", "u_err_reduce.error_sum[0]$_SDFF_PN0_", group_sum)
    integrator = netlist.flop("T7", "u_loop_filter.integrator[0]$_SDFFE_PN0P_", error_sum)
    frequency = netlist.flop("T8", "u_nco.freq[0]$_SDFF_PN0_", integrator)
    netlist.flop("T8", "u_nco.phase[4]$_SDFF_PN0_", frequency, "phase")
    if port_chain:
        netlist.flop("T8", "u_nco.phase[5]$_SDFF_PN0_", netlist.gate(netlist.chain("eq_data", port_chain), frequency))
    if tied:
        low = netlist.wire()
        netlist.cell(TIE, "tie_gear", {"L": low})
        netlist.flop("T7", "u_loop_filter.gear[0]$_SDFF_PN0_", low)
    if stray:
        unclocked = netlist.wire()
        netlist.cell(FLOP, "stray_launch", {"CLK": "rst_n", "D": "eq_data", "QN": unclocked})
        netlist.flop("T7", "u_loop_filter.gear[1]$_SDFF_PN0_", unclocked)
    for lane in range(TILES):
        pins = {"clk": "clk", "rst_n": "rst_n", "in_data": e1, "link_in": wrap if lane == 0 else links[lane - 1],
                "bc_phase": "phase", "out_data": f"pr_data[{lane}]", "link_out": links[lane],
                "red_err": errors[lane]}
        netlist.cell("cfr_tile", f"g_tile[{lane}].u_tile", pins)
    return netlist


def write(folder, tile_chains=None, top_chains=None, port_chain=0, tied=False, stray=False):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    tile_netlist = tile(tile_chains or {})
    top_netlist = top(top_chains or {}, port_chain, tied, stray)
    tile_ports = "".join(f"  {'input' if direction == 'I' else 'output'} {port};\n"
                         for port, direction in TILE_PORTS.items())
    top_ports = "  input clk;\n  input rst_n;\n  input eq_data;\n  output [15:0] pr_data;\n"
    (folder / "tile.v").write_text(tile_netlist.verilog(TILE_PORTS, tile_ports))
    (folder / "top.v").write_text(top_netlist.verilog(["clk", "rst_n", "eq_data", "pr_data"], top_ports))
    (folder / "tile.spef").write_text(tile_netlist.spef())
    (folder / "top.spef").write_text(top_netlist.spef())
    (folder / "constraints.sdc").write_text(SDC)
    return {
        "--tile-netlist": folder / "tile.v", "--tile-spef": folder / "tile.spef",
        "--top-netlist": folder / "top.v", "--top-spef": folder / "top.spef",
        "--tile-sdc": folder / "constraints.sdc", "--top-sdc": folder / "constraints.sdc",
    }
