# ============================================================================
# krill_ofe_feeds.toml
# Supply feed points of the flat block
# ============================================================================

# The chip's TopMetal2 straps feed the block at five TopMetal1 pins a rail
# near mid-height. The sources are the centres of those pins as the
# floorplan places them, and must be read again whenever the grid moves.
[power]
sources.VDD = [["TopMetal1",  251.12, 835.26], ["TopMetal1",  704.72, 835.26], ["TopMetal1", 1233.92, 835.26],
               ["TopMetal1", 1687.52, 835.26], ["TopMetal1", 2216.72, 835.26]]
sources.VSS = [["TopMetal1",  213.32, 805.26], ["TopMetal1",  742.52, 805.26], ["TopMetal1", 1196.12, 805.26],
               ["TopMetal1", 1725.32, 805.26], ["TopMetal1", 2178.92, 805.26]]
