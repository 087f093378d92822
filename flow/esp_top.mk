# Top layout settings by stage

# Shared settings
TOP_UTILIZATION := 52
TOP_MACRO_HALO := 1.08
TOP_ROUTING_LAYERS := M2-M7
TOP_LAYER_ADJUSTMENTS := M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.15

# Every stage
$(TOP)/%: export DESIGN := esp_top
$(TOP)/%: export RESULTS := $(TOP)
$(TOP)/%: export NETLIST := $(TOP)/synth.v
$(TOP)/%: export SDC := constraints/esp_top_func.sdc
$(TOP)/%: export BLOCK_LEFS := $(STAGE)/esp_stage.lef
$(TOP)/%: export BLOCK_LIBS := $(STAGE)/esp_stage_SS.lib
$(TOP)/%: export MACRO_HALO := $(TOP_MACRO_HALO)
# Grid M5 straps
TOP_M5_STRAPS := 0.12 0.072 5.4 0.3
$(TOP)/%: export M5_STRAPS := $(TOP_M5_STRAPS)

# Floorplan stage
$(TOP)/1_floorplan.odb: private export START := netlist
$(TOP)/1_floorplan.odb: private export BLOCK_AREA := $(STAGE)/esp_stage_final.area
$(TOP)/1_floorplan.odb: private export CORE_UTILIZATION := $(TOP_UTILIZATION)
$(TOP)/1_floorplan.odb: private export CELL_GROWTH := 1.15
# The west region is at least 40 um wide for the fabric's 673 pins on every other M5 and M7 track.
# The floorplan widens it where the pins that step past the M5 straps need more room.
$(TOP)/1_floorplan.odb: private export WEST_REGION := 40
$(TOP)/1_floorplan.odb: private export PARTITION_GAP := 3
# The band under the partitions is 13 rows: the halo's four, six of pool registers in columns under
# their pins and three for their output inverters and port buffers. At 12 rows global route read 901
# gcell edges over their adjusted capacity in the band, against 5 to 14 at 13.
$(TOP)/1_floorplan.odb: private export SOUTH_BAND := 3.51
$(TOP)/1_floorplan.odb: private export NORTH_MARGIN := 1.08
# The east margin holds the halo and one 2 um row piece for the ties of the last partition's unused
# east inputs, each beside its pin. With the ties in the band and 1.3 um of margin for their wires,
# 198 nets had to enter the margin from the south over 89 tracks, and global route failed.
$(TOP)/1_floorplan.odb: private export EAST_MARGIN := 3.456
$(TOP)/1_floorplan.odb: private export WEST_EDGE_ROOM := 4.32
# The east register file's pin edge sits between M5 tracks, as in the partition. At 6.48 um each pin
# had a track through it, and detailed route left 265 spacing faults and shorts on its pins.
$(TOP)/1_floorplan.odb: private export REGFILE_CHANNEL := 6.504

# Scan swap, TAP left out
$(TOP)/2_scan.odb: private export START := $(TOP)/1_floorplan.odb
$(TOP)/2_scan.odb: private export SCAN_EXCLUDE := u_tap.*

# Power grid
$(TOP)/3_grid.odb: private export START := $(TOP)/2_scan.odb
$(TOP)/3_grid.odb: private export PARTITION_M6_STRAPS := $(STAGE_M6_STRAPS)
$(TOP)/3_grid.odb: private export BUMP_PITCH := 50
$(TOP)/3_grid.odb: private export BUMP_OFFSET := 35
$(TOP)/3_grid.odb: private export MESH_PITCH := 10
$(TOP)/3_grid.odb: private export MESH_STEP := 2.5
# Power estimate at TT
$(TOP)/3_grid.odb: private export POWER_DENSITY := 2.3
$(TOP)/3_grid.odb: private export SUPPLY := 0.7
# The estimate takes sign-off's sheet resistance for M8 and M9, and 0.5% of the supply as the mesh's
# share of the top's drop.
$(TOP)/3_grid.odb: private export MESH_SHEET_OHMS := 0.4
$(TOP)/3_grid.odb: private export MESH_DROP_PCT := 0.5
# Under 1 um: at 1.2 and 1.48 um, with gaps of 1.3 and 1.02 um that the deck allows, the grid
# generator left out the second strap of each pair on M8 and M9 without a message.
$(TOP)/3_grid.odb: private export MESH_WIDTH := 0.96

# Placement stage
$(TOP)/4_place.odb: private export START := $(TOP)/3_grid.odb
$(TOP)/4_place.odb: private export PLACE_DENSITY := 0.60
$(TOP)/4_place.odb: private export PLACE_FREE_GATED_CLOCKS := 200
$(TOP)/4_place.odb: private export PLACE_GUIDES := flow/top_guides.tcl
# Pool register columns
$(TOP)/4_place.odb: private export LANE_REGISTER_ROWS := 6
$(TOP)/4_place.odb: private export ROUTING_LAYERS := $(TOP_ROUTING_LAYERS)
$(TOP)/4_place.odb: private export CLOCK_LAYERS := M4-M7
$(TOP)/4_place.odb: private export SETUP_MARGIN := 0

# Scan chains
$(TOP)/5_scan_chains.odb: private export START := $(TOP)/4_place.odb
$(TOP)/5_scan_chains.odb: private export FIRST_STAGE := u_stage0
$(TOP)/5_scan_chains.odb: private export ROUTING_LAYERS := $(TOP_ROUTING_LAYERS)
$(TOP)/5_scan_chains.odb: private export CLOCK_LAYERS := M4-M7
$(TOP)/5_scan_chains.odb: private export SCAN_COLUMN := 10

