# Feed points of the SoC grid on the derivative's M9 straps, written by make d128-feeds
# (flow/hacksaw_lsc_128/feeds.tcl on the power grid stage's database)
[power]
sources.VDD = [["M9", 18.580, 14.080], ["M9", 18.580, 16.080], ["M9", 18.580, 18.080], ["M9", 48.580, 14.080], ["M9", 48.580, 16.080], ["M9", 48.580, 18.080], ["M9", 78.580, 14.080], ["M9", 78.580, 16.080], ["M9", 78.580, 18.080], ["M9", 108.580, 14.080], ["M9", 108.580, 16.080], ["M9", 108.580, 18.080], ["M9", 138.580, 14.080], ["M9", 138.580, 16.080], ["M9", 138.580, 18.080], ["M9", 168.580, 14.080], ["M9", 168.580, 16.080], ["M9", 168.580, 18.080], ["M9", 198.580, 14.080], ["M9", 198.580, 16.080], ["M9", 198.580, 18.080], ["M9", 228.580, 14.080], ["M9", 228.580, 16.080], ["M9", 228.580, 18.080], ["M9", 258.580, 14.080], ["M9", 258.580, 16.080], ["M9", 258.580, 18.080], ["M9", 18.580, 44.080], ["M9", 18.580, 46.080], ["M9", 18.580, 48.080], ["M9", 48.580, 44.080], ["M9", 48.580, 46.080], ["M9", 48.580, 48.080], ["M9", 78.580, 44.080], ["M9", 78.580, 46.080], ["M9", 78.580, 48.080], ["M9", 108.580, 44.080], ["M9", 108.580, 46.080], ["M9", 108.580, 48.080], ["M9", 138.580, 44.080], ["M9", 138.580, 46.080], ["M9", 138.580, 48.080], ["M9", 168.580, 44.080], ["M9", 168.580, 46.080], ["M9", 168.580, 48.080], ["M9", 198.580, 44.080], ["M9", 198.580, 46.080], ["M9", 198.580, 48.080], ["M9", 228.580, 44.080], ["M9", 228.580, 46.080], ["M9", 228.580, 48.080], ["M9", 258.580, 44.080], ["M9", 258.580, 46.080], ["M9", 258.580, 48.080], ["M9", 18.580, 74.080], ["M9", 18.580, 76.080], ["M9", 18.580, 78.080], ["M9", 48.580, 74.080], ["M9", 48.580, 76.080], ["M9", 48.580, 78.080], ["M9", 78.580, 74.080], ["M9", 78.580, 76.080], ["M9", 78.580, 78.080], ["M9", 108.580, 74.080], ["M9", 108.580, 76.080], ["M9", 108.580, 78.080], ["M9", 138.580, 74.080], ["M9", 138.580, 76.080], ["M9", 138.580, 78.080], ["M9", 168.580, 74.080], ["M9", 168.580, 76.080], ["M9", 168.580, 78.080], ["M9", 198.580, 74.080], ["M9", 198.580, 76.080], ["M9", 198.580, 78.080], ["M9", 228.580, 74.080], ["M9", 228.580, 76.080], ["M9", 228.580, 78.080], ["M9", 258.580, 74.080], ["M9", 258.580, 76.080], ["M9", 258.580, 78.080], ["M9", 18.580, 104.080], ["M9", 18.580, 106.080], ["M9", 18.580, 108.080], ["M9", 48.580, 104.080], ["M9", 48.580, 106.080], ["M9", 48.580, 108.080], ["M9", 78.580, 104.080], ["M9", 78.580, 106.080], ["M9", 78.580, 108.080], ["M9", 108.580, 104.080], ["M9", 108.580, 106.080], ["M9", 108.580, 108.080], ["M9", 138.580, 104.080], ["M9", 138.580, 106.080], ["M9", 138.580, 108.080], ["M9", 168.580, 104.080], ["M9", 168.580, 106.080], ["M9", 168.580, 108.080], ["M9", 198.580, 104.080], ["M9", 198.580, 106.080], ["M9", 198.580, 108.080], ["M9", 228.580, 104.080], ["M9", 228.580, 106.080], ["M9", 228.580, 108.080], ["M9", 258.580, 104.080], ["M9", 258.580, 106.080], ["M9", 258.580, 108.080], ["M9", 18.580, 134.080], ["M9", 18.580, 136.080], ["M9", 18.580, 138.080], ["M9", 48.580, 134.080], ["M9", 48.580, 136.080], ["M9", 48.580, 138.080], ["M9", 78.580, 134.080], ["M9", 78.580, 136.080], ["M9", 78.580, 138.080], ["M9", 108.580, 134.080], ["M9", 108.580, 136.080], ["M9", 108.580, 138.080], ["M9", 138.580, 134.080], ["M9", 138.580, 136.080], ["M9", 138.580, 138.080], ["M9", 168.580, 134.080], ["M9", 168.580, 136.080], ["M9", 168.580, 138.080], ["M9", 198.580, 134.080], ["M9", 198.580, 136.080], ["M9", 198.580, 138.080], ["M9", 228.580, 134.080], ["M9", 228.580, 136.080], ["M9", 228.580, 138.080], ["M9", 258.580, 134.080], ["M9", 258.580, 136.080], ["M9", 258.580, 138.080]]
sources.VSS = [["M9", 33.580, 14.080], ["M9", 33.580, 16.080], ["M9", 33.580, 18.080], ["M9", 63.580, 14.080], ["M9", 63.580, 16.080], ["M9", 63.580, 18.080], ["M9", 93.580, 14.080], ["M9", 93.580, 16.080], ["M9", 93.580, 18.080], ["M9", 123.580, 14.080], ["M9", 123.580, 16.080], ["M9", 123.580, 18.080], ["M9", 153.580, 14.080], ["M9", 153.580, 16.080], ["M9", 153.580, 18.080], ["M9", 183.580, 14.080], ["M9", 183.580, 16.080], ["M9", 183.580, 18.080], ["M9", 213.580, 14.080], ["M9", 213.580, 16.080], ["M9", 213.580, 18.080], ["M9", 243.580, 14.080], ["M9", 243.580, 16.080], ["M9", 243.580, 18.080], ["M9", 33.580, 44.080], ["M9", 33.580, 46.080], ["M9", 33.580, 48.080], ["M9", 63.580, 44.080], ["M9", 63.580, 46.080], ["M9", 63.580, 48.080], ["M9", 93.580, 44.080], ["M9", 93.580, 46.080], ["M9", 93.580, 48.080], ["M9", 123.580, 44.080], ["M9", 123.580, 46.080], ["M9", 123.580, 48.080], ["M9", 153.580, 44.080], ["M9", 153.580, 46.080], ["M9", 153.580, 48.080], ["M9", 183.580, 44.080], ["M9", 183.580, 46.080], ["M9", 183.580, 48.080], ["M9", 213.580, 44.080], ["M9", 213.580, 46.080], ["M9", 213.580, 48.080], ["M9", 243.580, 44.080], ["M9", 243.580, 46.080], ["M9", 243.580, 48.080], ["M9", 33.580, 74.080], ["M9", 33.580, 76.080], ["M9", 33.580, 78.080], ["M9", 63.580, 74.080], ["M9", 63.580, 76.080], ["M9", 63.580, 78.080], ["M9", 93.580, 74.080], ["M9", 93.580, 76.080], ["M9", 93.580, 78.080], ["M9", 123.580, 74.080], ["M9", 123.580, 76.080], ["M9", 123.580, 78.080], ["M9", 153.580, 74.080], ["M9", 153.580, 76.080], ["M9", 153.580, 78.080], ["M9", 183.580, 74.080], ["M9", 183.580, 76.080], ["M9", 183.580, 78.080], ["M9", 213.580, 74.080], ["M9", 213.580, 76.080], ["M9", 213.580, 78.080], ["M9", 243.580, 74.080], ["M9", 243.580, 76.080], ["M9", 243.580, 78.080], ["M9", 33.580, 104.080], ["M9", 33.580, 106.080], ["M9", 33.580, 108.080], ["M9", 63.580, 104.080], ["M9", 63.580, 106.080], ["M9", 63.580, 108.080], ["M9", 93.580, 104.080], ["M9", 93.580, 106.080], ["M9", 93.580, 108.080], ["M9", 123.580, 104.080], ["M9", 123.580, 106.080], ["M9", 123.580, 108.080], ["M9", 153.580, 104.080], ["M9", 153.580, 106.080], ["M9", 153.580, 108.080], ["M9", 183.580, 104.080], ["M9", 183.580, 106.080], ["M9", 183.580, 108.080], ["M9", 213.580, 104.080], ["M9", 213.580, 106.080], ["M9", 213.580, 108.080], ["M9", 243.580, 104.080], ["M9", 243.580, 106.080], ["M9", 243.580, 108.080], ["M9", 33.580, 134.080], ["M9", 33.580, 136.080], ["M9", 33.580, 138.080], ["M9", 63.580, 134.080], ["M9", 63.580, 136.080], ["M9", 63.580, 138.080], ["M9", 93.580, 134.080], ["M9", 93.580, 136.080], ["M9", 93.580, 138.080], ["M9", 123.580, 134.080], ["M9", 123.580, 136.080], ["M9", 123.580, 138.080], ["M9", 153.580, 134.080], ["M9", 153.580, 136.080], ["M9", 153.580, 138.080], ["M9", 183.580, 134.080], ["M9", 183.580, 136.080], ["M9", 183.580, 138.080], ["M9", 213.580, 134.080], ["M9", 213.580, 136.080], ["M9", 213.580, 138.080], ["M9", 243.580, 134.080], ["M9", 243.580, 136.080], ["M9", 243.580, 138.080]]
