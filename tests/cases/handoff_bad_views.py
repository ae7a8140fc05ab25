#!/usr/bin/env python3
# Broken hand-off views

import re
import sys

mode = sys.argv[1]


def rewrite(path, change):
    with open(path) as handle:
        text = handle.read()
    new = change(text)
    if new == text:
        raise SystemExit(f"handoff_bad_views: {mode} changed nothing in {path}")
    with open(path, "w") as handle:
        handle.write(new)
    print(f"handoff_bad_views: {mode} written to {path}")


def pin_block(text, pin):
    start = text.index(f"  PIN {pin}\n")
    end = text.index(f"  END {pin}\n", start)
    return start, end


# Move one pin's rectangles up by a distance in um
if mode == "lef-move":
    pin, distance, path = sys.argv[2], float(sys.argv[3]), sys.argv[4]

    def move(text):
        start, end = pin_block(text, pin)
        block = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+)",
                       lambda m: f"RECT  {m[1]} {float(m[2]) + distance:.3f} {m[3]} {float(m[4]) + distance:.3f}",
                       text[start:end])
        return text[:start] + block + text[end:]
    rewrite(path, move)

# Move one pin's rectangles along the x axis by a distance in um
elif mode == "lef-shift":
    pin, distance, path = sys.argv[2], float(sys.argv[3]), sys.argv[4]

    def shift(text):
        start, end = pin_block(text, pin)
        block = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+)",
                       lambda m: f"RECT  {float(m[1]) + distance:.3f} {m[2]} {float(m[3]) + distance:.3f} {m[4]}",
                       text[start:end])
        return text[:start] + block + text[end:]
    rewrite(path, shift)

# Move one pin to the far edge of the outline, keeping its height
elif mode == "lef-edge":
    pin, path = sys.argv[2], sys.argv[3]

    def edge(text):
        width = float(re.search(r"SIZE (\S+) BY", text)[1])
        start, end = pin_block(text, pin)
        block = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+)",
                       lambda m: f"RECT  {width - (float(m[3]) - float(m[1])):.3f} {m[2]} {width:.3f} {m[4]}",
                       text[start:end])
        return text[:start] + block + text[end:]
    rewrite(path, edge)

# Add 1 ps to the group of input delays that holds disp_valid
elif mode == "sdc-value":
    path = sys.argv[2]

    def value(text):
        pattern = r"^(set_input_delay )(\S+)( -clock \[get_clocks \{clk\}\] -max .*\bdisp_valid\b.*)$"
        return re.sub(pattern, lambda m: f"{m[1]}{float(m[2]) + 1:.4f}{m[3]}", text, count=1, flags=re.M)
    rewrite(path, value)

# Source the sign-off installation's helper, as the flow's own SDC does
elif mode == "sdc-source":
    path = sys.argv[2]
    rewrite(path, lambda text: text.replace("\ncurrent_design", "\nsource /opt/signoff/sdc.tcl\ncurrent_design", 1))

# Raise the setup uncertainty of clk past what the ports leave
elif mode == "sdc-uncertainty":
    path, value = sys.argv[2], float(sys.argv[3])

    def uncertainty(text):
        pattern = r"^set_clock_uncertainty -setup \S+ clk$"
        return re.sub(pattern, f"set_clock_uncertainty -setup {value:.4f} clk", text, count=1, flags=re.M)
    rewrite(path, uncertainty)

# Copy a Liberty view under another library name
elif mode == "liberty-corner":
    source, name, path = sys.argv[2:5]
    with open(source) as handle:
        text = handle.read()
    text = re.sub(r'^library\s*\(\s*"?[^")]+"?\s*\)', f'library ("{name}")', text, count=1, flags=re.M)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"handoff_bad_views: {source} written to {path} as {name}")

else:
    raise SystemExit(f"handoff_bad_views: unknown mode {mode}")
