# Level settings reader

import re


def read(paths):
    """Return the settings of one level as a dict of value lists. A list of
    files separated by spaces is read in order, later values replacing
    earlier ones, as a grade's file does for its level's."""
    result = {}
    for path in paths.split():
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                result[words[0]] = words[1:]
    return result


def number(config, name, index=0):
    return float(config[name][index])


def port_bits(block, name):
    """Block terminals of one port, lowest bit first."""
    pattern = re.compile(re.escape(name) + r"(?:\[(\d+)\])?$")
    found = []
    for bterm in block.getBTerms():
        match = pattern.match(bterm.getName())
        if match:
            found.append((int(match.group(1) or 0), bterm))
    return [bterm for _, bterm in sorted(found, key=lambda item: item[0])]


def expand_pins(block, tokens):
    """Terminals in edge order. A token lanes:A/2+B/6 interleaves the buses
    A and B lane by lane, two bits of A then six of B for each lane."""
    ordered = []
    for token in tokens:
        if token.startswith("lanes:"):
            parts = [part.split("/") for part in token[len("lanes:"):].split("+")]
            buses = [(port_bits(block, name), int(width)) for name, width in parts]
            lanes = len(buses[0][0]) // buses[0][1]
            for lane in range(lanes):
                for bits, width in buses:
                    ordered.extend(bits[lane * width:(lane + 1) * width])
        else:
            bits = port_bits(block, token)
            if not bits:
                raise SystemExit(f"pin group {token} matches no port")
            ordered.extend(bits)
    return ordered
