# ORFS settings for dsrx synthesis; the later stages are our own Tcl
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = dsrx
export DESIGN_NICKNAME = dsrx
export PLATFORM = ihp-sg13g2

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/dsrx_func.sdc
export SYNTH_HDL_FRONTEND = slang

# macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_BUFFER = RM_IHPSG13_2P_256x16_c2_bm_bist
SRAM_BITMAP = RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_BUFFER).lef \
                         $(SRAM_DIR)/lef/$(SRAM_BITMAP).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_BUFFER)_slow_1p08V_125C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_BITMAP)_slow_1p08V_125C.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_HOME)/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_HOME)/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_BUFFER)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_BITMAP)_fast_1p32V_m55C.lib

# Map against the slow corner, since that is where the 7.27 ns period has to close.
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_registers.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7272
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
