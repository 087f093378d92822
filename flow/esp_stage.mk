# Partition layout settings by stage

# Shared settings
STAGE_UTILIZATION := 54
STAGE_CORRIDOR := 20
# The west region holds the slot allocator, directory, order queue and fill register (about 65% of
# the partition's logic) over the directory row.
STAGE_WEST_REGION := 46
STAGE_MACRO_HALO := 1.08
STAGE_ROUTING_LAYERS := M2-M6
STAGE_LAYER_ADJUSTMENTS := M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15

# Every stage
$(STAGE)/%: export DESIGN := esp_stage
$(STAGE)/%: export RESULTS := $(STAGE)
$(STAGE)/%: export NETLIST := $(STAGE)/synth.v
$(STAGE)/%: export SDC := constraints/esp_stage_func.sdc
$(STAGE)/%: export BLOCK_LEFS :=
$(STAGE)/%: export BLOCK_LIBS :=
$(STAGE)/%: export MACRO_HALO := $(STAGE_MACRO_HALO)
# Grid straps, shared with top
STAGE_M6_STRAPS := 0.288 0.096 5.4 0.513
$(STAGE)/%: export M6_STRAPS := $(STAGE_M6_STRAPS)
$(STAGE)/%: export M5_STRAPS := 0.12 0.072 2.7 0.3

# Floorplan stage
$(STAGE)/1_floorplan.odb: private export START := netlist
$(STAGE)/1_floorplan.odb: private export CORE_UTILIZATION := $(STAGE_UTILIZATION)
# Room for 16.5% more cells from taps, scan, port and repair buffers and the clock tree. Run R1
# grew 17% from synthesis to routing.
$(STAGE)/1_floorplan.odb: private export CELL_GROWTH := 1.165
$(STAGE)/1_floorplan.odb: private export SOUTH_BAND := 10
$(STAGE)/1_floorplan.odb: private export CORRIDOR := $(STAGE_CORRIDOR)
$(STAGE)/1_floorplan.odb: private export BANK_CHANNEL := 10.8
$(STAGE)/1_floorplan.odb: private export EAST_MARGIN := 5.4
$(STAGE)/1_floorplan.odb: private export MACRO_GAP := 0.864
$(STAGE)/1_floorplan.odb: private export DIRECTORY_CHANNEL := 6.48
$(STAGE)/1_floorplan.odb: private export DIRECTORY_POCKET := 6.48
$(STAGE)/1_floorplan.odb: private export WEST_REGION := $(STAGE_WEST_REGION)

# Scan swap
$(STAGE)/2_scan.odb: private export START := $(STAGE)/1_floorplan.odb

# Power grid
$(STAGE)/3_grid.odb: private export START := $(STAGE)/2_scan.odb

# Placement stage
$(STAGE)/4_place.odb: private export START := $(STAGE)/3_grid.odb
$(STAGE)/4_place.odb: private export PLACE_DENSITY := 0.62
$(STAGE)/4_place.odb: private export PLACE_GUIDES := flow/stage_guides.tcl
# Placement is routability-driven, because the fill bus and the lanes cross the top of the west
# region to the corridor, and with the directory row below, that upper half is where global route
# overflows.
$(STAGE)/4_place.odb: private export PLACE_ROUTABILITY := 1
$(STAGE)/4_place.odb: private export LAYER_ADJUSTMENTS := $(STAGE_LAYER_ADJUSTMENTS)
$(STAGE)/4_place.odb: private export ROUTING_LAYERS := $(STAGE_ROUTING_LAYERS)
$(STAGE)/4_place.odb: private export CLOCK_LAYERS := M4-M6
$(STAGE)/4_place.odb: private export SETUP_MARGIN := 0

# Placed views per corner
$(STAGE)/esp_stage_%.lib: export START := $(STAGE)/4_place.odb
$(STAGE)/esp_stage_%.lib: export VIEW_NAME := esp_stage
$(STAGE)/esp_stage_%.lib: export VIEW_SPEF :=
$(STAGE)/esp_stage_%.lib: export VIEW_AREA := 0
$(STAGE)/esp_stage_SS.lib: private export CORNER := SS
$(STAGE)/esp_stage_FF.lib: private export CORNER := FF
$(STAGE)/esp_stage_TT.lib: private export CORNER := TT
$(STAGE)/esp_stage_FF.lib: private export LIBS := $(LIBS_FF)
$(STAGE)/esp_stage_TT.lib: private export LIBS := $(LIBS_TT)

# Scan chains
$(STAGE)/5_scan_chains.odb: private export START := $(STAGE)/4_place.odb
$(STAGE)/5_scan_chains.odb: private export ROUTING_LAYERS := $(STAGE_ROUTING_LAYERS)
$(STAGE)/5_scan_chains.odb: private export CLOCK_LAYERS := M4-M6
$(STAGE)/5_scan_chains.odb: private export SCAN_COLUMN := 10

