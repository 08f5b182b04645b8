# ---------------------------------------------------------------------------
# forward_arc.py : make each clock lane a clock feed-through in the view
# ---------------------------------------------------------------------------
# write_timing_model models a lane's output thru_clk_out[k] as an output
# launched by the lane's clock at thru_clk_in[k] (rising_edge and
# falling_edge arcs), so a top that reads the view never propagates core_clk
# into the next partition. The two edge arcs are folded into one
# positive-unate combinational arc: rise from the rising edge's table, fall
# from the falling edge's. Every lane found is folded; a view with no lane,
# or a lane without both edge arcs, stops the script.
import re
import sys

path = sys.argv[1]
text = open(path).read()

lanes = sorted(int(k) for k in re.findall(r'pin\("thru_clk_out\[(\d+)\]"\)', text))
if not lanes:
    sys.exit(f"forward_arc: no pin thru_clk_out[k] in {path}")
if lanes != list(range(len(lanes))):
    sys.exit(f"forward_arc: clock lanes {lanes} in {path} are not numbered from 0")


def pin_span(text, name):
    start = text.find(f'pin("{name}")')
    if start < 0:
        sys.exit(f"forward_arc: no pin {name} in {path}")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return start, position + 1
    sys.exit(f"forward_arc: pin {name} in {path} is not closed")


def timing_group(pin, source, kind, name):
    match = re.search(r'timing\(\) \{\s*related_pin : "' + re.escape(source) + r'";\s*timing_type : ' + kind
                      + r';(.*?)\n      \}\n', pin, re.S)
    if not match:
        sys.exit(f"forward_arc: no {kind} arc from {source} on {name} in {path}")
    return match.group(1)


def table(body, name):
    match = re.search(r"(" + name + r"\(\w+\) \{.*?\})", body, re.S)
    if not match:
        sys.exit(f"forward_arc: no {name} table in {path}")
    return match.group(1)


for k in lanes:
    name, source = f"thru_clk_out[{k}]", f"thru_clk_in[{k}]"
    start, end = pin_span(text, name)
    pin = text[start:end]
    rising = timing_group(pin, source, "rising_edge", name)
    falling = timing_group(pin, source, "falling_edge", name)
    tables = [table(rising, "cell_rise"), table(rising, "rise_transition"),
              table(falling, "cell_fall"), table(falling, "fall_transition")]
    arc = ('      timing() {\n        related_pin : "' + source + '";\n        timing_sense : positive_unate;\n'
           '        timing_type : combinational;\n        ' + "\n        ".join(tables) + "\n      }\n")
    header = pin[:pin.index("timing()")]
    new_pin = header.rstrip(" ") + arc + "    }"
    text = text[:start] + new_pin + text[end:]
    print(f"forward_arc: {name} folded into a combinational arc from {source}")

open(path, "w").write(text)
