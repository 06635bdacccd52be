# Mythen-GDC flow settings

# design
export DESIGN_NAME = mythen_gdc
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export FUNC_SDC = flow/constraints/func.sdc
export SHIFT_SDC = flow/constraints/shift.sdc
export NUM_CORES = 8

# synthesis
export SYNTH_VT = RVT LVT

# floorplan
# The outline is frozen with the RTL. Each polygon lists its corners as x y pairs in um.
# DIE_AREA, CORE_AREA and the bump offsets are written by scripts/outline.py size.
export DIE_AREA = 0 0 275.4 0 275.4 85.86 137.7 85.86 137.7 171.72 0 171.72
export CORE_AREA = 2.16 2.16 273.24 2.16 273.24 83.7 135.54 83.7 135.54 169.56 2.16 169.56
export CORE_MARGIN = 2.16
export MACRO_CHANNEL = 16.2
export MACRO_STACK_GAP = 5.4
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PIN_STRIP = 2.16
export MACRO_PIN_STRIP_DENSITY = 40
export TAP_DISTANCE = 25
export BUMP_PITCH = 50
export BUMP_OFFSET_X = 18
export BUMP_OFFSET_Y = 11.5
export BUMP_STRAP_PITCH = 5
export BUMP_STRAP_OFFSET = 6.25

# scan
export SCAN_CHAINS = 8

# placement
export PLACE_DENSITY = 0.66
export PLACE_SEED = 1
export REPAIR_SLVT = 1
# Setup repair aims 20 ps past the period at every stage, since sign-off reads slow
# corner paths a few ps apart from the flow, and a margin of 0 left a wall of ends within
# 20 ps of the limit.
export REPAIR_SETUP_MARGIN = 20
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree
export CTS_MAX_SKEW = 30
# Hold repair keeps 4 ps on the clock tree's placement estimates, for their error against
# extraction, and 2 ps in the ECO on extracted wires, for the nets that it routes again.
# A margin of 0 or more also pads ends that meet it narrowly, so the global route stage,
# whose misses the ECO takes up, repairs with one just under 0.
export CTS_HOLD_MARGIN = 4
export ROUTE_HOLD_MARGIN = -0.01
export HOLD_MARGIN = 2
# Slew repair keeps 10% of each limit in hand for the difference between estimated and extracted wires.
export SLEW_MARGIN = 10

# routing
# Detailed routing starts only if global routing leaves setup within 2% of the period.
export ROUTE_SETUP_FLOOR = -18

# release 2.1: the vertex table's macro clock gates, an ECO on the routed layout of release 2.0
# The gate replaces the two buffers that clocked each macro alone, and takes its clock from
# the net above them (the tap, two buffers up from the macro's clock pin). An ICGx4 drives
# the macro's 25 fF clock pin in about 35 ps at FF, against about 39 ps for the chain.
export GATE_ECO_CELL = ICGx6p67DC_ASAP7_75t_L
export GATE_ECO_TAP_LEVEL = 2

# release 2.2: a clock gate for each port of the three two-port macros, an ECO on the routed
# layout of release 2.1. Each gate replaces the buffers that clocked only its macro and takes
# its clock from the net above them. The cell is chosen from the arrival table of the kit's
# strong gates (run record of the port gate cell).
export PORT_ECO_CELL = ICGx8DC_ASAP7_75t_L
export PORT_ECO_TAP_UP = u_ingress=1
# The ECO's setup floor at SS: 5 ps below release 2.1's worst setup (+36.1 ps, run r58).
# Every gate enable, and the read path and input pins of each gated macro, keep it.
export PORT_ECO_SETUP_FLOOR = 31.1
