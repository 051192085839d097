#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spef_merge.py  Replace the named nets of one SPEF by another's
# ---------------------------------------------------------------------------
"""spef_merge.py BASE OTHER NETS OUT

Writes BASE to OUT with the *D_NET section of every net listed in NETS (one
name a line) taken from OTHER. Both files must come from one session's
estimate, without a name map. Fails on a listed net missing from either
file, on a name map, and on an unterminated section."""

import sys


def sections(path):
    head, nets, order = [], {}, []
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                sys.exit(f"spef_merge: {path} has a name map")
            if line.startswith("*D_NET "):
                if current is not None:
                    sys.exit(f"spef_merge: {path}: section of {current} not ended")
                current = line.split()[1]
                nets[current] = [line]
                order.append(current)
            elif current is not None:
                nets[current].append(line)
                if line.startswith("*END"):
                    current = None
            elif not order:
                head.append(line)
            elif line.strip():
                sys.exit(f"spef_merge: {path}: line outside a net section: {line.strip()}")
    if current is not None:
        sys.exit(f"spef_merge: {path}: section of {current} not ended")
    return head, nets, order


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    base, other, names, out = sys.argv[1:]
    head, base_nets, order = sections(base)
    _, other_nets, _ = sections(other)
    with open(names) as stream:
        wanted = [line.strip() for line in stream if line.strip()]
    for name in wanted:
        if name not in base_nets or name not in other_nets:
            sys.exit(f"spef_merge: net {name} is not in both files")
    chosen = set(wanted)
    with open(out, "w") as stream:
        stream.writelines(head)
        for name in order:
            stream.writelines(other_nets[name] if name in chosen else base_nets[name])
            stream.write("\n")
    print(f"spef_merge: {len(chosen)} of {len(order)} nets from {other}")


if __name__ == "__main__":
    main()
