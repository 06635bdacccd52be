#!/usr/bin/env python3
# Parasitics of the ingress buffer pair case

import sys

SPEF = """*SPEF "IEEE 1481-1998"
*DESIGN "power_ingress_pair"
*DATE ""
*VENDOR ""
*PROGRAM "tests/cases/checks/write_power_ingress_pair_spef.py"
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

*D_NET clk 0.004
*CONN
*P clk I
*I u_stage_0:CLK I
*I u_stage_1:CLK I
*I u_read_gate:CLK I
*I u_write_gate:CLK I
*CAP
1 clk 0.004
*END

*D_NET read_clk 0.001
*CONN
*I u_read_gate:GCLK O
*CAP
1 read_clk 0.001
*END

*D_NET write_clk 0.001
*CONN
*I u_write_gate:GCLK O
*CAP
1 write_clk 0.001
*END
"""


def main(path):
    with open(path, "w") as handle:
        handle.write(SPEF)
    print(f"wrote {path}")


if __name__ == "__main__":
    main(sys.argv[1])
