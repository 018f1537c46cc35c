#!/usr/bin/env python3
"""Power of a sign-off run by group, and the SRAM ports' enable duty over the workload.

Usage: power_groups.py POWER_FOLDER OUT.rst [--netlist FINAL.v]
"""
import argparse
import json
import re
import sys
from pathlib import Path

TOLERANCE_MW = 0.01
MODEL_TOLERANCE = 1e-3

# SRAM GROUPS
SRAM_GROUPS = [
    ('context store register banks', r'u_pipeline\.u_context_store\.g_register\[\d+\]\.u_bank\.u_macro'),
    ('context store header bank', r'u_pipeline\.u_context_store\.u_header\.u_macro'),
    ('line buffer lanes', r'u_front\.u_line_buffer\.g_lane\[\d+\]\.u_lane\.u_macro'),
    ('directory ways', r'u_pipeline\.u_directory\.g_way\[\d+\]\.u_way\.u_macro'),
    ('microcode banks', r'u_pipeline\.u_fetch\.g_bank\[\d+\]\.u_bank\.u_macro'),
]
MACRO_CELL = re.compile(r'fakeram_|fakeregfile_')
PORTS = {'rclk': ('read', 'ren_in'), 'wclk': ('write', 'wen_in'), 'clk': ('single', 'ce_in')}

# OTHER GROUPS
CLOCK_TREE_GROUPS = [
    ('clock tree: tree builder buffers', re.compile(r'clkbuf_')),
    ('clock tree: SRAM clock drivers', re.compile(r'sram_clock_driver_\d+$')),
    ('clock tree: SRAM clock feeds', re.compile(r'sram_clock_feed_\d+$')),
]
BUFFER_CELL = re.compile(r'(BUF|INV|CKINV|HB)')
REGISTER_CELL = re.compile(r'(SDF[HL]|DFF[HL]|ASYNC_DFF|DHL|DLL)')
PHYSICAL_CELL = re.compile(r'(FILLER|TAPCELL|DECAP)')
SYNTHESIS_NAME = re.compile(r'_\d+_$')
PORT_BUFFER_NAME = re.compile(r'(input|output)\d+$')
HOLD_NAME = re.compile(r'hold\d+$')
SPARE_NAME = re.compile(r'spare_')

GROUP_ORDER = [
    'clock tree: tree builder buffers', 'clock tree: SRAM clock drivers', 'clock tree: SRAM clock feeds',
    'clock gates', 'registers', 'hold buffers', 'repair buffers', 'port buffers', 'spare cells',
    'fill and tap cells', 'other logic',
]


def fail(message):
    sys.exit(f'power_groups: {message}')


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')


# INSTANCE TABLE
def read_instances(path):
    lines = read_text(path).split('\n')
    if lines[-1] == '':
        lines.pop()
    if not lines or lines[0] != 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w':
        fail(f'{path}: unexpected header')
    instances = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        try:
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ValueError
            internal, switching, leakage, total = (float(field) * 1e3 for field in fields[2:])
        except ValueError:
            fail(f'{path} line {number}: unparsed: {line[:120]!r}')
        # The tool writes its total in single precision.
        if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-12:
            fail(f'{path} line {number}: total is not the sum of its parts')
        instances.append((fields[0], fields[1], internal, switching, leakage))
    if not instances:
        fail(f'{path}: no instances')
    return instances


# APPLIED ACTIVITY
# Each pin gets a toggle density (per second) and a static probability, as the power run set them.
def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    lines = read_text(path).split('\n')
    for number, line in enumerate(lines, 1):
        match = pattern.match(line)
        if match:
            try:
                activity[match.group(1).replace('\\', '')] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f'{path} line {number}: unparsed: {line[:120]!r}')
            continue
        rest = lines[number - 1:]
        if not any('sta::set_power_pin_activity' in later for later in rest) or \
                any(later.startswith('set "::so::activity(') for later in rest):
            fail(f'{path} line {number}: unparsed: {line[:120]!r}')
        break
    if not activity:
        fail(f'{path}: no activity')
    return activity


