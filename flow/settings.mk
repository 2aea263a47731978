export DESIGN_NAME = como_rbf
# the FIR length nearest 32,000 placed cells with the spine under 25% of full-load power
export FIR_TAPS ?= 32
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
export SDC_FILE = constraints/func.sdc
export PLACE_SITE = CoreSite
export SCAN_FLOP = sg13g2_sdfrbpq_1
export MACRO_MASTER = RM_IHPSG13_1P_256x32_c2_bm_bist

# routing: TopMetal2 belongs to the chip grid
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal1
export IO_PLACER_V = Metal2

# floorplan
export CORE_UTILIZATION = 53
export MACRO_PLACE_HALO = 10 10

# placement: the cells fill 0.49 of the free rows after timing repair, so 0.60 leaves room to spread
export PLACE_DENSITY = 0.60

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

# grid from a full-load power of 22.2 mW (flow/grid.py)
#   3 x the mean current density over 2376477 um2 of cell rows: 25.95 nA/um2
#   rail of 0.307 ohm/um feeding 7.56 um, via stack of 24 ohm
#   half of the 3% drop (16.2 mV) allows straps 1187 um apart;
#   two straps of each net over every macro (416.64 um) allow 208 um;
#   pitch 205.20 um on the TopMetal1 track pair, rail drop 1.28 mV
export PDN_STRAP_PITCH = 205.20
export PDN_STRAP_WIDTH = 4.0
export PDN_STRIPE_WIDTH = 2.0
export PDN_MACRO_STRIPE_PITCH = 20.0
