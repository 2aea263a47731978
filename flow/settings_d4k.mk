# the derivative D4K: release 2.0's flow with eight 512-row macros, in a build folder of its own
include flow/settings.mk

export DESIGN_NAME = como_rbf_d4k
export SIGNOFF_LEVEL = como_rbf_d4k
# the wrapper's instance of como_rbf, with which every instance name of the flat netlist starts
export INSTANCE_PREFIX = u_core.
export DELAY_SAMPLES = 4096
FLOW_DIR = build/flow_d4k
SIGNOFF_DIR = build/signoff_d4k
DECKS_DIR = build/signoff_d4k_decks
FUNCTION_DIR = build/signoff_d4k_function
EARLY_DIR = build/signoff_d4k_early
# the metal-only changes in eco/ are release 2.0's
ECO_CHANGES =

# kit: the 512x32 macro's views in place of the 256x32 one's
export ADDITIONAL_LEFS = $(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
export LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
export MACRO_MASTER = RM_IHPSG13_1P_512x32_c2_bm_bist
# release 2.0's constraints and the multicycle path of the two-cycle read
export SDC_FILE = constraints/func_d4k.sdc
export MODE_SDC_FILES = func=constraints/func_d4k.sdc capture=constraints/capture.sdc shift=constraints/shift.sdc

# outline from the synthesized netlist at FIR_TAPS = 32, frozen with the RTL (flow/outline.py)
#   standard cells 929508 um2 in 48345 cells, of which 11550 flops
#     counted as scan flops (48.99 -> 63.50 um2): 1097159 um2
#   macros 8 x 416.64 x 191.34 um = 637759 um2
#   core at least (1097159 + 637759) / 0.53 = 3273430 um2
#   die 2:1 with margins of 11.52 um (x) and 11.34 um (y): 337 rows of 3.78 um,
#   core 2569.92 x 1273.86 um
#   = 3273718 um2, utilization 53.00%
export CORE_AREA = 11.52 11.34 2581.44 1285.20
export DIE_AREA = 0 0 2593.08 1296.54

# spare cells: the spine is 843 um wide and 1274 um tall, where release 2.0's 3 x 6 grid would leave points
# 176 um from a cluster, so it takes 4 x 7 (139 um); the banks' 4 x 5 grids reach 139 um
export SPARE_SPREAD = 4 5 4 7

# grid from the full-load standard-cell power of 50.8 mW at the slow corner (flow/grid.py)
#   3 x the mean current density over 2635959 um2 of cell rows: 53.53 nA/um2
#   rail of 0.307 ohm/um feeding 7.56 um, via stack of 24 ohm
#   half of the 3% drop (16.2 mV) allows straps 756 um apart;
#   two straps of each net over every macro (416.64 um) allow 208 um;
#   pitch 205.20 um on the TopMetal1 track pair, rail drop 2.65 mV
export PDN_STRAP_PITCH = 205.20
export PDN_STRAP_WIDTH = 4.0
export PDN_STRIPE_WIDTH = 2.0
export PDN_MACRO_STRIPE_PITCH = 20.0

# clock tree: release 2.0's, each SRAM clock on its bank gate through one buffer beside the gate. The two-cycle
# read leaves over 5 ns from A_DOUT into the read-data register, so the read side needs no lead. The lead serves
# the SRAM's inputs, registered in the controller: their hold (0.76 ns on A_DIN at the slow corner and 0.30 ns at
# the fast one at the layout's slews) is met straight from the registers with the SRAM clock at least 0.6 ns
# ahead of the bank's registers at slow, which is about 0.24 ns at fast, where hold binds. Their setup of up to
# 0.97 ns keeps over 3.4 ns with the tap's lead of 0.75 to 0.81 ns.
export SRAM_CLOCK_LEAD = 0.6

# layouts of the cells and the SRAM for the GDS
export GDS_FILES = $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(KIT_DIR)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds
# the 512-row macro's layout leaves four more of its bit-kit cells empty, as the flow platform also allows
export GDS_ALLOW_EMPTY = RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# power and layout targets
export POWER_FULL_LOAD_MAX_MW = 47.6
export LAYOUT_PLACED_CELLS_MAX = 64670
