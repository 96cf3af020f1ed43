import re
import sys

TOP_CELL = re.compile(r"^(clk_port_buffer|clock_trunk.*|clock_balance\d+)$")
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
SRAM_SIZE = (479.78, 397.5)


def main(def_path, svg_path):
    text = open(def_path).read()
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        sys.exit(f"clock picture: no DIEAREA in {def_path}")
    width, height = int(die.group(3)) / 1000, int(die.group(4)) / 1000

    components = text.split("\nCOMPONENTS", 1)[1].split("\nEND COMPONENTS", 1)[0]
    places = {}
    masters = {}
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            components):
        places[name] = (int(x) / 1000, int(y) / 1000)
        masters[name] = (master, orient)

    pins = text.split("\nPINS", 1)[1].split("\nEND PINS", 1)[0]
    clock_pin = re.search(r"-\s+clk\s+\+\s+NET\s+clk\b.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pins, re.S)
    if not clock_pin:
        sys.exit(f"clock picture: no placed clk pin in {def_path}")
    pin_place = (int(clock_pin.group(1)) / 1000, int(clock_pin.group(2)) / 1000)

    nets = text.split("\nNETS", 1)[1].split("\nEND NETS", 1)[0]
    driven = {}
    for block in re.split(r"\n\s*-\s+", nets)[1:]:
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+ ROUTED", 1)[0])
        driver = None
        loads = []
        for inst, pin in connections:
            if inst == "PIN" and pin == "clk":
                driver = "PIN"
            elif pin in ("X", "Y"):
                driver = inst
            elif inst != "PIN":
                loads.append(inst)
        if driver is not None:
            driven[driver] = loads

    # From the pin through the port buffer, the trunk and the delay stages ahead of the taps
    lines = []
    taps = set()
    queue = ["PIN"]
    while queue:
        driver = queue.pop()
        start = pin_place if driver == "PIN" else places[driver]
        for inst in driven.get(driver, []):
            if inst.startswith("clock_tap_"):
                taps.add(inst)
            elif not TOP_CELL.match(inst):
                continue
            else:
                queue.append(inst)
            lines.append((start, places[inst]))
    if not taps:
        sys.exit(f"clock picture: no clock_tap cells on the trunk in {def_path}")

    def point(place):
        return place[0], height - place[1]

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">',
           f'<rect x="0" y="0" width="{width:.0f}" height="{height:.0f}" fill="white" stroke="black" stroke-width="4"/>']
    for name, (master, orient) in masters.items():
        if master == SRAM:
            w, h = SRAM_SIZE
            x, y = places[name]
            out.append(f'<rect x="{x:.0f}" y="{height - y - h:.0f}" width="{w:.0f}" height="{h:.0f}" '
                       'fill="#d8d8d8" stroke="#909090" stroke-width="3"/>')
    for start, end in lines:
        (x1, y1), (x2, y2) = point(start), point(end)
        out.append(f'<line x1="{x1:.0f}" y1="{y1:.0f}" x2="{x2:.0f}" y2="{y2:.0f}" stroke="#1f5fbf" stroke-width="6"/>')
    for name in sorted(taps):
        x, y = point(places[name])
        out.append(f'<circle cx="{x:.0f}" cy="{y:.0f}" r="18" fill="#d02020"/>')
    x, y = point(pin_place)
    out.append(f'<rect x="{x - 25:.0f}" y="{y - 25:.0f}" width="50" height="50" fill="black"/>')
    out.append("</svg>")
    open(svg_path, "w").write("\n".join(out) + "\n")
    print(f"clock picture: {len(lines)} trunk wires to {len(taps)} taps")


if __name__ == "__main__":
    main(*sys.argv[1:3])
