#!/usr/bin/env python3
import re
import sys


def chain_flops(path):
    chains = []
    with open(path) as report:
        for line in report:
            if line.startswith("chain "):
                chains.append([])
            elif line.strip():
                chains[-1].append(line.strip().replace("\\", ""))
    return chains


def scan_input_span(text, name):
    start = text.index(f" \\{name} ")
    end = text.index(");", start)
    match = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end)
    return match.start(1), match.end(1)


def main():
    netlist_in, chains_path, netlist_out = sys.argv[1:4]
    chains = chain_flops(chains_path)
    text = open(netlist_in).read()

    # Cut link
    cut = chains[3][len(chains[3]) // 2]
    begin, end = scan_input_span(text, cut)
    text = text[:begin] + "1'b0" + text[end:]
    print(f"chain 3: scan input of {cut} tied to 0")

    # Swapped scan inputs
    first, second = chains[6][200], chains[6][600]
    first_span = scan_input_span(text, first)
    second_span = scan_input_span(text, second)
    first_net = text[first_span[0]:first_span[1]]
    second_net = text[second_span[0]:second_span[1]]
    for (begin, end), net in sorted([(first_span, second_net), (second_span, first_net)], reverse=True):
        text = text[:begin] + net + text[end:]
    print(f"chain 6: scan inputs of {first} and {second} swapped")

    open(netlist_out, "w").write(text)


if __name__ == "__main__":
    main()
