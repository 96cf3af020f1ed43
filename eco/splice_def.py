import sys


def net_blocks(lines):
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    blocks = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            name = line.split()[1].replace("\\", "")
            order.append(name)
            blocks[name] = []
        if name is None:
            sys.exit(f"unread line in NETS: {line.rstrip()}")
        blocks[name].append(line)
    return start, end, order, blocks


def pins_of(block):
    return " ".join(block).split("+")[0].split()


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: splice_def.py EDITED_DEF ROUTED_DEF NETS_FILE OUT_DEF")
    edited_path, routed_path, nets_path, out_path = sys.argv[1:5]
    with open(edited_path) as handle:
        edited = handle.readlines()
    with open(routed_path) as handle:
        routed = handle.readlines()
    with open(nets_path) as handle:
        names = [line.strip() for line in handle if line.strip()]

    start, end, order, blocks = net_blocks(edited)
    _, _, _, routed_blocks = net_blocks(routed)

    # Each named net must be unrouted in the edited layout, routed in the copy, and have the same pins
    for name in names:
        if name not in blocks or name not in routed_blocks:
            sys.exit(f"net {name} is missing from one of the layouts")
        if any("ROUTED" in line for line in blocks[name]):
            sys.exit(f"net {name} still has wiring in {edited_path}")
        if not any("ROUTED" in line for line in routed_blocks[name]):
            sys.exit(f"net {name} has no wiring in {routed_path}")
        if pins_of(blocks[name]) != pins_of(routed_blocks[name]):
            sys.exit(f"net {name} has other pins in {routed_path}")
        blocks[name] = routed_blocks[name]

    with open(out_path, "w") as handle:
        handle.writelines(edited[:start + 1])
        for name in order:
            handle.writelines(blocks[name])
        handle.writelines(edited[end:])
    print(f"{len(names)} nets spliced into {out_path}")


if __name__ == "__main__":
    main()
