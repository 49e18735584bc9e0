import os
import sys

RTL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "rtl")


def change(case, name, replacements, output):
    """Writes output/name, the RTL file with each (old, new) replaced where old occurs exactly once."""
    with open(os.path.join(RTL, name)) as handle:
        text = handle.read()
    for old, new in replacements:
        if text.count(old) != 1:
            sys.exit(f"{case}: '{old}' is not in rtl/{name} exactly once")
        text = text.replace(old, new)
    os.makedirs(output, exist_ok=True)
    with open(os.path.join(output, name), "w") as handle:
        handle.write(text)
    print(f"{case}: rtl/{name} changed in {len(replacements)} places")
