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
# The engine is a hardened block, given as a stub of its ports.
export SYNTH_BLACKBOXES = idwt_engine
# The stock adder map (FAx1, HAxp5) gives slow arithmetic in ASAP7, so it is
# off, and only the liberty-aware ABC pass maps the logic, for 943 ps.
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Every module keeps its hierarchy, so that equal registers of different
# lanes or channels are not merged and cells keep their module's name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Registers keep their RTL encoding and their own flip-flops, so that
# sign-off can pair them with the RTL's.
export SYNTH_CANONICALIZE_TCL = $(IDWT_ROOT)/flow/scripts/synth_registers.tcl
