# ===========================================================================
# flat_spef_foreign_design.sed  Tile SPEF that names the top as its design
# ===========================================================================
s/^\*DESIGN "tile"$/*DESIGN "cottontail"/
