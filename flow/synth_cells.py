#!/usr/bin/env python3
# Synthesized cells by unit

import argparse
import collections
import os
import re
import sys

FLOW_LIB = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/ihp-sg13g2/lib')
KIT_LIB = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2/libs.ref')
LIBERTY = [
    f'{FLOW_LIB}/sg13g2_stdcell_slow_1p08V_125C.lib',
    f'{FLOW_LIB}/sg13g2_io_slow_1p08V_3p0V_125C.lib',
    f'{KIT_LIB}/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib',
]


def parse_liberty(path, cells):
    text = open(path).read()
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        depth = 1
        pos = match.end()
        while depth:
            brace = re.compile(r'[{}]').search(text, pos)
            depth += 1 if brace.group() == '{' else -1
            pos = brace.end()
        body = text[match.end():pos]
        area = re.search(r'\barea\s*:\s*([\d.eE+-]+)', body)
        outputs = set()
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
            if re.search(r'direction\s*:\s*"?output', pin.group(2)):
                outputs.add(pin.group(1))
        cells[name] = {
            'area': float(area.group(1)) if area else 0.0,
            'outputs': outputs,
            'sequential': bool(re.search(r'\b(ff|latch|statetable)\s*\(', body)),
        }


def read_netlist(path):
    modules = {}
    module = None
    statement = []
    for line in open(path):
        line = line.strip()
        if line.startswith('(*') or line.startswith('/*') or not line:
            continue
        if line.startswith('module '):
            name = line.split()[1].split('(')[0].lstrip('\\')
            module = modules.setdefault(name, [])
            continue
        if line.startswith('endmodule'):
            module = None
            continue
        if module is None:
            continue
        statement.append(line)
        if not line.endswith(';'):
            continue
        text = ' '.join(statement)
        statement = []
        head = re.match(r'([\\\w$.\[\]]+)\s+(\\\S+|[\w$]+)\s*\((.*)\);$', text)
        if not head or head.group(1) in ('input', 'output', 'inout', 'wire', 'assign', 'reg'):
            continue
        pins = dict(re.findall(r'\.(\w+)\(\s*([^()]*?)\s*\)', head.group(3)))
        module.append((head.group(1).lstrip('\\'), head.group(2).lstrip('\\'), pins))
    return modules


# Group a hierarchical path into a unit of the plan
def unit_of(path):
    parts = re.findall(r'[^.\[]+(?:\[[^\]]*\])?', path)
    parts = [p.lstrip('.') for p in parts]
    if not parts:
        return 'irx_top'
    depth = 3 if len(parts) > 1 and parts[1] in ('u_pass', 'u_phase') else 2
    if len(parts) > 3 and parts[2] == 'u_cube':
        depth = 4
    unit = '.'.join(parts[:depth])
    unit = re.sub(r'u_port_a\d_s\d', 'u_port_*', unit)
    unit = re.sub(r'u_sram_a\d_s\d', 'u_sram_*', unit)
    unit = re.sub(r'g_(lane|corr)\[\d+\]', r'g_\1[*]', unit)
    return unit


def kind_of(master, cells):
    if master.startswith('sg13g2_buf_'):
        return 'buffers'
    if master.startswith('sg13g2_tie'):
        return 'ties'
    if master not in cells or not master.startswith('sg13g2_'):
        return 'other'
    if master.startswith('sg13g2_IOPad') or master == 'sg13g2_Corner':
        return 'other'
    if cells[master]['sequential'] and 'gcp' not in master:
        return 'flops'
    return 'logic'


# Attribute each cell without a name of its own to the unit of the nearest
# named register, macro or pad that its output reaches
def attribute(instances, cells, prefix, fallback):
    driver = {}
    for index, (master, name, pins) in enumerate(instances):
        for pin, net in pins.items():
            if pin in cells[master]['outputs']:
                driver[net] = index
    unit = [None] * len(instances)
    frontier = []
    for index, (master, name, pins) in enumerate(instances):
        # Name a register without its own name by the net that it drives
        if re.match(r'_\d+_$', name) and (cells[master]['sequential'] or master.startswith('RM_')):
            nets = [n.lstrip('\\') for p, n in pins.items()
                    if p in cells[master]['outputs'] and not re.match(r'_\d+_(\s*\[\d+\])?$', n) and "'" not in n]
            name = nets[0] if nets else name
        if not re.match(r'_\d+_$', name):
            path = prefix + name
            unit[index] = unit_of(path.rsplit('.', 1)[0] if '.' in path else '')
            frontier.append(index)
    while frontier:
        following = []
        for index in frontier:
            master, name, pins = instances[index]
            for pin, net in pins.items():
                if pin in cells[master]['outputs'] or net not in driver:
                    continue
                source = driver[net]
                if unit[source] is None:
                    unit[source] = unit[index]
                    following.append(source)
        frontier = following
    return [u or fallback for u in unit]


