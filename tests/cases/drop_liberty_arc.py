#!/usr/bin/env python3
# deliberate test bug: the setup arc of if_req_ea[31] is taken out of the SS timing model
import sys


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"unbalanced group at character {start}")


path = sys.argv[1] if len(sys.argv) > 1 else "build/views/martos_tlb_ss.lib"
with open(path) as stream:
    text = stream.read()

pin = text.find('pin("if_req_ea[31]")')
if pin < 0:
    sys.exit(f"{path} has no pin if_req_ea[31]")
pin_end = group_end(text, pin)
setup = text.find("timing_type : setup_rising;", pin, pin_end)
if setup < 0:
    sys.exit(f"{path} has no setup arc on if_req_ea[31]")
timing = text.rfind("timing()", pin, setup)
start = text.rfind("\n", 0, timing) + 1
end = group_end(text, timing) + 1

with open(path, "w") as stream:
    stream.write(text[:start] + text[end:])
print(f"removed the setup arc of if_req_ea[31] from {path}")
