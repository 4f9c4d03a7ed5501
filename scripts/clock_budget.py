#!/usr/bin/env python3
"""Placed model of the latest clock path, timed at SS with the long-life derates.

usage: clock_budget.py VARIANTS.json [NAME ...]

Each variant is a list of stages from the root buffer down to the leaf driver. A stage has a
cell, the length of wire from it to the next stage along the path (um), the wire's resistance
and capacitance per um, extra loads at points along the path, side branches, and for the leaf
driver the flip-flops that it clocks. The port's driving cell and wire come first. The path is
written as a netlist and a SPEF and timed with OpenSTA.
"""
import json
import os
import subprocess
import sys
import tempfile

INPUT_PIN = {'ICG': 'CLK', 'SDFH': 'CLK'}
OUTPUT_PIN = {'ICG': 'GCLK', 'SDFH': 'QN'}
SEGMENTS = 8
KIT_LIB = 'build/kit/lib'
LIBS = ['INVBUF_SLVT_SS_nldm_220122', 'SEQ_SLVT_SS_nldm_220123', 'SEQ_RVT_SS_nldm_220123',
        'INVBUF_RVT_SS_nldm_220122', 'SIMPLE_RVT_SS_nldm_211120']
FLOP = 'SDFHx1_ASAP7_75t_R'


def pin_of(cell, table, default):
    for prefix, pin in table.items():
        if cell.startswith(prefix):
            return pin
    return default


class Netlist:
    def __init__(self):
        self.instances = []
        self.nets = []

    def add(self, cell, name, input_net, output_net=None):
        pins = ['.%s(%s)' % (pin_of(cell, INPUT_PIN, 'A'), input_net)]
        if cell.startswith('ICG'):
            pins += ['.ENA(d)', '.SE(zero)']
        if cell.startswith('SDFH'):
            pins += ['.D(d)', '.SE(zero)', '.SI(zero)']
        if output_net:
            pins.append('.%s(%s)' % (pin_of(cell, OUTPUT_PIN, 'Y'), output_net))
        self.instances.append('%s %s (%s);' % (cell, name, ', '.join(pins)))
        return '%s:%s' % (name, pin_of(cell, INPUT_PIN, 'A'))


class Net:
    """A wire with its nodes, as a SPEF distributed net."""

    def __init__(self, name):
        self.name = name
        self.caps = {}
        self.resistors = []
        self.connections = []
        self.next_node = 1

    def node(self):
        label = '%s:%d' % (self.name, self.next_node)
        self.next_node += 1
        self.caps[label] = 0.0
        return label

    def wire(self, start, length, resistance, capacitance):
        nodes = [start]
        for _ in range(SEGMENTS):
            node = self.node()
            self.resistors.append((nodes[-1], node, resistance * length / SEGMENTS))
            piece = capacitance * length / SEGMENTS
            if nodes[-1] in self.caps:
                self.caps[nodes[-1]] += piece / 2
            self.caps[node] += piece / 2
            nodes.append(node)
        return nodes

    def attach(self, node, pin, direction='I'):
        self.connections.append('*I %s %s' % (pin, direction))
        self.resistors.append((node, pin, 0.1))

    def spef(self):
        lines = ['*D_NET %s %.6f' % (self.name, sum(self.caps.values()) / 1000), '*CONN']
        lines += self.connections + ['*CAP']
        lines += ['%d %s %.6f' % (i + 1, n, c / 1000) for i, (n, c) in enumerate(self.caps.items())]
        lines += ['*RES'] + ['%d %s %s %.4f' % (i + 1, a, b, r) for i, (a, b, r) in enumerate(self.resistors)]
        return '\n'.join(lines + ['*END', ''])


