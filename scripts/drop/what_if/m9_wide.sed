# M9 straps twice as wide: 4 um at a 10 um pitch, 40% of the layer for each rail
s/-layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5/-layer M9 -width 4.0 -spacing 1.0 -pitch 10.0 -offset 1.5/
