"""Clock-to-output of a level's timing views, corner by corner.

    python3 view_delays.py VIEW_DIR NAME [CORNER ...]

Reads VIEW_DIR/NAME_CORNER.lib for each corner (default: slow typ fast) and
prints, for the output pins' rising-edge arcs from clk, the first entry of
each arc's cell_rise table (the least load and input slew): the least, the
median and the largest over the pins, and the median ratio of each corner to
the first. A view written with several corners loaded takes the slow
corner's clock-to-output at every corner, which these figures show.
Exits 1 when a file is missing or holds no such arc.
"""
import re
import statistics
import sys


def clock_to_output(path):
    arcs = {}
    pin = related = kind = None
    with open(path) as handle:
        lines = handle.read().split('\n')
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin, related, kind = match.group(1), None, None
            continue
        match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r'\s*timing_type\s*:\s*(\w+)', line)
        if match:
            kind = match.group(1)
            continue
        if re.match(r'\s*cell_rise\s*\(', line) and related == 'clk' and kind == 'rising_edge' \
                and pin not in arcs:
            value = re.search(r'values\s*\(\s*"\s*([-0-9.eE]+)', line + lines[number + 1])
            if value is None:
                raise ValueError(f'{path}:{number + 1}: cell_rise without values')
            arcs[pin] = float(value.group(1))
    return arcs


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    folder, name = sys.argv[1], sys.argv[2]
    corners = sys.argv[3:] or ['slow', 'typ', 'fast']
    views = {}
    for corner in corners:
        try:
            views[corner] = clock_to_output(f'{folder}/{name}_{corner}.lib')
        except (OSError, ValueError) as error:
            print(f'view delays: {error}')
            return 1
        if not views[corner]:
            print(f'view delays: {name}_{corner}.lib has no rising-edge arc from clk')
            return 1
    pins = sorted(set.intersection(*(set(arcs) for arcs in views.values())))
    if not pins:
        print('view delays: no output pin has an arc at every corner')
        return 1
    first = corners[0]
    print(f'{name} in {folder}: {len(pins)} output pins, clock-to-output in ns')
    for corner in corners:
        values = [views[corner][pin] for pin in pins]
        ratio = statistics.median(views[corner][pin] / views[first][pin] for pin in pins)
        print(f'{corner:5s} least {min(values):.3f}  median {statistics.median(values):.3f}  '
              f'largest {max(values):.3f}  median ratio to {first} {ratio:.3f}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
