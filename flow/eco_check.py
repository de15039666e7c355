import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from eco_patch import SEEDS, Simulation, read_functions, state_key
from netlist import Netlist, read_pin_directions


def main():
    parser = argparse.ArgumentParser(description='compare the changed layout with the new netlist on random patterns')
    parser.add_argument('--netlist', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--layout', required=True, help='netlist written from the changed layout')
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--liberty', action='append', default=[])
    parser.add_argument('--ignore-port', action='append', default=[])
    parser.add_argument('--seed', type=int, default=101)
    args = parser.parse_args()

    directions = read_pin_directions(args.lef)
    functions = read_functions(args.liberty)
    reference = Netlist(args.netlist)
    layout = Netlist(args.layout)
    differing = []
    for offset in range(SEEDS):
        new = Simulation(reference, directions, functions, args.seed + offset)
        built = Simulation(layout, directions, functions, args.seed + offset)
        built_endpoints = built.endpoints()
        for key, net in sorted(new.endpoints().items()):
            if key[0] == 'port' and key[1].split('[')[0] in args.ignore_port:
                continue
            if key not in built_endpoints:
                differing.append(f'{key[0]}/{key[1]} is missing from the layout')
            elif new.net_value(net) != built.net_value(built_endpoints[key]):
                differing.append(f'{state_key(key[0]).lstrip(chr(92))}/{key[1]} differs')
    differing = sorted(set(differing))
    if differing:
        print(f'eco check: FAIL, {len(differing)} endpoints of the new netlist differ in the layout')
        for line in differing[:20]:
            print(f'  {line}')
        sys.exit(1)
    print(f'eco check: pass, every register, macro and output input of the new netlist matches the layout on '
          f'{SEEDS} sets of random patterns')


if __name__ == '__main__':
    main()
