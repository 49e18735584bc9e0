#!/usr/bin/env python3
# Bad input for scripts/check_presetn_crossing: the transfer's wait flop takes the clear of PREADY, as the
# launch of a core access did before presetn reached it only at pclk edges.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flop = re.search(r"(sg13g2_dfrbpq_\d \\u_apb\.access_wait\S* +\(.*?\.RESET_B\()([^)]*)(\))", text, re.S)
donor = re.search(r"sg13g2_dfrbpq_\d \\u_apb\.apb_pready\S* +\(.*?\.RESET_B\(([^)]*)\)", text, re.S)
if not flop or not donor:
    sys.exit("presetn_clear_on_launch: wait flop or PREADY flop not found")
text = text[:flop.start(2)] + donor.group(1) + text[flop.end(2):]
open(target, "w").write(text)
print("RESET_B of u_apb.access_wait now %s" % donor.group(1).strip())
