#!/usr/bin/env python3
# Bad input for scripts/check_held_access: the window table's write data bit 2 takes the live fit length
# register in place of the held access, as a core access that reads pclk registers around its handshake.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flop = re.search(r"(\\u_spectrum\.u_window\.win_data_in\[2\]\S* +\(.*?\.D\()([^)]*)(\))", text, re.S)
if not flop or "held_data[2]" not in flop.group(2) or "\\u_apb.fit_length[0] " not in text:
    sys.exit("held_access_live_register: window data flop on the held access, or the fit length register, not found")
text = text[:flop.start(2)] + "\\u_apb.fit_length[0] " + text[flop.end(2):]
open(target, "w").write(text)
print("D of u_spectrum.u_window.win_data_in[2] now u_apb.fit_length[0]")
