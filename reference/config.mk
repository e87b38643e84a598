REFERENCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
REFERENCE_DIR := $(REFERENCE_ROOT)/reference
SKY130_SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SKY130_SRAM := sky130_sram_2kbyte_1rw1r_32x512_8

export PLATFORM = sky130hd
export DESIGN_NAME = ceb

# design: the IHP file set with the sky130 wrappers in place of rtl/ihp
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(REFERENCE_ROOT)/design.json'))['files']))")
export VERILOG_FILES := $(addprefix $(REFERENCE_ROOT)/,$(subst rtl/ihp/,rtl/sky130/,$(design_files)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(REFERENCE_DIR)/ceb_sky130.sdc

# channel buffers, a black box from the typical view, which is the only one
export ADDITIONAL_LIBS = $(SKY130_SRAM_DIR)/lib/$(SKY130_SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_LEFS = $(SKY130_SRAM_DIR)/lef/$(SKY130_SRAM).lef

# synthesis: full adders and ripple carries are too slow at this size,
# so the adder map is left empty and ABC maps the carry logic itself
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12500
