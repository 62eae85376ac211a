#!/usr/bin/env python3
"""Compare the scan chains of a DEF with those of a reference DEF of the same design.

Each scan input (SI) takes its predecessor from the driver of its net: a flop, a buffer of the link or a
scan-in port. Exit 0 when every SI pin has the same driver in both, 1 on a difference, 2 when a file can't be
read or parsed.
"""
import re
import sys

CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
# Output pins of the kit's cells.
OUTPUTS = {'Y', 'QN', 'Q', 'CON', 'SN', 'H', 'L'}


def links(path):
    """Map of each SI pin's instance to the predecessor that drives its net."""
    try:
        text = open(path).read()
    except OSError as error:
        print(f'chains: cannot read {path}: {error}')
        sys.exit(2)
    start = text.find('\nNETS ')
    end = text.find('\nEND NETS', start)
    if start < 0 or end < 0:
        print(f'chains: no NETS section in {path}')
        sys.exit(2)
    chain_links = {}
    for statement in text[start:end].split(';')[1:]:
        statement = statement.strip()
        if not statement.startswith('-'):
            continue
        head = statement.split('+', 1)[0]
        drivers = []
        scan_inputs = []
        for instance, pin in CONNECTION.findall(head):
            if pin == 'SI':
                scan_inputs.append(instance)
            elif pin in OUTPUTS or instance == 'PIN':
                drivers.append(f'{instance} {pin}')
        if scan_inputs and len(drivers) != 1:
            print(f'chains: {path}: net {statement.split()[1]} feeds scan inputs from {len(drivers)} drivers')
            sys.exit(2)
        for instance in scan_inputs:
            chain_links[instance] = drivers[0]
    return chain_links


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: compare_chains.py REFERENCE_DEF CANDIDATE_DEF')
    reference = links(sys.argv[1])
    candidate = links(sys.argv[2])
    if not reference:
        print(f'chains: no scan input in {sys.argv[1]}')
        sys.exit(2)
    differences = []
    for instance in sorted(set(reference) | set(candidate)):
        before = reference.get(instance, 'none')
        after = candidate.get(instance, 'none')
        if before != after:
            differences.append(f'  {instance}/SI: {before} -> {after}')
    print(f'chains: {len(reference)} scan inputs in {sys.argv[1]}, {len(candidate)} in {sys.argv[2]}')
    if differences:
        print(f'chains: FAIL {len(differences)} links differ')
        print('\n'.join(differences[:20]))
        sys.exit(1)
    print('chains: every link is the same')


if __name__ == '__main__':
    main()
