# Supply feeds
# The package reaches each TopMetal2 stripe at the west and east die edges, but the chip makes no
# connection in the ADC keep-out's outside bands. The seven stripes from y = 1581.34 up reach the east edge
# only through that band, so they are fed from the west alone. AVDD and AVSS are fed at their own north
# pins.
[power]
sources.VDD = [
    ["TopMetal2", 6.0, 81.34], ["TopMetal2", 4215.14, 81.34],
    ["TopMetal2", 6.0, 181.34], ["TopMetal2", 4215.14, 181.34],
    ["TopMetal2", 6.0, 281.34], ["TopMetal2", 4215.14, 281.34],
    ["TopMetal2", 6.0, 381.34], ["TopMetal2", 4215.14, 381.34],
    ["TopMetal2", 6.0, 481.34], ["TopMetal2", 4215.14, 481.34],
    ["TopMetal2", 6.0, 581.34], ["TopMetal2", 4215.14, 581.34],
    ["TopMetal2", 6.0, 681.34], ["TopMetal2", 4215.14, 681.34],
    ["TopMetal2", 6.0, 781.34], ["TopMetal2", 4215.14, 781.34],
    ["TopMetal2", 6.0, 881.34], ["TopMetal2", 4215.14, 881.34],
    ["TopMetal2", 6.0, 981.34], ["TopMetal2", 4215.14, 981.34],
    ["TopMetal2", 6.0, 1081.34], ["TopMetal2", 4215.14, 1081.34],
    ["TopMetal2", 6.0, 1181.34], ["TopMetal2", 4215.14, 1181.34],
    ["TopMetal2", 6.0, 1281.34], ["TopMetal2", 4215.14, 1281.34],
    ["TopMetal2", 6.0, 1381.34], ["TopMetal2", 4215.14, 1381.34],
    ["TopMetal2", 6.0, 1481.34], ["TopMetal2", 4215.14, 1481.34],
    ["TopMetal2", 6.0, 1581.34],
    ["TopMetal2", 6.0, 1681.34],
    ["TopMetal2", 6.0, 1781.34],
    ["TopMetal2", 6.0, 1881.34],
]
sources.VSS = [
    ["TopMetal2", 6.0, 31.34], ["TopMetal2", 4215.14, 31.34],
    ["TopMetal2", 6.0, 131.34], ["TopMetal2", 4215.14, 131.34],
    ["TopMetal2", 6.0, 231.34], ["TopMetal2", 4215.14, 231.34],
    ["TopMetal2", 6.0, 331.34], ["TopMetal2", 4215.14, 331.34],
    ["TopMetal2", 6.0, 431.34], ["TopMetal2", 4215.14, 431.34],
    ["TopMetal2", 6.0, 531.34], ["TopMetal2", 4215.14, 531.34],
    ["TopMetal2", 6.0, 631.34], ["TopMetal2", 4215.14, 631.34],
    ["TopMetal2", 6.0, 731.34], ["TopMetal2", 4215.14, 731.34],
    ["TopMetal2", 6.0, 831.34], ["TopMetal2", 4215.14, 831.34],
    ["TopMetal2", 6.0, 931.34], ["TopMetal2", 4215.14, 931.34],
    ["TopMetal2", 6.0, 1031.34], ["TopMetal2", 4215.14, 1031.34],
    ["TopMetal2", 6.0, 1131.34], ["TopMetal2", 4215.14, 1131.34],
    ["TopMetal2", 6.0, 1231.34], ["TopMetal2", 4215.14, 1231.34],
    ["TopMetal2", 6.0, 1331.34], ["TopMetal2", 4215.14, 1331.34],
    ["TopMetal2", 6.0, 1431.34], ["TopMetal2", 4215.14, 1431.34],
    ["TopMetal2", 6.0, 1531.34], ["TopMetal2", 4215.14, 1531.34],
    ["TopMetal2", 6.0, 1631.34],
    ["TopMetal2", 6.0, 1731.34],
    ["TopMetal2", 6.0, 1831.34],
]
sources.AVDD = [["TopMetal2", 3962.56, 1916.7]]
sources.AVSS = [["TopMetal2", 4098.56, 1916.7]]
