#!/usr/bin/env python3
# Bad input for scripts/check_sram_controls: the window table's write enable flop takes the trace reset.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flop = re.search(r"(sg13g2_dfrbpq_\d \\u_spectrum\.u_window\.win_write\S* +\(.*?\.RESET_B\()([^)]*)(\))", text, re.S)
donor = re.search(r"sg13g2_dfrbpq_\d \\u_trace\.trc_out\[0\]\S* +\(.*?\.RESET_B\(([^)]*)\)", text, re.S)
if not flop or not donor:
    sys.exit("sram_control_async_reset: window write flop or trace flop not found")
text = text[:flop.start(2)] + donor.group(1) + text[flop.end(2):]
open(target, "w").write(text)
print("RESET_B of u_spectrum.u_window.win_write now %s" % donor.group(1).strip())
