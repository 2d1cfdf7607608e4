# ORFS design configuration, used for synthesis only

export DESIGN_NAME = eslate_alg
export DESIGN_NICKNAME = eslate_alg
export PLATFORM = asap7

export VERILOG_FILES = $(ESLATE_RTL)
export SDC_FILE = $(ESLATE_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang
# Unpacked arrays are built as plain flops, not inferred as memories. The
# memory passes merge an array into one wide word and drop its keep, which
# merges kept copies and leaves flops that the rtl check cannot pair with the RTL.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SYNTH_CANONICALIZE_TCL = $(ESLATE_ROOT)/flow/fsm_codes.tcl

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# mapping
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 889

# The stock adder map (FAx1, HAxp5) gives slow ripple adders at this size,
# so the adders are left to ABC and the Kogge-Stone map.
export ADDER_MAP_FILE =
export SYNTH_ARGS = $(ESLATE_SYNTH_ARGS)

export SKIP_REPORT_METRICS = 1
