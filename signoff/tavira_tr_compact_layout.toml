# Tavira-TR sign-off settings of the compact derivative's layout
#
# The configuration tavira_tr_compact includes this file. The layout folder
# is build/compact for the base layout and build/compact/eco for its
# metal-only ECO.

[vars]
layout = "build/compact"

# Power on the bench's workload run. The chip feeds the block only at the
# west and east ends of its met5 straps, where the block pins are. The list
# is written by flow/power_sources.py from the derivative's floorplan DEF.
[power]
sources.VDD = [["met5", 5.00, 32.64], ["met5", 5.00, 141.44], ["met5", 5.00, 250.24], ["met5", 5.00, 359.04], ["met5", 5.00, 467.84], ["met5", 5.00, 576.64], ["met5", 5.00, 685.44], ["met5", 5.00, 794.24], ["met5", 5.00, 903.04], ["met5", 5.00, 1011.84], ["met5", 5.00, 1120.64], ["met5", 5.00, 1229.44], ["met5", 5.00, 1338.24], ["met5", 5.00, 1447.04], ["met5", 5.00, 1555.84], ["met5", 5.00, 1664.64], ["met5", 5.00, 1773.44], ["met5", 5.00, 1882.24], ["met5", 5.00, 1991.04], ["met5", 2094.90, 32.64], ["met5", 2094.90, 141.44], ["met5", 2094.90, 250.24], ["met5", 2094.90, 359.04], ["met5", 2094.90, 467.84], ["met5", 2094.90, 576.64], ["met5", 2094.90, 685.44], ["met5", 2094.90, 794.24], ["met5", 2094.90, 903.04], ["met5", 2094.90, 1011.84], ["met5", 2094.90, 1120.64], ["met5", 2094.90, 1229.44], ["met5", 2094.90, 1338.24], ["met5", 2094.90, 1447.04], ["met5", 2094.90, 1555.84], ["met5", 2094.90, 1664.64], ["met5", 2094.90, 1773.44], ["met5", 2094.90, 1882.24]]
sources.VSS = [["met5", 5.00, 87.04], ["met5", 5.00, 195.84], ["met5", 5.00, 304.64], ["met5", 5.00, 413.44], ["met5", 5.00, 522.24], ["met5", 5.00, 631.04], ["met5", 5.00, 739.84], ["met5", 5.00, 848.64], ["met5", 5.00, 957.44], ["met5", 5.00, 1066.24], ["met5", 5.00, 1175.04], ["met5", 5.00, 1283.84], ["met5", 5.00, 1392.64], ["met5", 5.00, 1501.44], ["met5", 5.00, 1610.24], ["met5", 5.00, 1719.04], ["met5", 5.00, 1827.84], ["met5", 5.00, 1936.64], ["met5", 5.00, 2045.44], ["met5", 2094.90, 87.04], ["met5", 2094.90, 195.84], ["met5", 2094.90, 304.64], ["met5", 2094.90, 413.44], ["met5", 2094.90, 522.24], ["met5", 2094.90, 631.04], ["met5", 2094.90, 739.84], ["met5", 2094.90, 848.64], ["met5", 2094.90, 957.44], ["met5", 2094.90, 1066.24], ["met5", 2094.90, 1175.04], ["met5", 2094.90, 1283.84], ["met5", 2094.90, 1392.64], ["met5", 2094.90, 1501.44], ["met5", 2094.90, 1610.24], ["met5", 2094.90, 1719.04], ["met5", 2094.90, 1827.84]]
