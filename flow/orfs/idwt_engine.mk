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
