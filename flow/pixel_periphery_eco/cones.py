#!/usr/bin/env python3
# ==============================================================================
# cones.py
# Changed register cones between two synthesized netlists
# ==============================================================================

"""Usage: cones.py RELEASE.json PATCHED.json LIBERTY OUT.tcl REPORT.txt

Both netlists are cut at their flip-flops, latches, macros, partitions and
ports, which keep their names from one synthesis to the next. Every cut point
takes the same random words in both, and every endpoint (a sequential or
macro input pin, or an output port) whose words differ, or that only the
patched netlist has, is a changed endpoint. The patched netlist's fan-in cone
of each changed endpoint is written out for the ECO, ending at cut points and
at named nets that hold the same words in both netlists.
"""

import json
import random
import re
import sys
from collections import defaultdict

WIDTH = 1 << 16
ALL = (1 << WIDTH) - 1


# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------

def liberty_functions(path):
    """Output functions of combinational cells, and the names of sequential ones."""
    text = open(path).read()
    functions = {}
    sequential = set()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        depth = 1
        index = match.end()
        while depth:
            brace = re.compile(r'[{}]').search(text, index)
            depth += 1 if brace.group() == '{' else -1
            index = brace.end()
        body = text[match.end():index]
        if re.search(r'\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body):
            sequential.add(name)
            continue
        outputs = {}
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
            found = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
            if found and re.search(r'direction\s*:\s*"?output', pin.group(2)):
                outputs[pin.group(1)] = python_expression(found.group(1))
        if outputs:
            functions[name] = outputs
    return functions, sequential


def python_expression(function):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r"(\w+)'", r"(~\1)", expression)
    expression = re.sub(r'\b1\b', 'ALL', expression)
    expression = re.sub(r'\b0\b', '0', expression)
    # Juxtaposition is AND in Liberty
    expression = re.sub(r'(\w|\))\s+(?=[\w(~])', r'\1 & ', expression)
    return compile(expression, function, 'eval')


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, functions, sequential):
        module = json.load(open(path))['modules']['pixel_periphery']
        self.cells = module['cells']
        self.ports = module['ports']
        self.functions = functions
        self.sequential = sequential
        self.driver = {}
        self.sinks = defaultdict(list)
        self.names = defaultdict(list)
        for name, port in self.ports.items():
            for index, bit in enumerate(port['bits']):
                label = bit_label(name, index, len(port['bits']))
                if port['direction'] == 'input':
                    self.driver[bit] = ('port', label)
                else:
                    self.sinks[bit].append(('port', label))
        for name, cell in self.cells.items():
            for pin, bits in cell['connections'].items():
                for index, bit in enumerate(bits):
                    label = bit_label(pin, index, len(bits))
                    if cell['port_directions'][pin] == 'output':
                        self.driver[bit] = (name, label)
                    else:
                        self.sinks[bit].append((name, label))
        for name, net in module['netnames'].items():
            if net.get('hide_name'):
                continue
            for index, bit in enumerate(net['bits']):
                self.names[bit].append(bit_label(name, index, len(net['bits'])))

    def combinational(self, name):
        kind = self.cells[name]['type']
        return kind in self.functions and kind not in self.sequential

    def evaluate(self, words):
        values = {'0': 0, '1': ALL, 'x': 0, 'z': 0}
        for bit, (cell, pin) in self.driver.items():
            if cell == 'port' or not self.combinational(cell):
                values[bit] = words(cut_key(cell, pin))
        order = []
        state = {}
        for start in self.driver:
            if start in state:
                continue
            stack = [start]
            while stack:
                bit = stack[-1]
                if state.get(bit) == 2:
                    stack.pop()
                    continue
                cell, pin = self.driver.get(bit, (None, None))
                if cell is None or cell == 'port' or not self.combinational(cell):
                    state[bit] = 2
                    stack.pop()
                    continue
                if state.get(bit) == 1:
                    state[bit] = 2
                    order.append(bit)
                    stack.pop()
                    continue
                state[bit] = 1
                for input_pin, bits in self.cells[cell]['connections'].items():
                    if self.cells[cell]['port_directions'][input_pin] == 'input':
                        for source in bits:
                            if source not in state and source not in ('0', '1', 'x', 'z'):
                                stack.append(source)
        for bit in order:
            cell, pin = self.driver[bit]
            kind = self.cells[cell]['type']
            scope = {'ALL': ALL}
            for input_pin, bits in self.cells[cell]['connections'].items():
                if self.cells[cell]['port_directions'][input_pin] == 'input':
                    scope[input_pin] = values[bits[0]]
            values[bit] = eval(self.functions[kind][pin], {}, scope) & ALL
        return values

    def buffer(self, cell):
        return cell != 'port' and self.cells[cell]['type'].startswith('sky130_fd_sc_hd__buf_')

    def loads(self, bit):
        """Loads of a net, seen through buffers."""
        found = []
        for cell, pin in self.sinks[bit]:
            if self.buffer(cell):
                found.extend(self.loads(self.cells[cell]['connections']['X'][0]))
            else:
                found.append((cell, pin))
        return found

    def endpoints(self):
        """Endpoint label and bit of every sequential, macro or port input."""
        points = {}
        for name, cell in self.cells.items():
            if self.combinational(name):
                continue
            for pin, bits in cell['connections'].items():
                if cell['port_directions'][pin] != 'input':
                    continue
                for index, bit in enumerate(bits):
                    points[(name, bit_label(pin, index, len(bits)))] = bit
        for name, port in self.ports.items():
            if port['direction'] == 'output':
                for index, bit in enumerate(port['bits']):
                    points[('port', bit_label(name, index, len(port['bits'])))] = bit
        return points


