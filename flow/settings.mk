export DESIGN_NAME = como_rbf
# the sign-off level of this release, the 160 MHz grade
export SIGNOFF_LEVEL = como_rbf_160
# scope of the core in the flat netlist's instance names, which the derivative's wrapper sets
export INSTANCE_PREFIX =
# the FIR length nearest 32,000 placed cells with the spine under 25% of full-load power
export FIR_TAPS ?= 32
# the delay depth that the top sets, which the case generators and the derivative's own checks follow
export DELAY_SAMPLES = 2048
export NUM_CORES = 8

# kit
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
# the flow platform's technology LEF, which sign-off reads too (the kit's names other via rules)
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
export LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
# the fast corner for hold after the clock tree; the SRAM's fast view is characterized at -55 C
export FAST_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
export SDC_FILE = constraints/func.sdc
# each mode's constraints, as sign-off reads them
export MODE_SDC_FILES = func=constraints/func.sdc capture=constraints/capture.sdc shift=constraints/shift.sdc
export PLACE_SITE = CoreSite

# wires: the kit's extraction rules and cut resistances, which sign-off uses too, and layer values fitted
# to that extraction for the estimates before routing (flow/layer_rc.py, make layer_rc)
export RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export CUT_RESISTANCE = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
export LAYER_RC_TCL = flow/layer_rc.tcl
# sign-off reads the slow corner with the extracted capacitance scaled up by 12% and the fast one scaled down
export CORNER_CAPACITANCE_SCALE = slow 1.12 fast 0.88
export SCAN_FLOP = sg13g2_sdfrbpq_1
export MACRO_MASTER = RM_IHPSG13_1P_256x32_c2_bm_bist

# routing: TopMetal2 belongs to the chip grid
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal1
export IO_PLACER_V = Metal2

# floorplan
export CORE_UTILIZATION = 53
# the outline is frozen with the RTL of its derivation (below), and a later release's netlist may fill the same
# core above 53%: releases 2.1 and D4K 1.1 add 179 registers (the banks' line-state copies and the recursions'
# own flags) and the recursions' second rate adders, and fill it at 53.70% and 53.50%; at most one point over the
# target (the floorplan check judges it)
export CORE_UTILIZATION_FROZEN_MAX ?= 54
export MACRO_PLACE_HALO = 10 10

# placement: the cells fill 0.49 of the free rows after timing repair, so 0.60 leaves room to spread
export PLACE_DENSITY = 0.60
# tied pins: up to the kit's fanout limit on one tie cell, within 40 um along a macro's pin row
export TIE_GROUP = 8
export TIE_SPAN = 40

# spare cells: clusters on a grid of 4 x 5 over each pair of banks and 3 x 6 over the spine, and one beside
# each bank controller (flow/spares.py); no point of a grid is more than 145 um from its cluster
export SPARE_SPREAD = 4 5 3 6

# scan: one chain for each bank
export SCAN_CHAINS = 8

# outline from the synthesized netlist at FIR_TAPS = 32, frozen with the RTL (flow/outline.py)
#   standard cells 904645 um2 in 46449 cells, of which 11555 flops
#     counted as scan flops (48.99 -> 63.50 um2): 1072368 um2
#   macros 8 x 416.64 x 118.78 um = 395908 um2
#   core at least (1072368 + 395908) / 0.53 = 2770332 um2
#   die 2:1 with margins of 11.52 um (x) and 11.34 um (y): 310 rows of 3.78 um,
#   core 2365.92 x 1171.80 um
#   = 2772385 um2, utilization 52.96%
export CORE_AREA = 11.52 11.34 2377.44 1183.14
export DIE_AREA = 0 0 2388.96 1194.48

# grid from the full-load standard-cell power of 50.8 mW at the slow corner (flow/grid.py)
#   3 x the mean current density over 2376477 um2 of cell rows: 59.38 nA/um2
#   rail of 0.307 ohm/um feeding 7.56 um, via stack of 24 ohm
#   half of the 3% drop (16.2 mV) allows straps 706 um apart;
#   two straps of each net over every macro (416.64 um) allow 208 um;
#   pitch 205.20 um on the TopMetal1 track pair, rail drop 2.94 mV
export PDN_STRAP_PITCH = 205.20
export PDN_STRAP_WIDTH = 4.0
export PDN_STRIPE_WIDTH = 2.0
export PDN_MACRO_STRIPE_PITCH = 20.0

