#!/usr/bin/env python3
"""Run-time copy of the cell LEF with the contact that the set flops' SET_B pin lacks.

The GDS of sky130_fd_sc_hd__sdfstp_1, _2 and _4 has a contact (mcon) on the first li1 port of
SET_B, at 6.64 to 6.81 um by 1.445 to 1.615 um, which the LEF leaves out. The router then drops
its own contact 0.13 um beside it, and the two merge into one longer than the 0.17 um that rule
ct.1_b allows (30 markers in run T12's sign-off).
"""
import sys

CELLS = ("sky130_fd_sc_hd__sdfstp_1", "sky130_fd_sc_hd__sdfstp_2", "sky130_fd_sc_hd__sdfstp_4")
PORT_SHAPE = "RECT 6.640000 1.445000 7.065000 1.765000 ;"
CONTACT = "      LAYER mcon ;\n        RECT 6.640000 1.445000 6.810000 1.615000 ;\n"


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: cell_lef.py SOURCE.lef TARGET.lef")
    lines = open(sys.argv[1]).read().splitlines(keepends=True)
    out = []
    macro = None
    pin = None
    patched = set()
    for line in lines:
        fields = line.split()
        if fields[:1] == ["MACRO"]:
            macro = fields[1]
        elif fields[:1] == ["PIN"]:
            pin = fields[1]
        out.append(line)
        if macro in CELLS and pin == "SET_B" and line.strip() == PORT_SHAPE:
            if macro in patched:
                raise SystemExit(f"cell_lef: {macro} SET_B has the port shape twice")
            out.append(CONTACT)
            patched.add(macro)
    missing = sorted(set(CELLS) - patched)
    if missing:
        raise SystemExit(f"cell_lef: SET_B port shape not found in {', '.join(missing)}")
    with open(sys.argv[2], "w") as handle:
        handle.writelines(out)
    print(f"cell_lef: contact added to SET_B of {len(patched)} cells")


if __name__ == "__main__":
    main()
