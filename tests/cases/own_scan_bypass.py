# Third flop of chain 2 shifting from the first, past the second
# expect: chain 2 shifts through

import re


def mutate(netlist, chains):
    def instance(name):
        escaped = re.escape("\\" + name) + r"\s+\((.*?)\);"
        match = re.search(escaped, netlist, re.S)
        if not match:
            raise ValueError(f"{name} is not in the netlist")
        return match

    second = instance(chains[2][1])
    scan_net = re.search(r"\.SCD\(([^()]*?)\s*\)", second.group(1)).group(1)
    third = instance(chains[2][2])
    body = re.sub(r"\.SCD\([^()]*?\)", lambda match: f".SCD({scan_net} )", third.group(1))
    return netlist[:third.start(1)] + body + netlist[third.end(1):]
