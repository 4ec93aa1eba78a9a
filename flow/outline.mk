# ============================================================================
# outline.mk : tile outline shared by the tile and the top
# ============================================================================

# A 3:2 outline on the site grid (3100 sites by 414 rows), sized for 58% use of
# the core by the placed tile of run 011 (10,475 um2 of cells).
TILE_WIDTH  = 167.4
TILE_HEIGHT = 111.78
TILE_MARGIN = 1.08
