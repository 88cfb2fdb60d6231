# expect: mismatch chain
# The scan enable of one flop is tied low, so in shift it takes its
# functional input and the chain trace alone cannot see the fault.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flops = list(re.finditer(r"sky130_fd_sc_hd__sdf\w+\s+(\S+)\s*\((.*?)\);", text, re.S))
flop = flops[len(flops) // 2]
start = flop.start() + flop.group(0).index(".SCE(")
end = text.index(")", start)
text = text[:start] + ".SCE(1'b0" + text[end:]
print(f"fault: SCE of {flop.group(1)} tied low")
open(target, "w").write(text)