def build(variant, folder):
    netlist = Netlist()
    nets = []
    stages = variant['stages']
    port = Net('clk')
    port.connections.append('*P clk I')
    port_nodes = port.wire('clk', variant['port_wire'], stages[0]['res'], stages[0]['cap'])
    nets.append(port)
    previous = (port, port_nodes[-1])
    for index, stage in enumerate(stages):
        out = 'n%d' % index
        driver_pin = netlist.add(stage['cell'], 's%d' % index, previous[0].name, out)
        previous[0].attach(previous[1], driver_pin)
        net = Net(out)
        driver_out = 's%d:%s' % (index, pin_of(stage['cell'], OUTPUT_PIN, 'Y'))
        net.connections.append('*I %s O' % driver_out)
        start = net.node()
        net.resistors.append((driver_out, start, 0.1))
        nodes = net.wire(start, stage['length'], stage['res'], stage['cap'])
        count = 0
        for fraction, cell, number in stage.get('loads', []):
            for _ in range(number):
                pin = netlist.add(cell, 'l%d_%d' % (index, count), out)
                net.attach(nodes[round(fraction * SEGMENTS)], pin)
                count += 1
        for fraction, length, cell, number in stage.get('branches', []):
            branch = net.wire(nodes[round(fraction * SEGMENTS)], length, stage['res'], stage['cap'])
            for _ in range(number):
                pin = netlist.add(cell, 'l%d_%d' % (index, count), out)
                net.attach(branch[-1], pin)
                count += 1
        if 'flops' in stage:
            for flop in range(stage['flops']):
                last = flop == stage['flops'] - 1
                pin = netlist.add(FLOP, 'ff%d' % flop, out, 'q' if last else None)
                net.attach(nodes[min(SEGMENTS, round((flop + 1) / stage['flops'] * SEGMENTS))], pin)
        nets.append(net)
        previous = (net, nodes[-1])
    verilog = ['module tree (clk, d, q);', 'input clk;', 'input d;', 'output q;', 'wire zero;']
    verilog += ['wire %s;' % net.name for net in nets[1:]]
    verilog += ['TIELOx1_ASAP7_75t_R tie (.L(zero));'] + netlist.instances + ['endmodule', '']
    with open(os.path.join(folder, 'tree.v'), 'w') as out:
        out.write('\n'.join(verilog))
    header = ['*SPEF "IEEE 1481-1998"', '*DESIGN "tree"', '*DATE "-"', '*VENDOR "-"', '*PROGRAM "-"',
              '*VERSION "-"', '*DESIGN_FLOW "-"', '*DIVIDER /', '*DELIMITER :', '*BUS_DELIMITER [ ]',
              '*T_UNIT 1 PS', '*C_UNIT 1 PF', '*R_UNIT 1 OHM', '*L_UNIT 1 HENRY', '',
              '*PORTS', 'clk I', 'd I', 'q O', '']
    with open(os.path.join(folder, 'tree.spef'), 'w') as out:
        out.write('\n'.join(header) + '\n' + '\n'.join(net.spef() for net in nets))


def time_path(folder):
    libs = ' '.join('%s/asap7sc7p5t_%s.lib.gz' % (KIT_LIB, lib) for lib in LIBS)
    script = '\n'.join([
        'foreach lib {%s} { read_liberty $lib }' % libs,
        'read_verilog %s/tree.v' % folder, 'link_design tree', 'read_spef %s/tree.spef' % folder,
        'create_clock -name clk -period 964.5 [get_ports clk]', 'set_propagated_clock [all_clocks]',
        'set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]',
        'source build/kit/derate_SS.sdc',
        'set_input_delay 0 -clock clk [get_ports d]', 'set_output_delay 0 -clock clk [get_ports q]',
        'report_checks -to [get_ports q] -path_delay max -format full_clock_expanded'
        ' -fields {slew cap input_pins} -digits 1', ''])
    with open(os.path.join(folder, 'time.tcl'), 'w') as out:
        out.write(script)
    result = subprocess.run(['sta', '-no_init', '-no_splash', '-exit', os.path.join(folder, 'time.tcl')],
                            capture_output=True, text=True, timeout=300)
    return result.stdout + result.stderr


def stage_table(report, variant):
    """Pairs each stage's cell line with the wire line at its next input."""
    pins = []
    for line in report.splitlines():
        fields = line.split()
        if '^' in fields and '(' in line:
            pins.append(fields)
        if '/CLK (SDFH' in line:
            break
    if not pins or '/CLK' not in pins[-1][-2]:
        raise SystemExit('no clock path in the timing report:\n' + report[-2000:])
    rows = []
    # port: delay of the driving cell and its wire
    rows.append(('port', '', float(pins[0][2]) + float(pins[1][1]), float(pins[1][0])))
    position = 2
    for stage in variant['stages']:
        cell_line, wire_line = pins[position], pins[position + 1]
        rows.append((stage['name'], stage['cell'].split('_')[0], float(cell_line[2]) + float(wire_line[1]),
                     float(wire_line[0])))
        position += 2
    return rows, float(pins[-1][2])


def main():
    variants = json.load(open(sys.argv[1]))
    names = sys.argv[2:] or list(variants)
    failed = False
    for name in names:
        variant = variants[name]
        with tempfile.TemporaryDirectory() as folder:
            build(variant, folder)
            rows, arrival = stage_table(time_path(folder), variant)
        print('%s: %s' % (name, variant['note']))
        print('%-10s %-10s %9s %9s' % ('stage', 'cell', 'delay', 'slew'))
        for stage, cell, delay, slew in rows:
            print('%-10s %-10s %9.1f %9.1f' % (stage, cell, delay, slew))
        worst = max(row[3] for row in rows)
        print('%-21s %9.1f %9.1f' % ('total', arrival, worst))
        print()
        if worst > variant.get('slew_limit', 50.0):
            failed = True
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
