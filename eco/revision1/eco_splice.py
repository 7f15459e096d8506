#!/usr/bin/env python3
"""Splice the routed wiring of an ECO's changed nets into the edited DEF.

The edited DEF holds the whole design after the ECO's edits, with the changed nets unrouted. The
routed DEF holds the same design with every other net made special and the changed nets routed.
The output is the edited DEF with each changed net's entry taken from the routed DEF. It fails
when a changed net is missing from either file, when its connections differ, or when a changed net
is left without wiring.
"""

import argparse
import re
import sys


def net_entries(path):
    """Return the lines of the file and, for each net in NETS, the span of its entry."""
    with open(path) as f:
        lines = f.readlines()
    spans = {}
    inside = False
    start = None
    name = None
    for i, line in enumerate(lines):
        s = line.strip()
        if s.startswith('NETS '):
            inside = True
            continue
        if s.startswith('END NETS'):
            inside = False
            continue
        if not inside:
            continue
        if s.startswith('- '):
            name = s.split()[1].replace('\\', '')
            start = i
        if start is not None and s.endswith(';'):
            spans[name] = (start, i + 1)
            start = None
    return lines, spans


def connections(lines):
    text = ' '.join(l.strip() for l in lines)
    head = text.split(' + ', 1)[0]
    return sorted(re.findall(r'\( (\S+) (\S+) \)', head))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--edited', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--edits', required=True, help='the edits file, whose eco_changed_nets names the nets')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    text = open(args.edits).read()
    m = re.search(r'set eco_changed_nets \{(.*?)\n\}', text, re.S)
    if not m:
        sys.exit('eco_splice: no eco_changed_nets in ' + args.edits)
    changed = re.findall(r'\{([^{}]+)\}', m.group(1))

    edited, edited_spans = net_entries(args.edited)
    routed, routed_spans = net_entries(args.routed)
    replace = {}
    for name in changed:
        if name not in edited_spans or name not in routed_spans:
            sys.exit(f'eco_splice: net {name} is missing from the '
                     f'{"edited" if name not in edited_spans else "routed"} DEF')
        a, b = edited_spans[name]
        c, d = routed_spans[name]
        if connections(edited[a:b]) != connections(routed[c:d]):
            sys.exit(f'eco_splice: net {name} has other connections in the routed DEF')
        if len(connections(routed[c:d])) > 1 and not any('ROUTED' in l for l in routed[c:d]):
            sys.exit(f'eco_splice: net {name} has no wiring in the routed DEF')
        replace[a] = (b, routed[c:d])

    out = []
    i = 0
    while i < len(edited):
        if i in replace:
            end, entry = replace[i]
            out.extend(entry)
            i = end
        else:
            out.append(edited[i])
            i += 1
    with open(args.output, 'w') as f:
        f.writelines(out)
    print(f'eco_splice: wiring of {len(replace)} changed nets spliced into {args.output}')


if __name__ == '__main__':
    main()
