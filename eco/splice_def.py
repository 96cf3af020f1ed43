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
    words = " ".join(block).split("+")[0].split()[2:]
    return sorted(" ".join(words[index:index + 4]) for index in range(0, len(words), 4))


def wiring_of(name, block, path):
    count = sum(line.count("ROUTED") for line in block)
    starts = [index for index, line in enumerate(block) if line.lstrip().startswith("+ ROUTED ")]
    if count != 1 or len(starts) != 1:
        sys.exit(f"net {name} has {count} ROUTED statements in {path}, not one on a line of its own")
    wiring = block[starts[0]:]
    if not all(line.lstrip().startswith("NEW ") for line in wiring[1:]) or not wiring[-1].rstrip().endswith(";"):
        sys.exit(f"net {name} has more than wiring after its ROUTED statement in {path}")
    return block[:starts[0]], wiring


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: splice_def.py EDITED_DEF ROUTED_DEF NETS_FILE OUT_DEF")
    edited_path, routed_path, nets_path, out_path = sys.argv[1:5]
    with open(edited_path) as handle:
        edited = handle.readlines()
    with open(routed_path) as handle:
        routed = handle.readlines()
    with open(nets_path) as handle:
        rows = [line.split() for line in handle if line.strip()]
    if any(len(row) > 2 or row[1:] not in ([], ["branch"]) for row in rows):
        sys.exit(f"unread line in {nets_path}")

    start, end, order, blocks = net_blocks(edited)
    _, _, _, routed_blocks = net_blocks(routed)

    # A rerouted net must be unrouted in the edited layout and a branched one must keep its wiring
    # there. Each must be routed in the copy, with the same pins.
    for name, *mode in rows:
        if name not in blocks or name not in routed_blocks:
            sys.exit(f"net {name} is missing from one of the layouts")
        kept = any("ROUTED" in line for line in blocks[name])
        if kept and not mode:
            sys.exit(f"net {name} still has wiring in {edited_path}")
        if mode and not kept:
            sys.exit(f"net {name} has no wiring to keep in {edited_path}")
        if not any("ROUTED" in line for line in routed_blocks[name]):
            sys.exit(f"net {name} has no wiring in {routed_path}")
        if pins_of(blocks[name]) != pins_of(routed_blocks[name]):
            sys.exit(f"net {name} has other pins in {routed_path}")
        if not mode:
            blocks[name] = routed_blocks[name]
            continue

        # The branch's paths follow the kept ones as further NEW paths of the same statement
        head, wiring = wiring_of(name, blocks[name], edited_path)
        _, branch = wiring_of(name, routed_blocks[name], routed_path)
        last = wiring[-1].rstrip()[:-1].rstrip() + "\n"
        first = branch[0].replace("+ ROUTED ", "NEW ", 1)
        blocks[name] = head + wiring[:-1] + [last, first] + branch[1:]

    with open(out_path, "w") as handle:
        handle.writelines(edited[:start + 1])
        for name in order:
            handle.writelines(blocks[name])
        handle.writelines(edited[end:])
    branched = sum(1 for row in rows if row[1:])
    print(f"{len(rows)} nets spliced into {out_path}, {branched} kept with a branch added")


if __name__ == "__main__":
    main()
