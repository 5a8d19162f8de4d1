# Written by flow/common/write_start.tcl from 6_final.odb of vre_tile
export DIE_AREA  = 0.000 0.000 73.278 64.530
export CORE_AREA = 0.216 0.270 73.062 64.260
