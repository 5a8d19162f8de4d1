# Written by flow/common/write_start.tcl from 6_final.odb of vre_top
export DIE_AREA  = 0.000 0.000 313.470 291.600
export CORE_AREA = 0.000 0.270 313.470 291.330
export TOP_TILE_SIZE    = 73.278 64.530
export TOP_TILE_COLUMNS = 2.160 80.784 159.408 238.032
export TOP_TILE_ROWS    = 224.910 155.250 71.820 2.160
export TOP_SPINE        = 0.000 136.350 313.470 155.250
export TOP_SPINE_CELLS  = 138.780 152.820
