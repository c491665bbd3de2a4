#!/usr/bin/env python3
# Broken copies of a scan netlist

import re
import sys


def chain_members(chains, number):
    for line in open(chains):
        fields = line.split()
        if fields[1] == str(number):
            return fields[4:]
    sys.exit(f"break_scan_chain: no chain {number} in {chains}")


def statement(text, name):
    escaped = re.escape('\\' + name + ' ') if not re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name) else re.escape(name) + r'\s'
    match = re.search(r'\n(\s*)(\S+)(\s+' + escaped + r'\s*\()', text)
    if match is None:
        sys.exit(f"break_scan_chain: {name} not found")
    end = text.index(');', match.end())
    return match, end


def replace_pin(text, name, pin, value):
    match, end = statement(text, name)
    body, count = re.subn(r'\.' + pin + r'\(([^()]*)\)', lambda found: f".{pin}({value})", text[match.end():end], count=1)
    if count != 1:
        sys.exit(f"break_scan_chain: {name} has no {pin} pin")
    return text[:match.end()] + body + text[end:]


def pin_value(text, name, pin):
    match, end = statement(text, name)
    found = re.search(r'\.' + pin + r'\(([^()]*)\)', text[match.end():end])
    if found is None:
        sys.exit(f"break_scan_chain: {name} has no {pin} pin")
    return found.group(1)


# Link the flop after the middle one of a chain to the middle one's scan input
def bypass(text, chains, number):
    members = chain_members(chains, number)
    middle = len(members) // 2
    victim, following = members[middle], members[middle + 1]
    text = replace_pin(text, following, 'SCD', pin_value(text, victim, 'SCD'))
    return text, victim, middle


def main():
    netlist, chains, out_enable, out_order, out_plain, out_skip = sys.argv[1:7]
    with open(netlist) as handle:
        text = handle.read()

    # Take the scan enable away from the middle flop of chain 5
    members = chain_members(chains, 5)
    victim = members[len(members) // 2]
    with open(out_enable, 'w') as handle:
        handle.write(replace_pin(text, victim, 'SCE', "1'b0"))
    print(f"break_scan_chain: {out_enable}: SCE of {victim} (flop {len(members) // 2} of chain 5) tied low")

    # Swap the inputs of chains 3 and 4
    swapped = text.replace('scan_in[3]', 'scan_in[@]').replace('scan_in[4]', 'scan_in[3]').replace('scan_in[@]', 'scan_in[4]')
    if swapped == text:
        sys.exit("break_scan_chain: scan_in[3] and scan_in[4] not found")
    with open(out_order, 'w') as handle:
        handle.write(swapped)
    print(f"break_scan_chain: {out_order}: scan_in[3] and scan_in[4] swapped")

    # Put a plain flop in place of the middle flop of chain 7, with the chain closed around it
    plain, victim, middle = bypass(text, chains, 7)
    match, end = statement(plain, victim)
    body = re.sub(r',\s*\.(SCD|SCE)\([^()]*\)', '', plain[match.end():end])
    body = re.sub(r'\.(SCD|SCE)\([^()]*\)\s*,', '', body)
    if re.search(r'\.(SCD|SCE)\(', body) or match.group(2) != 'sg13g2_sdfrbpq_1':
        sys.exit(f"break_scan_chain: cannot make {victim} a plain flop")
    plain = plain[:match.start(2)] + 'sg13g2_dfrbpq_1' + plain[match.end(2):match.end()] + body + plain[end:]
    with open(out_plain, 'w') as handle:
        handle.write(plain)
    print(f"break_scan_chain: {out_plain}: plain {victim} (flop {middle} of chain 7)")

    # Leave the middle flop of chain 9 where its chain passes it by
    skipped, victim, middle = bypass(text, chains, 9)
    skipped = replace_pin(skipped, victim, 'SCD', "1'b0")
    with open(out_skip, 'w') as handle:
        handle.write(skipped)
    print(f"break_scan_chain: {out_skip}: skipped {victim} (flop {middle} of chain 9)")


if __name__ == '__main__':
    main()
