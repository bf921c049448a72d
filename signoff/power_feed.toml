# ==============================================================================
# power_feed.toml : supply bump feed points, generated
# ==============================================================================

# Written by scripts/power_feed.py from the final DEF (make power-feed).
# Bumps at 45 um, both rails alternating, 16 um pads centred on the
# block's origin and every pitch from it, each pad on the M9 straps of its
# net under it. VDD: 10 bumps, 88 points. VSS: 10 bumps, 85 points.

[power]
sources.VDD = [["M9", 5.860, 3.200], ["M9", 5.860, 6.400], ["M9", 5.860, 83.600], ["M9", 5.860, 86.800], ["M9", 5.860, 90.000], ["M9", 5.860, 93.200], ["M9", 5.860, 96.400], ["M9", 38.260, 38.600], ["M9", 38.260, 41.800], ["M9", 38.260, 45.000], ["M9", 38.260, 48.200], ["M9", 38.260, 51.400], ["M9", 38.260, 128.600], ["M9", 38.260, 131.800], ["M9", 38.260, 135.000], ["M9", 38.260, 138.200], ["M9", 38.260, 141.400], ["M9", 43.660, 38.600], ["M9", 43.660, 41.800], ["M9", 43.660, 45.000], ["M9", 43.660, 48.200], ["M9", 43.660, 51.400], ["M9", 43.660, 128.600], ["M9", 43.660, 131.800], ["M9", 43.660, 135.000], ["M9", 43.660, 138.200], ["M9", 43.660, 141.400], ["M9", 49.060, 38.600], ["M9", 49.060, 41.800], ["M9", 49.060, 45.000], ["M9", 49.060, 48.200], ["M9", 49.060, 51.400], ["M9", 49.060, 128.600], ["M9", 49.060, 131.800], ["M9", 49.060, 135.000], ["M9", 49.060, 138.200], ["M9", 49.060, 141.400], ["M9", 86.860, 3.200], ["M9", 86.860, 6.400], ["M9", 86.860, 83.600], ["M9", 86.860, 86.800], ["M9", 86.860, 90.000], ["M9", 86.860, 93.200], ["M9", 86.860, 96.400], ["M9", 92.260, 3.200], ["M9", 92.260, 6.400], ["M9", 92.260, 83.600], ["M9", 92.260, 86.800], ["M9", 92.260, 90.000], ["M9", 92.260, 93.200], ["M9", 92.260, 96.400], ["M9", 130.060, 38.600], ["M9", 130.060, 41.800], ["M9", 130.060, 45.000], ["M9", 130.060, 48.200], ["M9", 130.060, 51.400], ["M9", 130.060, 128.600], ["M9", 130.060, 131.800], ["M9", 130.060, 135.000], ["M9", 130.060, 138.200], ["M9", 130.060, 141.400], ["M9", 135.460, 38.600], ["M9", 135.460, 41.800], ["M9", 135.460, 45.000], ["M9", 135.460, 48.200], ["M9", 135.460, 51.400], ["M9", 135.460, 128.600], ["M9", 135.460, 131.800], ["M9", 135.460, 135.000], ["M9", 135.460, 138.200], ["M9", 135.460, 141.400], ["M9", 140.860, 38.600], ["M9", 140.860, 41.800], ["M9", 140.860, 45.000], ["M9", 140.860, 48.200], ["M9", 140.860, 51.400], ["M9", 140.860, 128.600], ["M9", 140.860, 131.800], ["M9", 140.860, 135.000], ["M9", 140.860, 138.200], ["M9", 140.860, 141.400], ["M9", 173.260, 3.200], ["M9", 173.260, 6.400], ["M9", 173.260, 83.600], ["M9", 173.260, 86.800], ["M9", 173.260, 90.000], ["M9", 173.260, 93.200], ["M9", 173.260, 96.400]]
sources.VSS = [["M9", 3.160, 38.600], ["M9", 3.160, 41.800], ["M9", 3.160, 45.000], ["M9", 3.160, 48.200], ["M9", 3.160, 51.400], ["M9", 3.160, 128.600], ["M9", 3.160, 131.800], ["M9", 3.160, 135.000], ["M9", 3.160, 138.200], ["M9", 3.160, 141.400], ["M9", 40.960, 3.200], ["M9", 40.960, 6.400], ["M9", 40.960, 83.600], ["M9", 40.960, 86.800], ["M9", 40.960, 90.000], ["M9", 40.960, 93.200], ["M9", 40.960, 96.400], ["M9", 46.360, 3.200], ["M9", 46.360, 6.400], ["M9", 46.360, 83.600], ["M9", 46.360, 86.800], ["M9", 46.360, 90.000], ["M9", 46.360, 93.200], ["M9", 46.360, 96.400], ["M9", 51.760, 3.200], ["M9", 51.760, 6.400], ["M9", 51.760, 83.600], ["M9", 51.760, 86.800], ["M9", 51.760, 90.000], ["M9", 51.760, 93.200], ["M9", 51.760, 96.400], ["M9", 84.160, 38.600], ["M9", 84.160, 41.800], ["M9", 84.160, 45.000], ["M9", 84.160, 48.200], ["M9", 84.160, 51.400], ["M9", 84.160, 128.600], ["M9", 84.160, 131.800], ["M9", 84.160, 135.000], ["M9", 84.160, 138.200], ["M9", 84.160, 141.400], ["M9", 89.560, 38.600], ["M9", 89.560, 41.800], ["M9", 89.560, 45.000], ["M9", 89.560, 48.200], ["M9", 89.560, 51.400], ["M9", 89.560, 128.600], ["M9", 89.560, 131.800], ["M9", 89.560, 135.000], ["M9", 89.560, 138.200], ["M9", 89.560, 141.400], ["M9", 94.960, 38.600], ["M9", 94.960, 41.800], ["M9", 94.960, 45.000], ["M9", 94.960, 48.200], ["M9", 94.960, 51.400], ["M9", 94.960, 128.600], ["M9", 94.960, 131.800], ["M9", 94.960, 135.000], ["M9", 94.960, 138.200], ["M9", 94.960, 141.400], ["M9", 132.760, 3.200], ["M9", 132.760, 6.400], ["M9", 132.760, 83.600], ["M9", 132.760, 86.800], ["M9", 132.760, 90.000], ["M9", 132.760, 93.200], ["M9", 132.760, 96.400], ["M9", 138.160, 3.200], ["M9", 138.160, 6.400], ["M9", 138.160, 83.600], ["M9", 138.160, 86.800], ["M9", 138.160, 90.000], ["M9", 138.160, 93.200], ["M9", 138.160, 96.400], ["M9", 175.960, 38.600], ["M9", 175.960, 41.800], ["M9", 175.960, 45.000], ["M9", 175.960, 48.200], ["M9", 175.960, 51.400], ["M9", 175.960, 128.600], ["M9", 175.960, 131.800], ["M9", 175.960, 135.000], ["M9", 175.960, 138.200], ["M9", 175.960, 141.400]]
