# Tavira-TR sign-off settings of layout R20's outline, shared by both speed grades
#
# The configurations of the 80 MHz grade (tavira_tr) and of the 90 MHz grade
# (tavira_tr_90) each include this file, and give the core period to the
# constraints as a mode variable. One layout serves both. The layout folder
# is build/flow for the base layout and build/eco for its metal-only ECO.

[vars]
layout = "build/flow"

# Power on the bench's workload run, which each grade's configuration names
# with its core period. The macros' own power comes from the limits. The chip
# feeds the block only at the west and east ends of its met5 straps, where
# the block pins are, so those ends and no other points of the straps are
# the feed points. The list is written by flow/power_sources.py
# from the floorplan DEF.
[power]
sources.VDD = [["met5", 5.00, 32.64], ["met5", 5.00, 141.44], ["met5", 5.00, 250.24], ["met5", 5.00, 359.04], ["met5", 5.00, 467.84], ["met5", 5.00, 576.64], ["met5", 5.00, 685.44], ["met5", 5.00, 794.24], ["met5", 5.00, 903.04], ["met5", 5.00, 1011.84], ["met5", 5.00, 1120.64], ["met5", 5.00, 1229.44], ["met5", 5.00, 1338.24], ["met5", 5.00, 1447.04], ["met5", 5.00, 1555.84], ["met5", 5.00, 1664.64], ["met5", 5.00, 1773.44], ["met5", 5.00, 1882.24], ["met5", 3067.80, 32.64], ["met5", 3067.80, 141.44], ["met5", 3067.80, 250.24], ["met5", 3067.80, 359.04], ["met5", 3067.80, 467.84], ["met5", 3067.80, 576.64], ["met5", 3067.80, 685.44], ["met5", 3067.80, 794.24], ["met5", 3067.80, 903.04], ["met5", 3067.80, 1011.84], ["met5", 3067.80, 1120.64], ["met5", 3067.80, 1229.44], ["met5", 3067.80, 1338.24], ["met5", 3067.80, 1447.04], ["met5", 3067.80, 1555.84], ["met5", 3067.80, 1664.64]]
sources.VSS = [["met5", 5.00, 87.04], ["met5", 5.00, 195.84], ["met5", 5.00, 304.64], ["met5", 5.00, 413.44], ["met5", 5.00, 522.24], ["met5", 5.00, 631.04], ["met5", 5.00, 739.84], ["met5", 5.00, 848.64], ["met5", 5.00, 957.44], ["met5", 5.00, 1066.24], ["met5", 5.00, 1175.04], ["met5", 5.00, 1283.84], ["met5", 5.00, 1392.64], ["met5", 5.00, 1501.44], ["met5", 5.00, 1610.24], ["met5", 5.00, 1719.04], ["met5", 5.00, 1827.84], ["met5", 3067.80, 87.04], ["met5", 3067.80, 195.84], ["met5", 3067.80, 304.64], ["met5", 3067.80, 413.44], ["met5", 3067.80, 522.24], ["met5", 3067.80, 631.04], ["met5", 3067.80, 739.84], ["met5", 3067.80, 848.64], ["met5", 3067.80, 957.44], ["met5", 3067.80, 1066.24], ["met5", 3067.80, 1175.04], ["met5", 3067.80, 1283.84], ["met5", 3067.80, 1392.64], ["met5", 3067.80, 1501.44], ["met5", 3067.80, 1610.24], ["met5", 3067.80, 1719.04]]
