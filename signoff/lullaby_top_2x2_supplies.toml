# Supply feeds
# The package reaches each TopMetal2 stripe at the west and east die edges. The three pairs that land on
# the ADC's own bars reach the east edge only across the ADC, so they are fed from the west alone. AVDD
# and AVSS are fed at their own east-edge pins.
[power]
sources.VDD = [
    ["TopMetal2", 5.0, 67.30], ["TopMetal2", 1964.6, 67.30],
    ["TopMetal2", 5.0, 187.30], ["TopMetal2", 1964.6, 187.30],
    ["TopMetal2", 5.0, 307.30], ["TopMetal2", 1964.6, 307.30],
    ["TopMetal2", 5.0, 427.30], ["TopMetal2", 1964.6, 427.30],
    ["TopMetal2", 5.0, 547.30], ["TopMetal2", 1964.6, 547.30],
    ["TopMetal2", 5.0, 667.30], ["TopMetal2", 1964.6, 667.30],
    ["TopMetal2", 5.0, 787.30], ["TopMetal2", 1964.6, 787.30],
    ["TopMetal2", 5.0, 907.30], ["TopMetal2", 1964.6, 907.30],
    ["TopMetal2", 5.0, 1027.30], ["TopMetal2", 1964.6, 1027.30],
    ["TopMetal2", 5.0, 1147.30], ["TopMetal2", 1964.6, 1147.30],
    ["TopMetal2", 5.0, 1267.30], ["TopMetal2", 1964.6, 1267.30],
    ["TopMetal2", 5.0, 1387.30],
    ["TopMetal2", 5.0, 1507.30],
    ["TopMetal2", 5.0, 1627.30],
    ["TopMetal2", 5.0, 1747.30], ["TopMetal2", 1964.6, 1747.30],
    ["TopMetal2", 5.0, 1867.30], ["TopMetal2", 1964.6, 1867.30],
    ["TopMetal2", 5.0, 1987.30], ["TopMetal2", 1964.6, 1987.30],
    ["TopMetal2", 5.0, 2107.30], ["TopMetal2", 1964.6, 2107.30],
    ["TopMetal2", 5.0, 2227.30], ["TopMetal2", 1964.6, 2227.30],
    ["TopMetal2", 5.0, 2347.30], ["TopMetal2", 1964.6, 2347.30],
    ["TopMetal2", 5.0, 2467.30], ["TopMetal2", 1964.6, 2467.30],
    ["TopMetal2", 5.0, 2587.30], ["TopMetal2", 1964.6, 2587.30],
    ["TopMetal2", 5.0, 2707.30], ["TopMetal2", 1964.6, 2707.30],
    ["TopMetal2", 5.0, 2827.30], ["TopMetal2", 1964.6, 2827.30],
    ["TopMetal2", 5.0, 2947.30], ["TopMetal2", 1964.6, 2947.30],
]
sources.VSS = [
    ["TopMetal2", 5.0, 47.30], ["TopMetal2", 1964.6, 47.30],
    ["TopMetal2", 5.0, 167.30], ["TopMetal2", 1964.6, 167.30],
    ["TopMetal2", 5.0, 287.30], ["TopMetal2", 1964.6, 287.30],
    ["TopMetal2", 5.0, 407.30], ["TopMetal2", 1964.6, 407.30],
    ["TopMetal2", 5.0, 527.30], ["TopMetal2", 1964.6, 527.30],
    ["TopMetal2", 5.0, 647.30], ["TopMetal2", 1964.6, 647.30],
    ["TopMetal2", 5.0, 767.30], ["TopMetal2", 1964.6, 767.30],
    ["TopMetal2", 5.0, 887.30], ["TopMetal2", 1964.6, 887.30],
    ["TopMetal2", 5.0, 1007.30], ["TopMetal2", 1964.6, 1007.30],
    ["TopMetal2", 5.0, 1127.30], ["TopMetal2", 1964.6, 1127.30],
    ["TopMetal2", 5.0, 1247.30], ["TopMetal2", 1964.6, 1247.30],
    ["TopMetal2", 5.0, 1367.30],
    ["TopMetal2", 5.0, 1487.30],
    ["TopMetal2", 5.0, 1607.30],
    ["TopMetal2", 5.0, 1727.30], ["TopMetal2", 1964.6, 1727.30],
    ["TopMetal2", 5.0, 1847.30], ["TopMetal2", 1964.6, 1847.30],
    ["TopMetal2", 5.0, 1967.30], ["TopMetal2", 1964.6, 1967.30],
    ["TopMetal2", 5.0, 2087.30], ["TopMetal2", 1964.6, 2087.30],
    ["TopMetal2", 5.0, 2207.30], ["TopMetal2", 1964.6, 2207.30],
    ["TopMetal2", 5.0, 2327.30], ["TopMetal2", 1964.6, 2327.30],
    ["TopMetal2", 5.0, 2447.30], ["TopMetal2", 1964.6, 2447.30],
    ["TopMetal2", 5.0, 2567.30], ["TopMetal2", 1964.6, 2567.30],
    ["TopMetal2", 5.0, 2687.30], ["TopMetal2", 1964.6, 2687.30],
    ["TopMetal2", 5.0, 2807.30], ["TopMetal2", 1964.6, 2807.30],
    ["TopMetal2", 5.0, 2927.30], ["TopMetal2", 1964.6, 2927.30],
]
sources.AVDD = [["TopMetal2", 1966.6, 1412.30], ["TopMetal2", 1966.6, 1532.30]]
sources.AVSS = [["TopMetal2", 1966.6, 1462.30], ["TopMetal2", 1966.6, 1582.30]]
