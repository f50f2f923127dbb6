# Synthesis settings for fmp

FMP_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = fmp
export DESIGN_NICKNAME = fmp
export PLATFORM = asap7

# Sources, the package first
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(FMP_HOME)/rtl/fmp_pkg.sv \
                       $(filter-out %/fmp_pkg.sv,$(sort $(wildcard $(FMP_HOME)/rtl/*.sv)))
export SDC_FILE = $(FMP_HOME)/constraints/fmp_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# SRAM macros
FMP_MACROS = fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(FMP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(FMP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Slow corner for mapping; slow and fast for every later timing step. The typical list serves
# only the hand-off views.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT gives the flip-flops, clock buffers and logic; SLVT comes only from timing repair,
# which keeps it under a quarter of the cells
export ASAP7_USE_VT = LVT SLVT

# Map for delay: no adder cells, no early ABC pass
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Repeatable netlists
export SYNTH_REPEATABLE_BUILD = 1
