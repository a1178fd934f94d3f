# ijiraq_idwt synthesis settings for ORFS

export DESIGN_NAME = ijiraq_idwt
export PLATFORM = asap7
export VERILOG_FILES = $(IDWT_RTL)
export SDC_FILE = $(IDWT_ROOT)/flow/sdc/ijiraq_idwt.sdc

# Libraries
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# Synthesis
# The engine is a hardened block, read from its RTL for its ports only.
export SYNTH_BLACKBOXES = idwt_engine
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
