# ASAP7 views, read in place

# Installed kit
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Kit folders
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF := $(PLATFORM_DIR)/lef

# Threshold flavours
VT_LIST := L R SL
VT_FIRST := $(firstword $(VT_LIST))

# Standard cells by corner
kit_libs = $(foreach vt,$(VT_LIST),\
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz)
LIBS_SS := $(call kit_libs,SS)
LIBS_FF := $(call kit_libs,FF)
LIBS_TT := $(call kit_libs,TT)

# Memories, typical views only
MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64
MACRO_LIBS := $(foreach m,$(MACROS),$(KIT_LIB)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACROS),$(KIT_LEF)/$(m).lef)

# Technology and cell LEFs
TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_LIST),$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
RC_FILE := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# DFFHQx4 has no scan twin, and the smallest drive strengths crowd the pins.
DONT_USE := DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*
# Registers from first flavour only
DONT_USE += $(foreach vt,$(filter-out $(VT_FIRST),$(VT_LIST)),DFF*_ASAP7_75t_$(vt) DHL*_ASAP7_75t_$(vt) DLL*_ASAP7_75t_$(vt) SDF*_ASAP7_75t_$(vt))

export PLATFORM_DIR

# Rows and taps
PLACE_SITE := asap7sc7p5t
TRACKS_FILE := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
TAP_CELL := TAPCELL_ASAP7_75t_$(VT_FIRST)
# Taps every 25 um keep every cell within the kit's 30 um of one.
TAP_DISTANCE := 25
# Row pieces narrower than this, as in the channels between partitions, get no cells.
ROW_MIN_WIDTH := 2

# Slow corner by default
LIBS := $(LIBS_SS)

# Clock buffers are SLVT, about a seventh faster than LVT, so that the tree fits the insertion
# limit. They are a few hundred cells, well inside the SLVT share.
CLOCK_BUFFERS := BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CLOCK_ROOT_BUFFER := BUFx16f_ASAP7_75t_SL
SRAM_CLOCK_PINS := clk rclk wclk
SRAM_CLOCK_BUFFER := BUFx6f_ASAP7_75t_SL
export CLOCK_BUFFERS CLOCK_ROOT_BUFFER SRAM_CLOCK_PINS SRAM_CLOCK_BUFFER LIBS_FF

# Fill comes in every flavour, because a gap must take the implant of the cells beside it.
FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export FILL_CELLS

# Exports for the layout stages
export TECH_LEF CELL_LEFS MACRO_LEFS LIBS MACRO_LIBS RC_FILE RCX_RULES DONT_USE
export PLACE_SITE TRACKS_FILE TAP_CELL TAP_DISTANCE ROW_MIN_WIDTH
