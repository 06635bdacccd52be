#!/usr/bin/env python3
# Overfilled frozen core for the utilization check
import os

DIE = "( 0 0 ) ( 275400 0 ) ( 275400 85860 ) ( 137700 85860 ) ( 137700 171720 ) ( 0 171720 )"
BANK_WIDTH = 42000
BANK_HEIGHT = 16720

# place 34 banks on their side, 24 in the south band and 10 in the arm
banks = [(2160 + column * BANK_WIDTH, 2160 + row * BANK_HEIGHT) for row in range(4) for column in range(6)]
banks += [(2160 + column * BANK_WIDTH, 83700 + row * BANK_HEIGHT) for row in range(5) for column in range(2)]
flops = 843

lines = [
    "# Frozen L-shaped core filled to 72 percent, written by utilization_high.py",
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    "DESIGN utilization_high ;",
    "UNITS DISTANCE MICRONS 1000 ;",
    f"DIEAREA {DIE} ;",
    "ROW ROW_SOUTH asap7sc7p5t 2160 2160 N DO 5020 BY 302 STEP 54 270 ;",
    "ROW ROW_ARM asap7sc7p5t 2160 83700 N DO 2470 BY 318 STEP 54 270 ;",
    f"COMPONENTS {len(banks) + flops} ;",
]
for index, (x, y) in enumerate(banks):
    lines.append(f"    - u_bank_{index} fakeram_256x64 + FIXED ( {x} {y} ) E ;")
for index in range(flops):
    lines.append(f"    - u_flop_{index} SDFHx4_ASAP7_75t_R ;")
lines += ["END COMPONENTS", "END DESIGN"]

# write the DEF beside this script
path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "utilization_high.def")
with open(path, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"wrote {path}: {len(banks)} banks, {flops} flops")
