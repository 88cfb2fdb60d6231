# expect: breaks after
# The scan data input of one flop is tied low, so its chain ends one flop
# before it and the rest of that chain is on no chain.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flops = list(re.finditer(r"sky130_fd_sc_hd__sdf\w+\s+(\S+)\s*\((.*?)\);", text, re.S))
flop = flops[len(flops) // 3]
start = flop.start() + flop.group(0).index(".SCD(")
end = text.index(")", start)
text = text[:start] + ".SCD(1'b0" + text[end:]
print(f"fault: SCD of {flop.group(1)} tied low")
open(target, "w").write(text)
