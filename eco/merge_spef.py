"""Parasitics of the ECO's edit stage: extracted where the wires stay.

merge_spef.py EXTRACTED WIRED ESTIMATE OUT

EXTRACTED is the frozen database's extracted SPEF, WIRED a list of the nets
(one a line) that keep their frozen wires and pins, and ESTIMATE the global
router's estimate of the other nets. OUT takes each net of WIRED from
EXTRACTED and every other net of ESTIMATE from ESTIMATE, in EXTRACTED's units.
The estimate's name-map ids, if it has a name map, are offset so that they
stay apart from the extracted file's.

It fails on a file that has no D_NET section, on units other than the ones
it converts, and on a net of WIRED that EXTRACTED does not hold.
"""
import re
import sys

OFFSET = 100000000
CAP_SCALE = {'1 FF': 1e-3, '1 PF': 1.0}
RES_SCALE = {'1 KOHM': 1e3, '1 OHM': 1.0}


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def parse(path):
    head, names, ports, nets = [], [], [], []
    ids = {}
    state = 'head'
    current = None
    with open(path) as spef:
        for line in spef:
            if state == 'head':
                if line.startswith('*NAME_MAP'):
                    state = 'map'
                elif line.startswith('*PORTS'):
                    state = 'ports'
                elif line.startswith('*D_NET'):
                    state = 'nets'
                else:
                    head.append(line)
                    continue
                if state != 'nets':
                    continue
            if state == 'map':
                if line.startswith('*PORTS'):
                    state = 'ports'
                    continue
                if line.startswith('*D_NET'):
                    state = 'nets'
                elif line.strip():
                    key, _, value = line.rstrip('\n').partition(' ')
                    ids[key] = unescape(value)
                    names.append(line)
                    continue
                else:
                    continue
            if state == 'ports':
                if line.startswith('*D_NET'):
                    state = 'nets'
                else:
                    if line.strip():
                        ports.append(line)
                    continue
            if line.startswith('*D_NET'):
                key = line.split()[1]
                current = [ids.get(key, unescape(key)), [line]]
                nets.append(current)
            elif current is not None:
                current[1].append(line)
    if not nets:
        raise SystemExit(f'{path}: no D_NET section')
    units = {}
    for line in head:
        fields = line.split()
        if fields and fields[0] in ('*C_UNIT', '*R_UNIT'):
            units[fields[0]] = ' '.join(fields[1:])
    return head, names, ports, nets, units


def convert(lines, cap_scale, res_scale):
    converted, section = [], None
    for line in lines:
        if line.startswith('*D_NET'):
            fields = line.split()
            converted.append(f'{fields[0]} {fields[1]} {float(fields[2]) * cap_scale:g}\n')
            continue
        if line.startswith('*CAP'):
            section = 'cap'
        elif line.startswith('*RES'):
            section = 'res'
        elif line.startswith('*'):
            section = None
        elif section and line.strip():
            fields = line.split()
            scale = cap_scale if section == 'cap' else res_scale
            fields[-1] = f'{float(fields[-1]) * scale:g}'
            line = ' '.join(fields) + '\n'
        converted.append(line)
    return converted


def main():
    extracted, wired_file, estimate, out = sys.argv[1:5]
    # Database names escape their brackets, as the SPEF names do.
    wired = set(unescape(line.rstrip('\n')) for line in open(wired_file) if line.strip())
    x_head, x_names, x_ports, x_nets, x_units = parse(extracted)
    e_head, e_names, _, e_nets, e_units = parse(estimate)
    for units, path in ((x_units, extracted), (e_units, estimate)):
        if units.get('*C_UNIT') not in CAP_SCALE or units.get('*R_UNIT') not in RES_SCALE:
            raise SystemExit(f'{path}: units {units} not converted')
    cap_scale = CAP_SCALE[e_units['*C_UNIT']] / CAP_SCALE[x_units['*C_UNIT']]
    res_scale = RES_SCALE[e_units['*R_UNIT']] / RES_SCALE[x_units['*R_UNIT']]
    if e_names:
        def shift(line):
            return re.sub(r'\*(\d+)', lambda m: f'*{int(m.group(1)) + OFFSET}', line)
    else:
        def shift(line):
            return line
    kept = [net for net in x_nets if net[0] in wired]
    missing = wired - set(net[0] for net in kept)
    if missing:
        raise SystemExit(f'{len(missing)} wired nets have no section in {extracted}, '
                         f'for example {sorted(missing)[0]}')
    estimated = [net for net in e_nets if net[0] not in wired]
    with open(out, 'w') as spef:
        spef.writelines(x_head)
        spef.write('*NAME_MAP\n')
        spef.writelines(x_names)
        spef.writelines(shift(line) for line in e_names)
        spef.write('\n*PORTS\n')
        spef.writelines(x_ports)
        spef.write('\n')
        for net in kept:
            spef.writelines(net[1])
        for net in estimated:
            spef.writelines(shift(line) for line in convert(net[1], cap_scale, res_scale))
    print(f'merge_spef: {len(kept)} nets extracted, {len(estimated)} nets estimated, '
          f'{len(e_nets) - len(estimated)} estimated sections of wired nets dropped')


if __name__ == '__main__':
    main()
