# Mesite-DBE flow settings

export DESIGN_NAME     = mesite_dbe
export DESIGN_NICKNAME = mesite_dbe
export PLATFORM        = asap7

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(DESIGN_SOURCES)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/func.sdc

# Macros
MACROS                 = fakeram_256x64 fakeram7_64x256 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Threshold voltages
# LVT comes first, so flops and clock buffers are LVT. RVT stays in for the
# repair's threshold swaps on paths with slack to spare.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
# The stock adder map (FAx1, HAxp5) and the ABC pass inside synth leave
# multipliers too slow for the core clock: map adders through ABC instead.
export CORNER                 = WC
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_MEMORY_MAX_BITS  = 4096
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_canonicalize.tcl

# Timing corners for the later stages
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# Floorplan
export CORE_UTILIZATION = 50
export CORE_ASPECT      = 1.6

# Placement
export PLACE_DENSITY = 0.60
