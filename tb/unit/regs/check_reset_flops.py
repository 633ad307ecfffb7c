"""Checks that the osc reset and the power-on reset of clock_reset stay two flops after synthesis."""
import json
import sys


def main(path):
    module = json.load(open(path))['modules']['clock_reset']
    bits = {name: net['bits'] for name, net in module['netnames'].items() if name in ('power_on_reset', 'osc_reset')}
    if len(bits) != 2:
        print(f'{path}: power_on_reset or osc_reset is missing from the netlist')
        return 1
    if bits['power_on_reset'] == bits['osc_reset']:
        print(f'{path}: power_on_reset and osc_reset were merged into one flop')
        return 1
    for name, net in bits.items():
        drivers = [cell for cell in module['cells'].values()
                   if cell['type'] == 'TRELLIS_FF' and cell['connections']['Q'] == net]
        if not drivers:
            print(f'{path}: {name} is not driven by a flop')
            return 1
    print(f'{path}: power_on_reset and osc_reset are separate flops')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1]))
