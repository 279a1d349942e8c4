#!/usr/bin/env python3
"""Splice the changed nets' wiring from the scratch route into the patched DEF.

A net that is new or lost a pin takes the scratch route as its whole wiring. A net that only
gained pins keeps its wiring and gains the scratch route as a branch. Every spliced shape must lie
on the layers that the ECO may change."""
import re
import sys

ALLOWED = {'M1', 'M2', 'M3', 'M4'}
ALLOWED_VIAS = {'VIA12', 'VIA23', 'VIA34'}


def read_changes(path):
    changes = {}
    for line in open(path):
        if line.startswith('#') or not line.strip():
            continue
        kind, name = line.split()[:2]
        changes[name] = kind
    return changes


def net_entries(lines):
    """Yield (start, end, name) of each entry of the NETS section, end exclusive."""
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if line.startswith('NETS '):
            inside = True
            continue
        if line.startswith('END NETS'):
            return
        if not inside:
            continue
        match = re.match(r'\s*- (\S+)', line)
        if match:
            start, name = number, match.group(1)
        if start is not None and line.rstrip().endswith(' ;'):
            yield start, number + 1, name
            start = None


def routing(entry):
    """The wiring of one entry, from '+ ROUTED' to before the closing ';', or None."""
    text = ''.join(entry)
    at = text.find('+ ROUTED')
    if at < 0:
        return None
    body = text[at:].rstrip()
    assert body.endswith(';')
    return body[:-1].rstrip()


def check_layers(name, wiring):
    for layer in re.findall(r'(?:ROUTED|NEW) (\S+)', wiring):
        if layer not in ALLOWED:
            sys.exit(f'splice: {name} has wire on {layer}, outside {" ".join(sorted(ALLOWED))}')
    for via in re.findall(r'\) (\w+)\s*(?:\n|$)', wiring):
        if via not in ALLOWED_VIAS and via != 'RECT':
            sys.exit(f'splice: {name} has via {via}, outside {" ".join(sorted(ALLOWED_VIAS))}')


def main():
    patched_path, scratch_path, changes_path, out_path = sys.argv[1:5]
    changes = read_changes(changes_path)

    scratch = open(scratch_path).readlines()
    routes = {}
    for start, end, name in net_entries(scratch):
        if name in changes:
            wiring = routing(scratch[start:end])
            if wiring is not None:
                check_layers(name, wiring)
                routes[name] = wiring

    patched = open(patched_path).readlines()
    out = []
    last = 0
    spliced = {'new': 0, 'lost': 0, 'gained': 0}
    seen = set()
    for start, end, name in net_entries(patched):
        if name not in changes:
            continue
        seen.add(name)
        kind = changes[name]
        entry = patched[start:end]
        old = routing(entry)
        if kind in ('new', 'lost') and old is not None:
            sys.exit(f'splice: {name} ({kind}) still has wiring in the patched DEF')
        if kind == 'gained' and old is None:
            sys.exit(f'splice: {name} gained pins but has no wiring to branch from')
        wiring = routes.get(name)
        if wiring is None:
            pins = len(re.findall(r'\( \S+ \S+ \)', ''.join(entry).split('+')[0]))
            if pins > 1:
                sys.exit(f'splice: {name} has {pins} pins and no route')
            out += patched[last:end]
            last = end
            continue
        if kind == 'gained':
            wiring = 'NEW' + wiring[len('+ ROUTED'):]
        closing = entry[-1].rstrip()
        assert closing.endswith(' ;')
        out += patched[last:end - 1]
        out.append(closing[:-2] + '\n')
        out.append('      ' + wiring + ' ;\n')
        last = end
        spliced[kind] += 1
    out += patched[last:]

    missing = set(changes) - seen
    if missing:
        sys.exit(f'splice: not in the patched DEF: {" ".join(sorted(missing))}')
    with open(out_path, 'w') as handle:
        handle.writelines(out)
    print(f'splice: {spliced["new"]} new, {spliced["lost"]} rerouted and {spliced["gained"]} branched nets '
          f'into {out_path}; {len(changes) - sum(spliced.values())} changed nets have one pin and no wire')


if __name__ == '__main__':
    main()
