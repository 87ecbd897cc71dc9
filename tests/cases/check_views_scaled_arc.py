# Bad input for make check-views: the clock-to-output table of mac_valid0 in
# every Liberty view scaled by 1.1, as a model written from other parasitics
# would be.
import re


def edit(name, text):
    if not name.endswith(".lib"):
        return text
    pin = re.search(r'^\s*pin\("mac_valid0"\) \{\n.*?^\s*\}\n(?=\s*pin\()', text, re.M | re.S)
    values = re.compile(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)"')

    def scale(match):
        scaled = ",".join(f"{float(value) * 1.1:.5f}" for value in match.group(2).split(","))
        return f'{match.group(1)}{scaled}"'

    return text[:pin.start()] + values.sub(scale, pin.group(0)) + text[pin.end():]
