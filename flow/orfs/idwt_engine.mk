# idwt_engine synthesis settings for ORFS

export DESIGN_NAME = idwt_engine
export PLATFORM = asap7
export VERILOG_FILES = $(IDWT_RTL)
export SDC_FILE = $(IDWT_ROOT)/flow/sdc/idwt_engine.sdc

# Libraries
# Synthesis maps at the slow corner. LVT comes first, so flops and clock
# buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis
# The stock adder map and ABC's generic pass leave the lifting multipliers
# far short of 943 ps, so both are off and ABC maps the whole netlist.
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
