# Release area set below the synthesized tile's, so that the tile's start
# lies past the window's 3% of added area
export TILE_START_CELL_AREA = 2600.0
export TILE_START_GROWTH_PCT = 3
export TOP_START_CELL_AREA = 2400.0
export TOP_START_GROWTH_PCT = 3
