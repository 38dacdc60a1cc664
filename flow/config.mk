# Cuprite-PLE, ASAP7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = cuprite_ple
export DESIGN_NICKNAME = cuprite_ple
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export LANES ?= 6
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# The stage scripts read the SDC again after ORFS has dropped SDC_FILE.
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/shift.sdc
export PROJECT_FLOW_DIR = $(PROJECT_DIR)/flow

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# libraries
# LVT comes first, so flops and clock buffers are LVT and SLVT is left for
# repair to use on the worst paths.
export ASAP7_USE_VT = LVT SLVT

# The SDC's port drivers are RVT buffers. Their views are loaded at both
# corners and the cells are barred from use.
RVT_DRIVERS_SLOW = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
RVT_DRIVERS_FAST = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(RVT_DRIVERS_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(RVT_DRIVERS_FAST)

# synthesis
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
# The stock full and half adder map is slower than what ABC builds from
# gates at this clock.
export ADDER_MAP_FILE =

# floorplan
# The outline comes from the first synthesis at LANES = 6 and stays fixed.
# It was sized for 8,060 um2 of scan-netlist cells; the scan netlist came out
# at 7,971 um2 (taps left out), which gives 55.7%.
#   macros          4 x 16.72 x 42 + 2 x 16.72 x 84 = 5,618 um2
#   core at 56%     (8,060 + 5,618) / 0.56 = 24,425 um2
#   height          sqrt(24,425 / 1.4) = 132.08, rounded to 489 rows of 0.27 = 132.03 um
#   width           1.4 x 132.03 = 184.842 um, which is 3,423 sites of 0.054
#   utilization     (7,971 + 5,618) / (184.842 x 132.03) = 55.7%
export CORE_WIDTH = 184.842
export CORE_HEIGHT = 132.03

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62

# repair
# Setup keeps 10 ps, because the worst path read 5.6 ps worse after
# extraction than at global routing (run 005).
export SETUP_SLACK_MARGIN = 10
# Hold keeps 10 ps over the 8 ps uncertainty at the fast corner, for the
# change from placement estimates to extracted wires and for a flat top.
export HOLD_SLACK_MARGIN = 10
