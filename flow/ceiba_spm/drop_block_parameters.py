"""Remove the parameter list that the slang front end writes on black-box instances.

slang records the local parameters of a black-boxed module as if they were
overrides, and OpenSTA's Verilog reader stops at them. The partition takes no
parameters, so the list carries nothing.
"""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pattern = re.compile(r"^(\s*spm_bank) #\(\n(?:\s*\.\w+\([^)]*\),?\n)+\s*\)", re.MULTILINE)
text = pattern.sub(r"\1", text)
if re.search(r"^\s*spm_bank #\(", text, re.MULTILINE):
    sys.exit("a parameter list on spm_bank is left that this script does not read")
open(target, "w").write(text)
