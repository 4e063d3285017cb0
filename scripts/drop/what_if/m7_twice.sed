# M7 at twice the density over the whole die: a second set of straps 2.7 um east of the first
/^add_pdn_stripe -grid top -layer M7 /a\
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 5.4