def bit_label(name, index, width):
    return name if width == 1 else f'{name}[{index}]'


def cut_key(cell, pin):
    return f'{cell}/{pin}'


def random_words(key):
    return random.Random(key).getrandbits(WIDTH)


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

def db_name(name):
    """Instance, pin and net names as the database holds them."""
    return name.replace('[', '\\[').replace(']', '\\]')


def main(release_path, patched_path, liberty, output, report_path):
    functions, sequential = liberty_functions(liberty)
    release = Netlist(release_path, functions, sequential)
    patched = Netlist(patched_path, functions, sequential)
    release_values = release.evaluate(random_words)
    patched_values = patched.evaluate(random_words)

    release_points = release.endpoints()
    patched_points = patched.endpoints()
    changed = []
    for point, bit in sorted(patched_points.items()):
        if point not in release_points or release_values[release_points[point]] != patched_values[bit]:
            changed.append(point)
    removed = sorted(set(release_points) - set(patched_points))
    new_cells = sorted(name for name in patched.cells if name not in release.cells and not patched.combinational(name))

    # Release nets with the same words are used again. Named nets match by
    # name. Any other net matches by its words alone when they are far from
    # constant, since two functions that agree on every one of the patterns
    # while differing on a share of their inputs above 1/1,000 are beyond
    # reach. The final netlist is then proved against the patched synthesis.
    release_by_name = {}
    for bit, labels in release.names.items():
        for label in labels:
            release_by_name[label] = bit
    release_by_words = {}
    floor = WIDTH // 1000
    for bit, (cell, _) in release.driver.items():
        value = release_values[bit]
        ones = bin(value).count('1')
        if cell != 'port' and floor < ones < WIDTH - floor:
            release_by_words.setdefault(value, bit)
    reusable = {}
    for bit, (cell, _) in patched.driver.items():
        if cell in new_cells:
            continue
        for label in patched.names.get(bit, []):
            release_bit = release_by_name.get(label)
            if release_bit is not None and release_bit in release.driver \
                    and release_values[release_bit] == patched_values[bit]:
                reusable[bit] = release_bit
                break
        if bit not in reusable and patched_values[bit] in release_by_words:
            reusable[bit] = release_by_words[patched_values[bit]]

    # Fan-in cones of the changed endpoints in the patched netlist
    copied = []
    seen = set()
    stack = [patched_points[point] for point in changed if point[0] not in new_cells]
    for cell in new_cells:
        for pin, bits in patched.cells[cell]['connections'].items():
            if patched.cells[cell]['port_directions'][pin] == 'input':
                stack.extend(bits)
    while stack:
        bit = stack.pop()
        if bit in ('0', '1') or bit in reusable or bit in seen:
            continue
        seen.add(bit)
        cell, _ = patched.driver[bit]
        if cell == 'port' or not patched.combinational(cell):
            continue
        if cell not in copied:
            copied.append(cell)
        for pin, bits in patched.cells[cell]['connections'].items():
            if patched.cells[cell]['port_directions'][pin] == 'input':
                stack.extend(bits)

    # References to nets of the database
    new_nets = {}

    def reference(bit):
        if bit in ('0', '1'):
            return f'const {bit}'
        if bit in reusable:
            # The flow removes synthesis buffers, so the net is taken at the
            # driver ahead of them and at the loads behind them
            release_bit = reusable[bit]
            while release.buffer(release.driver[release_bit][0]):
                release_bit = release.cells[release.driver[release_bit][0]]['connections']['A'][0]
            cell, pin = release.driver[release_bit]
            if cell == 'port':
                return f'port {{{db_name(pin)}}}'
            sinks = [braced(db_name(sink), pin_name(release, sink, sink_pin))
                     for sink, sink_pin in release.loads(release_bit) if sink != 'port']
            return f'sinks {braced(db_name(cell), pin_name(release, cell, pin))} {{{" ".join(sinks)}}}'
        cell, pin = patched.driver[bit]
        if cell == 'port':
            return f'port {{{db_name(pin)}}}'
        if cell in copied or cell in new_cells:
            if bit not in new_nets:
                public = [label for label in patched.names.get(bit, []) if label not in release_by_name]
                new_nets[bit] = public[0] if public else f'eco_net_{len(new_nets)}'
            return f'net {{{db_name(new_nets[bit])}}}'
        return f'pin {{{db_name(cell)}}} {{{pin_name(patched, cell, pin)}}}'

    lines = ['# Generated by flow/pixel_periphery_eco/cones.py from the release and',
             '# patched synthesis netlists. Do not edit.', '']
    lines.append('set eco_flops {')
    for cell in new_cells:
        lines.append(f'  {{{{{db_name(cell)}}} {patched.cells[cell]["type"]} {{')
        for pin, bits in sorted(patched.cells[cell]['connections'].items()):
            for index, bit in enumerate(bits):
                label = pin_name(patched, cell, bit_label(pin, index, len(bits)))
                lines.append(f'    {{{label} {reference(bit)}}}')
        lines.append('  }}')
    lines.append('}')
    lines.append('set eco_gates {')
    for cell in copied:
        name = 'eco_' + cell.strip('_').replace('$', '_')
        lines.append(f'  {{{name} {patched.cells[cell]["type"]} {{')
        for pin, bits in sorted(patched.cells[cell]['connections'].items()):
            for index, bit in enumerate(bits):
                lines.append(f'    {{{bit_label(pin, index, len(bits))} {reference(bit)}}}')
        lines.append('  }}')
    lines.append('}')
    lines.append('set eco_endpoints {')
    for point in changed:
        cell, pin = point
        if cell in new_cells:
            continue
        target = reference(patched_points[point])
        if cell == 'port':
            lines.append(f'  {{port {{{db_name(pin)}}} {target}}}')
        else:
            lines.append(f'  {{{{{db_name(cell)}}} {{{pin_name(patched, cell, pin)}}} {target}}}')
    lines.append('}')
    open(output, 'w').write('\n'.join(lines) + '\n')

    with open(report_path, 'w') as report:
        report.write(f'{"patterns":<28}{WIDTH:>8}\n')
        report.write(f'{"changed endpoints":<28}{len([p for p in changed if p[0] not in new_cells]):>8}\n')
        report.write(f'{"new registers":<28}{len(new_cells):>8}\n')
        report.write(f'{"gates copied":<28}{len(copied):>8}\n')
        report.write(f'{"removed endpoints":<28}{len(removed):>8}\n')
        report.write('\nchanged endpoints\n')
        for cell, pin in changed:
            report.write(f'  {cell}/{pin}\n')
        report.write('\nnew registers\n')
        for cell in new_cells:
            report.write(f'  {cell} {patched.cells[cell]["type"]}\n')
        report.write('\ngates copied by type\n')
        kinds = defaultdict(int)
        for cell in copied:
            kinds[patched.cells[cell]['type']] += 1
        for kind, count in sorted(kinds.items()):
            report.write(f'  {kind:<36}{count:>6}\n')
        for cell, pin in removed:
            report.write(f'removed endpoint {cell}/{pin}\n')
    print(open(report_path).read().split('\nchanged endpoints')[0])
    if removed:
        sys.exit('cones: the patched netlist lacks endpoints of the release')


def braced(*names):
    """A Tcl list whose elements keep their backslashes."""
    return '{' + ' '.join('{' + name + '}' for name in names) + '}'


def pin_name(netlist, cell, label):
    """Pin name as the database gives it: bus bits of macros and partitions."""
    return db_name(label)


if __name__ == '__main__':
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    main(*sys.argv[1:])