def tabulate(netlist, cells):
    modules = read_netlist(netlist)
    table = collections.defaultdict(collections.Counter)
    area = collections.Counter()
    for module, instances in modules.items():
        unknown = {i[0] for i in instances if i[0] not in cells and i[0] not in modules}
        if unknown:
            sys.exit(f'synth_cells: {netlist}: no Liberty cell or module {", ".join(sorted(unknown))}')
        instances = [i for i in instances if i[0] in cells]

        # Place the module in the hierarchy; a netlist of irx_core alone lies under u_core
        if '$irx_top.' in module:
            path = module.split('$irx_top.', 1)[1]
            units = attribute(instances, cells, path + '.', unit_of(path))
        else:
            prefix = 'u_core.' if module == 'irx_core' else ''
            units = attribute(instances, cells, prefix, 'unreached')

        for (master, name, pins), unit in zip(instances, units):
            kind = kind_of(master, cells)
            table[unit][kind] += 1
            if kind not in ('buffers', 'other'):
                area[unit] += cells[master]['area']
    return table, area


def main():
    parser = argparse.ArgumentParser(description='Count synthesized cells by unit and kind')
    parser.add_argument('netlists', nargs='+', help='label=netlist')
    parser.add_argument('--liberty', action='append', help='Liberty file (default: the flow\'s slow corner)')
    args = parser.parse_args()

    # Read the libraries
    cells = {}
    for path in args.liberty or LIBERTY:
        print(f'synth_cells: reading {path}', file=sys.stderr)
        parse_liberty(path, cells)

    # Count each netlist
    runs = []
    for entry in args.netlists:
        label, path = entry.split('=', 1)
        print(f'synth_cells: counting {path}', file=sys.stderr)
        table, area = tabulate(path, cells)
        runs.append((label, table, area))

    # Print one table for each netlist, then the totals side by side
    kinds = ['flops', 'logic', 'buffers', 'ties']
    units = sorted({u for _, table, _ in runs for u in table})
    for label, table, area in runs:
        print(f'\n{label}')
        print(f'{"unit":44} {"flops":>7} {"logic":>7} {"buffers":>7} {"ties":>5} {"cells":>7} {"area um2":>10}')
        total = collections.Counter()
        total_area = 0.0
        for unit in units:
            row = table.get(unit)
            if not row:
                continue
            total.update(row)
            total_area += area[unit]
            if sum(row[k] for k in kinds) == 0:
                continue
            cells_total = sum(row[k] for k in kinds)
            print(f'{unit:44} {row["flops"]:7} {row["logic"]:7} {row["buffers"]:7} {row["ties"]:5} '
                  f'{cells_total:7} {area[unit]:10.0f}')
        print(f'{"total":44} {total["flops"]:7} {total["logic"]:7} {total["buffers"]:7} {total["ties"]:5} '
              f'{sum(total[k] for k in kinds):7} {total_area:10.0f}')
        print(f'{"macros and pads":44} {total["other"]:7}')

    # Compare the totals of each unit without buffers
    if len(runs) > 1:
        print('\ncells without buffers (area um2)')
        print(f'{"unit":44} ' + ' '.join(f'{label:>18}' for label, *_ in runs))
        for unit in units:
            values = []
            for label, table, area in runs:
                row = table.get(unit, collections.Counter())
                values.append(f'{row["flops"] + row["logic"] + row["ties"]:7} ({area[unit]:8.0f})')
            print(f'{unit:44} ' + ' '.join(f'{v:>18}' for v in values))


if __name__ == '__main__':
    main()