# Clock tree and repair
$(STAGE)/6_clock_tree.odb: private export START := $(STAGE)/5_scan_chains.odb
$(STAGE)/6_clock_tree.odb: private export ROUTING_LAYERS := $(STAGE_ROUTING_LAYERS)
$(STAGE)/6_clock_tree.odb: private export CLOCK_LAYERS := M4-M6
$(STAGE)/6_clock_tree.odb: private export HOLD_CORNER := FF
$(STAGE)/6_clock_tree.odb: private export CLOCK_MAX_SKEW := 30
$(STAGE)/6_clock_tree.odb: private export CLOCK_CLUSTER_SIZE := 24
$(STAGE)/6_clock_tree.odb: private export CLOCK_CLUSTER_DIAMETER := 20
$(STAGE)/6_clock_tree.odb: private export SETUP_MARGIN := 0
# Hold keeps a margin, because flat timing reads hold inside a block 4 to 6 ps worse than the block
# alone.
$(STAGE)/6_clock_tree.odb: private export HOLD_MARGIN := 6

# Global route
$(STAGE)/7_global_route.odb: private export START := $(STAGE)/6_clock_tree.odb
$(STAGE)/7_global_route.odb $(STAGE)/8_route.odb: private export ROUTING_LAYERS := $(STAGE_ROUTING_LAYERS)
$(STAGE)/7_global_route.odb $(STAGE)/8_route.odb: private export CLOCK_LAYERS := M4-M6
$(STAGE)/7_global_route.odb $(STAGE)/8_route.odb: private export LAYER_ADJUSTMENTS := $(STAGE_LAYER_ADJUSTMENTS)
$(STAGE)/7_global_route.odb: private export HOLD_CORNER := FF
$(STAGE)/7_global_route.odb: private export SETUP_MARGIN := 0
$(STAGE)/7_global_route.odb: private export HOLD_MARGIN := 6

# Detailed route and fill
$(STAGE)/8_route.odb: private export START := $(STAGE)/7_global_route.odb

# ECO on extracted wires
$(STAGE)/8_route.spef: private export START := $(STAGE)/8_route.odb
$(STAGE)/8_route.spef: private export SPEF_OUT := $(STAGE)/8_route.spef
$(STAGE)/9_eco.odb: private export START := $(STAGE)/8_route.odb
$(STAGE)/9_eco.odb: private export ECO_SPEF := $(STAGE)/8_route.spef
$(STAGE)/9_eco.odb: private export ROUTING_LAYERS := $(STAGE_ROUTING_LAYERS)
$(STAGE)/9_eco.odb: private export CLOCK_LAYERS := M4-M6
$(STAGE)/9_eco.odb: private export LAYER_ADJUSTMENTS := $(STAGE_LAYER_ADJUSTMENTS)
$(STAGE)/9_eco.odb: private export HOLD_CORNER := FF
# The ECO keeps margins, because sign-off's extraction read ports 4 ps slower, a partition input 5%
# more loaded and a buffer's fan-out net at 352 ps of slew where the flow read it inside 320 ps.
$(STAGE)/9_eco.odb: private export SETUP_MARGIN := 10
$(STAGE)/9_eco.odb: private export ECO_CAP_MARGIN := 10
$(STAGE)/9_eco.odb: private export ECO_SLEW_MARGIN := 30
$(STAGE)/9_eco.odb: private export HOLD_MARGIN := 6

# Final parasitics and timing
$(STAGE)/final.spef: private export START := $(STAGE)/9_eco.odb
$(STAGE)/final.spef: private export SPEF_OUT := $(STAGE)/final.spef
$(STAGE)/final.slack.txt: private export START := $(STAGE)/9_eco.odb
$(STAGE)/final.slack.txt: private export FINAL_SPEF := $(STAGE)/final.spef
$(STAGE)/final.slack.txt: private export HOLD_CORNER := FF

# Final views for the top
$(STAGE)/esp_stage_final_%.lib: export START = $(STAGE)/$(STAGE_FINAL).odb
$(STAGE)/esp_stage_final_%.lib: export VIEW_SPEF := $(STAGE)/final.spef
$(STAGE)/esp_stage_final_%.lib: export VIEW_NAME := esp_stage_final
$(STAGE)/esp_stage_final_%.lib: export VIEW_AREA := 1
$(STAGE)/esp_stage_final_FF.lib: private export CORNER := FF
$(STAGE)/esp_stage_final_SS.lib: private export CORNER := SS
$(STAGE)/esp_stage_final_TT.lib: private export CORNER := TT
$(STAGE)/esp_stage_final_FF.lib: private export LIBS := $(LIBS_FF)
$(STAGE)/esp_stage_final_TT.lib: private export LIBS := $(LIBS_TT)