# clock tree: buffers of the trunk and branches, repeaters every 400 um of branch; leaves of 2 and
# up keep register clock edges sharp. The skew bound keeps the tree from spending skew on timing. At
# 0.1 ns the builder padded the short branches with delay buffers above their gates, which run in every
# cycle; at 0.25 ns the tree comes out at 0.16 ns with 400 fewer buffers, and hold repair at the fast
# corner closes the gated branches (run 012).
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export MACRO_CLOCK_PIN = A_CLK
export CLOCK_TRUNK_CELL = sg13g2_buf_16
export CLOCK_BRANCH_CELL = sg13g2_buf_8
export CLOCK_LEAF_CELLS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CLOCK_MAX_SKEW = 0.25
export CLOCK_REPEATER_DISTANCE = 400
# shared units of few or free-running registers on one tap (run 023: their six taps drew about 0.8 mW of
# clock buffers for 350 registers, most of it in chains that pad them to the banks' latency)
export CLOCK_SHARED_TAP_UNITS = u_line u_bitstream u_memtest u_reset u_sum u_cic
# each SRAM clock hangs on its bank gate through one buffer, so that it leads the bank's registers. The
# one-cycle read leaves about 1.1 ns from A_DOUT into the read-data register, which needs a lead of at
# least 0.7 ns at the slow corner (the layout figures judge it)
export SRAM_CLOCK_LEAD = 0.7

# repair after the tree: the final extraction and timing read as sign-off's, within 12 ps in setup and 2 ps in
# hold (run 009), and the estimates at global route read setup 0.29 ns worse and hold 0.02 ns better than that
# extraction. Setup needs no margin for the wires, and 0.05 ns covers the flow's difference from sign-off.
# Hold loses 0.02 ns from global route to the end; a margin of 0.1 ns keeps about 0.08 ns at sign-off for the port
# paths, whose hold the chip's clock tree to the slices spends too
export SETUP_MARGIN = 0.05
export HOLD_MARGIN = 0.1
# a buffer at each input that reaches more than registers and buffers
export PORT_BUFFER_CELL = sg13g2_buf_4
export PORT_BUFFER_PATTERN = sg13g2_buf_*

# global route: capacity kept back on each layer, and antenna diodes with a margin for detailed routing
export ROUTING_LAYER_ADJUSTMENTS = Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 10

# fill cells only, no decap cells, which break the Metal1 spacing rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# metal fill for the kit's density rules from the flow platform's fill rules; TopMetal2 is filled with the chip
# grid. The platform keeps 1.0 um from wires and 1.2 um between shapes of 2 by 5 um, which left Metal1 to Metal5
# at 21 to 32%. The kit allows fill 1 um wide, 0.42 um from wires and from other fill, so Metal1 to Metal5 take
# shapes of 1 to 5 um, 0.45 um from wires and 0.5 um apart. Sides in steps of 0.5 to 1 um fill the gaps between
# wires better than 1, 2, 3.5 and 5 um did, which left Metal2 at 34.63% of the die at release 2.0 (run 019)
export FILL_CONFIG = $(PLATFORM_DIR)/fill.json
export FILL_FREE_LAYERS = TopMetal2
export FILL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
export FILL_SIZES = 5.0 4.0 3.0 2.5 2.0 1.5 1.0
export FILL_SPACE = 0.5
export FILL_WIRE_SPACE = 0.45

# layouts of the cells and the SRAM for the GDS
export GDS_FILES = $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(KIT_DIR)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
export GDS_ALLOW_EMPTY = RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr)

# power and layout targets
export POWER_FULL_LOAD_MAX_MW = 46.5
export POWER_QUARTER_MAX_PCT = 44.0
export POWER_SPINE_MAX_PCT = 24.0
export POWER_IDLE_MAX_PCT = 15
export LAYOUT_PLACED_CELLS_MAX = 64050
export LAYOUT_SETUP_MIN_NS = 0.20
