"""Nets whose pins or wiring differ between two routed DEF files."""

import argparse
import sys


def nets(path):
    found = {}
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
            if text.startswith("- "):
                entry = [text]
            else:
                entry.append(text)
            if text.endswith(";"):
                body = " ".join(entry)
                found[body.split()[1]] = body
    if not found:
        sys.exit(f"rerouted_nets: no NETS section in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    before = nets(args.before)
    after = nets(args.after)
    changed = sorted(name for name, body in after.items() if before.get(name) != body)
    removed = sorted(set(before) - set(after))
    with open(args.output, "w") as handle:
        for name in changed:
            handle.write(name.replace("\\", "") + "\n")
    print(f"rerouted_nets: {len(changed)} nets new or changed, {len(removed)} removed, of {len(after)}")


if __name__ == "__main__":
    main()
