import argparse
import os
import re
import sys

UNTRIED = [
    "the kit's KLayout LVS deck",
    'an antenna check of the top wires beyond the router\'s own',
    'a clock tree at the top, since the block\'s clock ports are fed straight from top ports and the top\'s '
    'registers are virtual clocks',
    'real top cells on the ports, which the constraints replace by a sg13g2_buf_4 driver and a 20 fF load',
    'voltage drop on the top grid, the typical corner, and any orientation of the block but R0',
]
DRC_NOT_RUN = 'the kit\'s KLayout deck was not run (make trial-top-drc)'


def line_of(path, prefix):
    if not os.path.isfile(path):
        raise ValueError(f'{path} missing')
    with open(path) as source:
        found = [line.strip() for line in source if line.startswith(prefix)]
    if len(found) != 1:
        raise ValueError(f'{path}: {len(found)} lines starting "{prefix}", expected one')
    return found[0][len(prefix):].strip()


# merged stream and the kit's DRC deck, each either finished or not started
def layout_check(trial):
    folder = f'{trial}/drc'
    if not os.path.isdir(folder):
        return 'not written (make trial-top-gds)', DRC_NOT_RUN, [], []
    stream = line_of(f'{folder}/gds.log', 'trial top gds:')
    with open(f'{folder}/commands.txt') as source:
        commands = source.read().splitlines()
    started = [name for name in os.listdir(folder)
               if name.endswith('.lyrdb') or name == 'seconds' or (name.endswith('.log') and name != 'gds.log')]
    if not os.path.isfile(f'{folder}/markers.txt'):
        if started:
            raise ValueError(f'{folder}: the DRC left {" ".join(sorted(started))} but no marker count')
        return stream, DRC_NOT_RUN, [], commands
    drc = line_of(f'{folder}/markers.txt', 'trial top drc:')
    rules = []
    with open(f'{folder}/markers.txt') as source:
        for line in source:
            if line.startswith('trial top drc:'):
                continue
            match = re.fullmatch(r'rule (\S+) (\d+) (\d+) (\d+)', line.strip())
            if not match:
                raise ValueError(f'{folder}/markers.txt: unparsed line: {line.strip()}')
            rules.append(' | '.join(match.groups()))
    block = 'an empty cell of its outline and pins' if ', block abstract,' in stream else 'its own layout'
    deck = f'kit deck ihp-sg13g2.drc in sign-off\'s back end, front end and wells sessions, the block as {block}'
    return stream, f'{deck}: {drc}', rules, commands


def main():
    parser = argparse.ArgumentParser(description='summary of a trial top run')
    parser.add_argument('--trial', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--database', required=True)
    parser.add_argument('--modes', required=True)
    parser.add_argument('--corners', required=True)
    arguments = parser.parse_args()
    trial = arguments.trial

    try:
        netlist = line_of(f'{trial}/netlist.log', 'trial top netlist:')
        floorplan = line_of(f'{trial}/layout.log', 'trial top floorplan:')
        grid = line_of(f'{trial}/layout.log', 'trial top grid:')
        route = line_of(f'{trial}/layout.log', 'trial top route:')
        rows = []
        for mode in arguments.modes.split():
            for corner in arguments.corners.split():
                arrival = line_of(f'{trial}/arrival/{mode}_{corner}.log', f'clock arrival ({mode} {corner}):')
                if arrival != '0 failed':
                    raise ValueError(f'clock arrival of {mode} {corner}: {arrival}')
                timing = line_of(f'{trial}/timing/{mode}_{corner}.log', 'trial top timing:')
                match = re.fullmatch(r'(\S+) (\S+) setup (\S+) ns, setup total (\S+) ns, hold (\S+) ns, (\d+) ports '
                                     r'unconstrained(?: \(([^)]*)\))?, (\d+) drivers unannotated, top clocks at (.*)',
                                     timing)
                if not match:
                    raise ValueError(f'{trial}/timing/{mode}_{corner}.log: unparsed line: {timing}')
                rows.append(match.groups())
        with open(f'{trial}/commands.txt') as source:
            commands = source.read().splitlines()
        stream, drc, rules, drc_commands = layout_check(trial)
    except (ValueError, OSError) as error:
        print(f'error: {error}')
        return 1

    print(f'Trial top of the abstract {arguments.lef}, timed from the Liberty views beside it, with the block\'s clock')
    print(f'arrival measured on {arguments.database}.')
    print()
    print('Layout')
    print(f'  netlist: {netlist}')
    print(f'  floorplan: {floorplan}')
    print(f'  grid: {grid}')
    print(f'  route: {route}')
    print(f'  stream: {stream}')
    print(f'  DRC: {drc}')
    if rules:
        print('    rule | inside the block | block edge | top wiring')
        for rule in rules:
            print(f'    {rule}')
    print()
    print('Timing, one corner a session, top wires extracted and scaled to the RC corner (ns)')
    header = ('mode', 'corner', 'setup', 'setup total', 'hold', 'unconstrained ports', 'unannotated drivers')
    print('  ' + ' | '.join(header))
    for mode, corner, setup, total, hold, count, names, unannotated, clocks in rows:
        print('  ' + ' | '.join((mode, corner, setup, total, hold, count, unannotated)))
    print()
    for mode, corner, setup, total, hold, count, names, unannotated, clocks in rows:
        print(f'  {mode} {corner}: top registers clocked at {clocks}')
        if names:
            print(f'    unconstrained: {names}')
    print()
    print('Untried')
    untried = UNTRIED if drc != DRC_NOT_RUN else ["the kit's KLayout DRC deck"] + UNTRIED
    for item in untried:
        print(f'  - {item}')
    print()
    print('Commands, in order')
    for command in commands + drc_commands:
        print(f'  {command}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
