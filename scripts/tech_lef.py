#!/usr/bin/env python3
"""Write the run-time copy of the ASAP7 technology LEF that the flow's stages read.

The kit's LEF gives M1 no end-of-line rule and gives M2 and M3 an end-of-line spacing of 18 nm,
while the ASAP7 design rule manual (M1.S.2, M2.S.2, M3.S.2) asks 25 nm between an edge of 36 nm
or less and an edge over 36 nm. The copy adds to M1, M2 and M3 the rule

    SPACING 0.025 ENDOFLINE 0.037 WITHIN 0.0 ;

so that the router keeps 25 nm in front of every edge shorter than 37 nm: a via's pad that
juts from a cell pin, and the jogs of the supply grid's via stacks. Nothing else changes. The
copy is written under build/ only; every expected line must be found exactly once, or the
script fails.
"""

import sys
from pathlib import Path

RULE = " SPACING 0.025 ENDOFLINE 0.037 WITHIN 0.0 ;"

# (layer, text in the kit's LEF, text in the copy)
EDITS = [
    ("M1",
     ' PROPERTY LEF58_EOLKEEPOUT "EOLKEEPOUT 0.01825',
     ' PROPERTY LEF58_SPACING "' + RULE + ' " ;\n\n PROPERTY LEF58_EOLKEEPOUT "EOLKEEPOUT 0.01825'),
    ("M2",
     ' " SPACING 0.018 ENDOFLINE 0.025 WITHIN 0.02 ENDTOEND 0.031\n PARALLELEDGE 0.025 WITHIN 0.02 ; " ;',
     ' " SPACING 0.018 ENDOFLINE 0.025 WITHIN 0.02 ENDTOEND 0.031\n PARALLELEDGE 0.025 WITHIN 0.02 ;'
     + RULE + ' " ;'),
    ("M3",
     ' " SPACING 0.018 ENDOFLINE 0.025 WITHIN 0.0125 ENDTOEND 0.031\n PARALLELEDGE 0.025 WITHIN 0.02 ; " ;',
     ' " SPACING 0.018 ENDOFLINE 0.025 WITHIN 0.0125 ENDTOEND 0.031\n PARALLELEDGE 0.025 WITHIN 0.02 ;'
     + RULE + ' " ;'),
]


def layer_text(text, layer):
    start = text.find(f"\nLAYER {layer}\n")
    end = text.find(f"\nEND {layer}\n", start)
    if start < 0 or end < 0:
        sys.exit(f"tech_lef: layer {layer} not found")
    return start, end


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: tech_lef.py KIT_LEF COPY")
    text = Path(sys.argv[1]).read_text()
    for layer, old, new in EDITS:
        start, end = layer_text(text, layer)
        body = text[start:end]
        if body.count(old) != 1 or text.count(old) != 1:
            sys.exit(f"tech_lef: the expected rule text of {layer} is not in {sys.argv[1]} exactly once")
        text = text[:start] + body.replace(old, new) + text[end:]
    out = Path(sys.argv[2])
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
