# Partition layout settings, by stage of the flow

STAGE_UTILIZATION := 54
STAGE_CORRIDOR := 20
STAGE_MACRO_HALO := 1.08
STAGE_ROUTING_LAYERS := M2-M6

$(STAGE)/%: export DESIGN := esp_stage
$(STAGE)/%: export RESULTS := $(STAGE)
$(STAGE)/%: export NETLIST := $(STAGE)/synth.v
$(STAGE)/%: export SDC := constraints/esp_stage_func.sdc
$(STAGE)/%: export BLOCK_LEFS :=
$(STAGE)/%: export BLOCK_LIBS :=
$(STAGE)/%: export MACRO_HALO := $(STAGE_MACRO_HALO)

# Floorplan: 54% of the area that the macros leave, with 12% more cells to come from taps,
# port and repair buffers and the clock tree
$(STAGE)/1_floorplan.odb: private export START := netlist
$(STAGE)/1_floorplan.odb: private export CORE_UTILIZATION := $(STAGE_UTILIZATION)
$(STAGE)/1_floorplan.odb: private export CELL_GROWTH := 1.12
$(STAGE)/1_floorplan.odb: private export SOUTH_BAND := 10
$(STAGE)/1_floorplan.odb: private export CORRIDOR := $(STAGE_CORRIDOR)
$(STAGE)/1_floorplan.odb: private export BANK_CHANNEL := 10.8
$(STAGE)/1_floorplan.odb: private export EAST_CHANNEL := 8.64
$(STAGE)/1_floorplan.odb: private export MACRO_GAP := 0.864
$(STAGE)/1_floorplan.odb: private export DIRECTORY_CHANNEL := 6.48
$(STAGE)/1_floorplan.odb: private export WEST_REGION := 30

# Scan swap
$(STAGE)/2_scan.odb: private export START := $(STAGE)/1_floorplan.odb

# Power grid on M1 to M6, pins on M6
$(STAGE)/3_grid.odb: private export START := $(STAGE)/2_scan.odb

# Placement
$(STAGE)/4_place.odb: private export START := $(STAGE)/3_grid.odb
$(STAGE)/4_place.odb: private export PLACE_DENSITY := 0.62
$(STAGE)/4_place.odb: private export ROUTING_LAYERS := $(STAGE_ROUTING_LAYERS)
$(STAGE)/4_place.odb: private export CLOCK_LAYERS := M4-M6
$(STAGE)/4_place.odb: private export SETUP_MARGIN := 0

# Views, one corner a session, so that each model keeps its own corner's delays
$(STAGE)/esp_stage_%.lib: export START := $(STAGE)/4_place.odb
$(STAGE)/esp_stage_SS.lib: private export CORNER := SS
$(STAGE)/esp_stage_FF.lib: private export CORNER := FF
$(STAGE)/esp_stage_TT.lib: private export CORNER := TT
$(STAGE)/esp_stage_FF.lib: private export LIBS := $(LIBS_FF)
$(STAGE)/esp_stage_TT.lib: private export LIBS := $(LIBS_TT)
