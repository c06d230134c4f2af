export PLATFORM    = asap7
export DESIGN_NAME = rate_transcoder

REPOSITORY := $(abspath $(dir $(DESIGN_CONFIG))..)

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES     ?= $(sort $(wildcard $(REPOSITORY)/rtl/*.sv))
export SDC_FILE          ?= $(REPOSITORY)/constraints/func.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib

# LIBRARIES
# RVT is loaded for the clock gate cell that the RTL instantiates. Flops are
# mapped from the LVT library alone, so every register is LVT.
export CORNER        = WC
export ASAP7_USE_VT  = LVT RVT
export DFF_LIB_FILE  = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# ROUTING
# M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M1
export MAX_ROUTING_LAYER = M7

# MAPPING
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941
