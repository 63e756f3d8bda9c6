# DESIGN
set design amaryllis_arb
set platform $::env(PLATFORM_DIR)

# LIBRARIES
set vt_flavours {R L SL}
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeram7_2048x39 fakeram7_256x32}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# FLOORPLAN
# The outline is frozen. The RTL of commit 2f473c1 synthesizes to 13,921 um2
# of cells with the scan flops and 10,912 um2 of macros, which at 54% and 1.4:1
# gives 671 rows of 4,697 sites: a core of 253.64 x 181.17 um in a die of
# 255.80 x 183.33 um (46,895 um2).
set core_rows 671
set core_sites 4697
set core_margin 1.08                       ;# core to die edge, four rows
set core_utilization 0.54                  ;# what the outline was sized for
set core_aspect 1.4                        ;# width over height, likewise
set utilization_drift 1.0                  ;# points from it that the floorplan reports
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# MACROS
set macro_halo 2.0                         ;# rows kept clear around every macro
set window_keepout 8.0                     ;# in front of the window RAM's pins
set window_keepout_density 30              ;# percent
set tracker_column 20.0                    ;# least room between the lane strip and the window keep-out
set pair_channel 15.0                      ;# write register and read mux of a bank pair
set pair_gap 8.0                           ;# between the two bank pairs
set output_column 20.0                     ;# output packer along the east edge
set free_list_offset 0.55                  ;# free list centre, as a share of the core width

# LANE FENCES
set lane_fence_density 0.35
set lane_fence_min 20.0                    ;# least strip depth

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_share 0.15                  ;# scan pins within this share of the width from each corner

# POWER GRID
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25                        ;# tap pitch along a row, inside the 30 um rule
set supply_pin_layer M9

# CLOCK TREE
set tree_max_skew 70                       ;# ps, registers of one clock

# ROUTING
set signal_layers M2-M7
set supply_layers {M8 M9}

# PLACEMENT
set place_density 0.62

# SPARE CELLS
# A cluster for each grid cell of at most the pitch, each lane reader, each
# lane fence, the activity gate and its wake logic.
set spare_prefix spare_
set spare_pitch 50.0                       ;# longest run of a spare gate's output at SS
set spare_search 50.0                      ;# how far a cluster may move from its target
set spare_cluster {
  flop    SDFHx1_ASAP7_75t_R
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0  NOR2x1_ASAP7_75t_R
  nor2_1  NOR2x1_ASAP7_75t_R
  inv_0   INVx1_ASAP7_75t_R
  inv_1   INVx1_ASAP7_75t_R
  aoi21   AOI21x1_ASAP7_75t_R
  oai21   OAI21x1_ASAP7_75t_R
  mux     AO22x1_ASAP7_75t_R
  xor2    XOR2x1_ASAP7_75t_R
  buffer  BUFx8_ASAP7_75t_R
  tielo   TIELOx1_ASAP7_75t_R
}
