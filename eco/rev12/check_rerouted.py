"""The nets that the change rerouted are exactly those that its table rewires.

Three sets must be equal: the nets whose pins differ between the 1.1 and the
changed DEF, the nets whose wiring differs, and the nets that the change's
tables imply (every net a pin leaves or joins, for each row of
connections.txt and for each chain link).
"""

import argparse
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


def read_nets(path):
    nets = {}
    inside = False
    entry = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("NETS "):
                inside = True
                continue
            if inside and text == "END NETS":
                break
            if not inside:
                continue
            entry = [text] if text.startswith("- ") else entry + [text]
            if text.endswith(";"):
                body = " ".join(entry)
                head, _, wiring = body.partition("+ ROUTED")
                name = plain(head.split()[1])
                pins = frozenset((plain(inst), pin) for inst, pin in PIN.findall(head) if inst != "PIN")
                nets[name] = (pins, wiring)
    if not nets:
        sys.exit(f"check_rerouted: no NETS section in {path}")
    return nets


def read_table(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                rows.append(line.split())
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="final DEF of release 1.1")
    parser.add_argument("after", help="final DEF of the change")
    parser.add_argument("--connections", default="eco/rev12/connections.txt")
    parser.add_argument("--chain-links", default="eco/rev12/chain_links.txt")
    args = parser.parse_args()

    before = read_nets(args.before)
    after = read_nets(args.after)
    net_before = {pin: name for name, (pins, _) in before.items() for pin in pins}
    net_after = {pin: name for name, (pins, _) in after.items() for pin in pins}

    implied = set()
    for inst, pin, net in read_table(args.connections):
        implied.add(net)
        if (inst, pin) in net_before:
            implied.add(net_before[(inst, pin)])
    for flop, before_name in read_table(args.chain_links):
        chain_net = net_before.get((before_name, "Q"))
        if chain_net is None:
            sys.exit(f"check_rerouted: {before_name} Q is on no net of {args.before}")
        implied.add(chain_net)
        for key in [(flop, "SCD"), (flop, "Q")]:
            for table in (net_before, net_after):
                if key in table:
                    implied.add(table[key])

    names = set(before) | set(after)
    pins_changed = {name for name in names
                    if before.get(name, (None, None))[0] != after.get(name, (None, None))[0]}
    wiring_changed = {name for name in names
                      if before.get(name, (None, None))[1] != after.get(name, (None, None))[1]}

    print(f"check_rerouted: {args.after} against {args.before}")
    print(f"  nets with pins changed {len(pins_changed)}, wiring changed {len(wiring_changed)}, "
          f"implied by the tables {len(implied)}")
    errors = []
    for label, first, second in [("wiring changed without a pin change", wiring_changed, pins_changed),
                                 ("pins changed without new wiring", pins_changed, wiring_changed),
                                 ("pins changed beyond the tables", pins_changed, implied),
                                 ("implied by the tables but unchanged", implied, pins_changed)]:
        extra = sorted(first - second)
        if extra:
            errors.append(f"{label}: {len(extra)}, such as {', '.join(extra[:5])}")
    for error in errors:
        print(f"  error: {error}")
    if errors:
        print("check_rerouted: FAIL")
        sys.exit(1)
    print(f"check_rerouted: PASS, {len(implied)} nets rerouted, exactly those that the change rewires")


if __name__ == "__main__":
    main()
