#!/usr/bin/env python3
# Wrong expectations for one scan chain

import re
import sys


def edit(text, table, chain, change):
    match = re.search(table + r" \[CHAINS\] = '\{([^}]*)\}", text)
    values = [value.strip() for value in match.group(1).split(",")]
    values[chain] = change(values[chain])
    return text[:match.start(1)] + ", ".join(values) + text[match.end(1):]


# Invert the polarity or change the length that the chain table gives one chain
mode, chain, path = sys.argv[1], int(sys.argv[2]), sys.argv[-1]
with open(path) as handle:
    text = handle.read()
if mode == "polarity":
    text = edit(text, "CHAIN_INVERTS", chain, lambda value: "0" if value == "1" else "1")
elif mode == "length":
    text = edit(text, "CHAIN_LENGTH", chain, lambda value: str(int(value) + int(sys.argv[3])))
else:
    raise SystemExit(f"unknown mode {mode}")
with open(path, "w") as handle:
    handle.write(text)
print(f"netsim_edit_chains: {mode} of chain {chain} changed in {path}", file=sys.stderr)