# From the clock tree on, the partitions are timed by their final views, which hold their own tree.
$(TOP)/6_clock_tree.odb $(TOP)/7_global_route.odb $(TOP)/8_route.odb: private export BLOCK_LIBS := $(STAGE)/esp_stage_final_SS.lib
$(TOP)/6_clock_tree.odb $(TOP)/7_global_route.odb: private export BLOCK_LIBS_FF := $(STAGE)/esp_stage_final_FF.lib
$(TOP)/6_clock_tree.odb $(TOP)/7_global_route.odb $(TOP)/8_route.odb: private export ROUTING_LAYERS := $(TOP_ROUTING_LAYERS)
$(TOP)/6_clock_tree.odb $(TOP)/7_global_route.odb $(TOP)/8_route.odb: private export CLOCK_LAYERS := M4-M7
$(TOP)/6_clock_tree.odb $(TOP)/7_global_route.odb: private export HOLD_CORNER := FF
$(TOP)/6_clock_tree.odb $(TOP)/7_global_route.odb: private export SETUP_MARGIN := 0
$(TOP)/6_clock_tree.odb $(TOP)/7_global_route.odb: private export HOLD_MARGIN := 0
$(TOP)/6_clock_tree.odb: private export START := $(TOP)/5_scan_chains.odb
$(TOP)/6_clock_tree.odb: private export BLOCK_NAMES := esp_stage
$(TOP)/6_clock_tree.odb: private export CLOCK_MAX_SKEW := 30
$(TOP)/6_clock_tree.odb: private export CLOCK_CLUSTER_SIZE := 24
$(TOP)/6_clock_tree.odb: private export CLOCK_CLUSTER_DIAMETER := 20

# Global and detailed route
$(TOP)/7_global_route.odb: private export START := $(TOP)/6_clock_tree.odb
$(TOP)/7_global_route.odb $(TOP)/8_route.odb: private export LAYER_ADJUSTMENTS := $(TOP_LAYER_ADJUSTMENTS)
$(TOP)/8_route.odb: private export START := $(TOP)/7_global_route.odb

# ECO on extracted wires
$(TOP)/8_route.spef $(TOP)/9_eco.odb $(TOP)/final.spef $(TOP)/final.slack.txt: private export BLOCK_LIBS := $(STAGE)/esp_stage_final_SS.lib
$(TOP)/9_eco.odb $(TOP)/final.slack.txt: private export BLOCK_LIBS_FF := $(STAGE)/esp_stage_final_FF.lib
$(TOP)/8_route.spef: private export START := $(TOP)/8_route.odb
$(TOP)/8_route.spef: private export SPEF_OUT := $(TOP)/8_route.spef
$(TOP)/9_eco.odb: private export START := $(TOP)/8_route.odb
$(TOP)/9_eco.odb: private export ECO_SPEF := $(TOP)/8_route.spef
$(TOP)/9_eco.odb: private export ROUTING_LAYERS := $(TOP_ROUTING_LAYERS)
$(TOP)/9_eco.odb: private export CLOCK_LAYERS := M4-M7
$(TOP)/9_eco.odb: private export LAYER_ADJUSTMENTS := $(TOP_LAYER_ADJUSTMENTS)
$(TOP)/9_eco.odb: private export HOLD_CORNER := FF
# The ECO keeps margins, because sign-off's extraction read ports 4 ps slower, a partition input 5%
# more loaded and a buffer's fan-out net at 352 ps of slew where the flow read it inside 320 ps.
$(TOP)/9_eco.odb: private export SETUP_MARGIN := 10
$(TOP)/9_eco.odb: private export ECO_CAP_MARGIN := 10
$(TOP)/9_eco.odb: private export ECO_SLEW_MARGIN := 30
$(TOP)/9_eco.odb: private export ECO_BUFFER_PORTS := rst_n
$(TOP)/9_eco.odb: private export PORT_BUFFER := BUFx4_ASAP7_75t_R
$(TOP)/9_eco.odb: private export HOLD_MARGIN := 0

# Final parasitics and timing
$(TOP)/final.spef: private export START := $(TOP)/9_eco.odb
$(TOP)/final.spef: private export SPEF_OUT := $(TOP)/final.spef
$(TOP)/final.slack.txt: private export START := $(TOP)/9_eco.odb
$(TOP)/final.slack.txt: private export FINAL_SPEF := $(TOP)/final.spef
$(TOP)/final.slack.txt: private export HOLD_CORNER := FF

# Final views, one corner each
$(TOP)/esp_top_%.lib: export START = $(TOP)/$(TOP_FINAL).odb
$(TOP)/esp_top_%.lib: export VIEW_SPEF := $(TOP)/final.spef
$(TOP)/esp_top_%.lib: export VIEW_NAME := esp_top
$(TOP)/esp_top_%.lib: export VIEW_AREA := 0
$(TOP)/esp_top_SS.lib: private export CORNER := SS
$(TOP)/esp_top_FF.lib: private export CORNER := FF
$(TOP)/esp_top_TT.lib: private export CORNER := TT
$(TOP)/esp_top_SS.lib: private export BLOCK_LIBS := $(STAGE)/esp_stage_final_SS.lib
$(TOP)/esp_top_FF.lib: private export BLOCK_LIBS := $(STAGE)/esp_stage_final_FF.lib
$(TOP)/esp_top_TT.lib: private export BLOCK_LIBS := $(STAGE)/esp_stage_final_TT.lib
$(TOP)/esp_top_FF.lib: private export LIBS := $(LIBS_FF)
$(TOP)/esp_top_TT.lib: private export LIBS := $(LIBS_TT)