def read_workload(path):
    text = read_text(path)
    cycles = re.search(r'^FIGURE cycles (\d+)$', text, re.M)
    clock = re.search(r'^SIGNOFF clock clk ([0-9.]+) (\d+)$', text, re.M)
    if not cycles or not clock:
        fail(f'{path}: no cycle count or no clk period')
    clocks = re.findall(r'^SIGNOFF clock (\S+) ', text, re.M)
    return int(cycles.group(1)), float(clock.group(1)), clocks


# MACRO LIBERTY
def parse_liberty(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        children = []
        while position < len(tokens) and tokens[position] != '}':
            name = tokens[position]
            position += 1
            if tokens[position] == ':':
                end = tokens.index(';', position)
                children.append((name, ' '.join(tokens[position + 1:end]).strip('"'), None))
                position = end + 1
                continue
            if tokens[position] != '(':
                raise ValueError(f'unexpected {tokens[position]!r} after {name!r}')
            end = tokens.index(')', position)
            arguments = ''.join(tokens[position + 1:end]).replace('"', '')
            position = end + 1
            if tokens[position] == '{':
                position += 1
                children.append((name, arguments, group()))
                position += 1
            else:
                if tokens[position] == ';':
                    position += 1
                children.append((name, arguments, None))
        return children

    return group()


def find(children, name):
    return [child for child in children if child[0] == name]


def attribute(children, name):
    found = [value for key, value, body in children if key == name and body is None]
    return found[0] if found else None


def table_energy(children, name, where):
    energies = set()
    for _, _, body in find(children, name):
        values = [float(value) for value in attribute(body, 'values').replace(',', ' ').split()]
        energies.update(values)
    if len(energies) > 1:
        raise ValueError(f'{where}: {name} depends on slew or load, which this split does not model')
    return energies.pop() if energies else 0.0


def read_macro(path):
    try:
        library = parse_liberty(read_text(path))
    except (ValueError, IndexError, AttributeError) as error:
        fail(f'{path}: unparsed Liberty: {error}')
    cells = {}
    for _, _, library_body in find(library, 'library'):
        for _, cell_name, cell_body in find(library_body, 'cell'):
            pins = {}
            for kind in ('pin', 'bus'):
                for _, pin_name, pin_body in find(cell_body, kind):
                    related = [attribute(body, 'related_pin') for _, _, body in find(pin_body, 'timing')]
                    energies = set()
                    try:
                        for _, _, power_body in find(pin_body, 'internal_power'):
                            rise = table_energy(power_body, 'rise_power', f'{cell_name}/{pin_name}')
                            fall = table_energy(power_body, 'fall_power', f'{cell_name}/{pin_name}')
                            energies.add((rise + fall) / 2)
                    except ValueError as error:
                        fail(f'{path}: {error}')
                    if len(energies) > 1:
                        fail(f'{path}: {cell_name}/{pin_name} energy depends on a when condition')
                    clock = attribute(pin_body, 'clock') == 'true'
                    port = pin_name if clock else (related[0] if related else None)
                    if port not in PORTS:
                        fail(f'{path}: {cell_name}/{pin_name} belongs to no clock pin')
                    # The power run charges nothing for a bus's internal power, so the bus pins get none
                    # here either, or the split would not add up to the instance table.
                    energy = energies.pop() if energies and kind == 'pin' else 0.0
                    pins[pin_name] = {'clock': clock, 'port': port, 'energy_pj': energy,
                                      'direction': attribute(pin_body, 'direction')}
            cells[cell_name] = pins
    return cells


def macro_libraries(power_tcl, macro_cells):
    libraries = re.search(r'set ::so::libs \[list (.*)\]', power_tcl)
    if not libraries:
        fail('power.tcl: no library list')
    cells = {}
    for path in re.findall(r'"([^"]+)"', libraries.group(1)):
        if path.endswith('.gz'):
            continue
        try:
            with open(path) as handle:
                head = handle.readline()
        except OSError as error:
            fail(f'cannot read {path}: {error.strerror}')
        if re.match(r'library\s*\((fakeram_|fakeregfile_)', head):
            cells.update(read_macro(path))
    missing = sorted(macro_cells - set(cells))
    if missing:
        fail(f'no Liberty for {", ".join(missing)}')
    return cells


# SRAM PORTS
def sram_ports(name, cell, pins, macro_pins, internal_mw, period_ns):
    modelled = {clock: 0.0 for clock in PORTS if clock in pins}
    clock_mw = {}
    outputs = set()
    for key, density in macro_pins.get(name, {}).items():
        pin = re.sub(r'\[\d+\]$', '', key)
        if pin not in pins:
            fail(f'activity for {name}.{key}, a pin that {cell} does not have')
        power = pins[pin]['energy_pj'] * density * 1e-9
        modelled[pins[pin]['port']] += power
        if pins[pin]['clock']:
            clock_mw[pin] = (power, density * period_ns * 1e-9)
        if pins[pin]['direction'] == 'output':
            outputs.add(pins[pin]['port'])
    if set(clock_mw) != set(modelled):
        fail(f'{name}: no activity on clock pins {sorted(set(modelled) - set(clock_mw))}')
    if len(outputs) > 1:
        fail(f'{name}: outputs on more than one port')
    total = sum(modelled.values())
    if abs(total - internal_mw) > MODEL_TOLERANCE * internal_mw:
        fail(f'{name}: pin energies times activity give {total:.4f} mW internal, the table {internal_mw:.4f} mW')
    return modelled, clock_mw, outputs


def sram_rows(instances, activity, cells, period_ns, cycles):
    rows = []
    ports = []
    macros = [entry for entry in instances if MACRO_CELL.match(entry[1])]
    used = set()
    macro_pins = {}
    names = {entry[0] for entry in macros}
    for key, (density, _) in activity.items():
        instance, _, pin = key.rpartition('.')
        if instance in names:
            macro_pins.setdefault(instance, {})[pin] = density
    for title, pattern in SRAM_GROUPS:
        members = sorted((entry for entry in macros if re.fullmatch(pattern, entry[0])),
                         key=lambda entry: [int(part) if part.isdigit() else part
                                            for part in re.split(r'(\d+)', entry[0])])
        if not members:
            fail(f'no macro instance for {title}')
        sums = {}
        leakage = 0.0
        for name, cell, internal, switching, leak in members:
            used.add(name)
            pins = cells[cell]
            modelled, clock_mw, outputs = sram_ports(name, cell, pins, macro_pins, internal, period_ns)
            if switching and not outputs:
                fail(f'{name}: switching power but no output pin with activity')
            total_modelled = sum(modelled.values())
            for clock, power in modelled.items():
                share = internal * power / total_modelled if total_modelled else 0.0
                port_switching = switching if clock in outputs else 0.0
                entry = sums.setdefault(clock, [0.0, 0.0])
                entry[0] += share
                entry[1] += port_switching
                port, enable = PORTS[clock]
                if f'{name}.{enable}' not in activity:
                    fail(f'no activity for {name}.{enable}')
                density, duty = activity[f'{name}.{enable}']
                ports.append((name, port, enable, duty, round(duty * cycles), clock, clock_mw[clock][1],
                              clock_mw[clock][0]))
            leakage += leak
        for clock in sorted(sums, key=list(PORTS).index):
            port = PORTS[clock][0]
            label = f'{title}, {port} port ({clock})' if port != 'single' else f'{title} ({clock}, per macro)'
            rows.append((label, len(members), sums[clock][0], sums[clock][1], 0.0))
        rows.append((f'{title}, leakage (per macro)', len(members), 0.0, 0.0, leakage))
    left = [entry[0] for entry in macros if entry[0] not in used]
    if left:
        fail(f'macro instances in no SRAM group: {", ".join(left[:5])}')
    return rows, ports


# OTHER GROUPS
def group_of(name, cell):
    base = name.rsplit('.', 1)[-1]
    for title, pattern in CLOCK_TREE_GROUPS:
        if pattern.match(base):
            return title
    if SPARE_NAME.match(base):
        return 'spare cells'
    if PHYSICAL_CELL.match(cell):
        return 'fill and tap cells'
    if cell.startswith('ICG'):
        return 'clock gates'
    if REGISTER_CELL.match(cell):
        return 'registers'
    if BUFFER_CELL.match(cell):
        if HOLD_NAME.match(base):
            return 'hold buffers'
        if PORT_BUFFER_NAME.match(base):
            return 'port buffers'
        if not SYNTHESIS_NAME.search(base):
            return 'repair buffers'
    return 'other logic'


# CLOCK NETS IN THE NETLIST
# The buffers and inverters fed from a clock net, through buffers, inverters and clock gates.
def netlist_clock_buffers(path, clocks):
    text = read_text(path)
    drives = {}
    loads = {}
    cells = {}
    statement = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
    connection = re.compile(r'\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)')
    for match in statement.finditer(text):
        cell, name, body = match.group(1), match.group(2).replace('\\', ''), match.group(3)
        if cell in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            continue
        cells[name] = cell
        for pin, net in connection.findall(body):
            net = net.replace('\\', '')
            if BUFFER_CELL.match(cell) and pin == 'A' or cell.startswith('ICG') and pin == 'CLK':
                loads.setdefault(net, []).append(name)
            if pin in ('Y', 'GCLK'):
                drives[name] = net
    if not cells:
        fail(f'{path}: no instances')
    found = set()
    frontier = list(clocks)
    seen = set(clocks)
    while frontier:
        for name in loads.get(frontier.pop(), []):
            if BUFFER_CELL.match(cells[name]):
                found.add(name)
            net = drives.get(name)
            if net and net not in seen:
                seen.add(net)
                frontier.append(net)
    return found


# TABLES
def simple_table(caption, header, rows, align):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = '   ' + '  '.join('=' * width for width in widths)

    def line(row):
        cells = [str(value).rjust(width) if right else str(value).ljust(width)
                 for value, width, right in zip(row, widths, align)]
        return ('   ' + '  '.join(cells)).rstrip()

    lines = [f'.. table:: {caption}', '', rule, line(header), rule]
    lines += [line(row) for row in rows]
    return lines + [rule, '']


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('power')
    parser.add_argument('out')
    parser.add_argument('--netlist')
    arguments = parser.parse_args()

    power = Path(arguments.power)
    power_tcl = read_text(power / 'power.tcl')
    annotate = re.search(r'set ::so::annotate "([^"]+)"', power_tcl)
    if not annotate:
        fail(f'{power}/power.tcl: no activity file')
    activity_path = Path(annotate.group(1))
    if not activity_path.exists():
        fail(f'{activity_path}: missing, as named in {power}/power.tcl')

    instances = read_instances(power / 'instances.tsv')
    activity = read_activity(activity_path)
    cycles, period_ns, clocks = read_workload(activity_path.parent / 'run.log')
    cells = macro_libraries(power_tcl, {entry[1] for entry in instances if MACRO_CELL.match(entry[1])})
    try:
        report = json.loads(read_text(power.parent / 'report.json'))
        signoff_mw = float(report['figures']['power_mw'])
    except (ValueError, KeyError, TypeError) as error:
        fail(f'{power.parent}/report.json: no power_mw ({error})')

    rows, ports = sram_rows(instances, activity, cells, period_ns, cycles)
    groups = {title: [title, 0, 0.0, 0.0, 0.0] for title in GROUP_ORDER}
    for name, cell, internal, switching, leakage in instances:
        if MACRO_CELL.match(cell):
            continue
        group = groups[group_of(name, cell)]
        group[1] += 1
        group[2] += internal
        group[3] += switching
        group[4] += leakage
    rows += [tuple(groups[title]) for title in GROUP_ORDER]

    if arguments.netlist:
        on_clock = netlist_clock_buffers(arguments.netlist, clocks)
        named = {name for name, cell, *_ in instances
                 if group_of(name, cell).startswith('clock tree') and BUFFER_CELL.match(cell)}
        if on_clock != named:
            fail(f'clock-net buffers in {arguments.netlist} differ from the clock tree by name: '
                 f'{sorted(on_clock - named)[:5]} not named so, {sorted(named - on_clock)[:5]} not on a clock net')

    # TOTALS
    table_mw = sum(internal + switching + leakage for _, _, internal, switching, leakage in instances)
    rows_mw = sum(row[2] + row[3] + row[4] for row in rows)
    if abs(rows_mw - table_mw) > TOLERANCE_MW:
        fail(f'rows add up to {rows_mw:.4f} mW, the instance table to {table_mw:.4f} mW')
    if abs(table_mw - signoff_mw) > TOLERANCE_MW:
        fail(f'instance table gives {table_mw:.4f} mW, the sign-off report {signoff_mw:.4f} mW')
    macro_count = sum(1 for entry in instances if MACRO_CELL.match(entry[1]))
    if macro_count + sum(group[1] for group in groups.values()) != len(instances):
        fail('instances counted in no group or in two')

    # OUTPUT
    body = [(label, count, f'{internal:.3f}', f'{switching:.3f}', f'{leakage:.3f}',
             f'{internal + switching + leakage:.3f}') for label, count, internal, switching, leakage in rows]
    total = (
        'total', len(instances), f'{sum(row[2] for row in rows):.3f}', f'{sum(row[3] for row in rows):.3f}',
        f'{sum(row[4] for row in rows):.3f}', f'{rows_mw:.3f}')
    lines = simple_table('Power by group at the workload (mW)',
                         ('Group', 'Instances', 'Internal', 'Switching', 'Leakage', 'Total'),
                         body + [total], (False, True, True, True, True, True))
    lines += [
        f'The total equals the sign-off power of {signoff_mw:.3f} mW. Each macro\'s internal power is split '
        'between its ports in proportion to the Liberty pin energies times the pin activity that the power run '
        'applied, so the clock and enable pins of a port count with it. The power run charges no internal '
        'power on bus pins (address and data). Output switching goes to the read port. Leakage is given per '
        'macro.', '']

    port_rows = [(name, port, enable, f'{duty:.4f}', enabled, clock, f'{toggles:.3f}', f'{clock_mw:.3f}')
                 for name, port, enable, duty, enabled, clock, toggles, clock_mw in ports]
    lines += simple_table(f'SRAM port enable duty and clock pin over the workload ({cycles:,} cycles)',
                          ('Macro', 'Port', 'Enable', 'Duty', 'Cycles', 'Clock pin', 'Toggles per cycle',
                           'Clock pin (mW)'),
                          port_rows, (False, False, False, True, True, False, True, True))
    lines += [
        f'The workload ran {cycles:,} cycles of {period_ns:.3f} ns. The duty is the static probability of the '
        'enable pin in the applied activity. Every enable changes only at a clock edge in the simulation, so '
        'this is the fraction of cycles with the enable high, and the cycle count is that fraction of the '
        'workload. A clock pin toggles twice a cycle and charges its energy at each edge.', '']

    try:
        Path(arguments.out).write_text('\n'.join(lines))
    except OSError as error:
        fail(f'cannot write {arguments.out}: {error.strerror}')
    print(f'power_groups: {len(instances)} instances, {rows_mw:.3f} mW, written to {arguments.out}')


if __name__ == '__main__':
    main()
