#!/usr/bin/env python3
import sys
from pathlib import Path

# The two mutants that the locked bench lets through in the new arbiter, as
# sign-off's mutant check draws them
MUTANTS = {
    "group_kept": [
        ("(kept_group[u] != slot_q[v].group)", "1'b1", 0),
    ],
    "pointer_bit4": [
        ("  endfunction\n\n  logic [NUM_UNITS-1:0][1:0]           kept_group;",
         "  endfunction\n\n  function automatic logic served_before_stuck(logic [NUM_UNITS-1:0] above, int v, int u);\n"
         "    logic [NUM_UNITS-1:0] stuck;\n    stuck = above | NUM_UNITS'(16);\n"
         "    return (above[v] & !above[u]) | ((stuck[v] == stuck[u]) & (v < u));\n  endfunction\n\n"
         "  logic [NUM_UNITS-1:0][1:0]           kept_group;", 0),
        ("& served_before(above_last_q[kept_group[u]], v, u)));",
         "& served_before_stuck(above_last_q[kept_group[u]], v, u)));", 0),
    ],
}


def main():
    source, name, target = sys.argv[1], sys.argv[2], sys.argv[3]
    text = Path(source).read_text()
    for old, new, _ in MUTANTS[name]:
        if text.count(old) != 1:
            sys.exit(f"mutate.py: '{old[:40]}' is not found exactly once in {source}")
        text = text.replace(old, new)
    Path(target).write_text(text)


if __name__ == "__main__":
    main()
