# Bad input for make check-views: rx_valid's pin moved 0.84 um north in the
# LEF, one track of Metal3, so it no longer lies on its GDS pin shape.
import re


def edit(name, text):
    if name != "dsrx.lef":
        return text
    pin = re.search(r"^  PIN rx_valid\n.*?^  END rx_valid\n", text, re.M | re.S)
    rect = re.compile(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")

    def move(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        return f"RECT  {x1:g} {y1 + 0.84:g} {x2:g} {y2 + 0.84:g}"

    moved = rect.sub(move, pin.group(0), count=1)
    return text[:pin.start()] + moved + text[pin.end():]
