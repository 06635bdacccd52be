#!/usr/bin/env python3
# Parasitics of the ungated shift register

import sys

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "power_ungated"
*DATE ""
*VENDOR ""
*PROGRAM "tests/cases/checks/write_power_ungated_spef.py"
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk I
d I
q O
"""


def main(path):
    # give the clock net 2 fF over its four flops
    lines = [HEADER, "*D_NET clk 0.002", "*CONN", "*P clk I"]
    lines += [f"*I u_stage_{stage}:CLK I" for stage in range(4)]
    lines += ["*CAP", "1 clk 0.002", "*END", ""]
    with open(path, "w") as spef:
        spef.write("\n".join(lines))
    print(f"wrote {path}")


if __name__ == "__main__":
    main(sys.argv[1])
