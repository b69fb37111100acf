# Bump feed points on M9 for the static IR check. Written by flow/pdn.tcl:
# each rail's bumps 40 um apart, staggered by 20 um in x and y, 16 um pads.
[power]
sources.VDD = [
    ["M9", 37.720, 19.640],
    ["M9", 26.920, 19.640],
    ["M9", 37.720, 59.640],
    ["M9", 26.920, 59.640],
    ["M9", 37.720, 99.640],
    ["M9", 26.920, 99.640],
    ["M9", 37.720, 139.640],
    ["M9", 26.920, 139.640],
    ["M9", 70.120, 19.640],
    ["M9", 70.120, 59.640],
    ["M9", 70.120, 99.640],
    ["M9", 70.120, 139.640],
    ["M9", 113.320, 19.640],
    ["M9", 113.320, 59.640],
    ["M9", 113.320, 99.640],
    ["M9", 113.320, 139.640],
    ["M9", 156.520, 19.640],
    ["M9", 145.720, 19.640],
    ["M9", 156.520, 59.640],
    ["M9", 145.720, 59.640],
    ["M9", 156.520, 99.640],
    ["M9", 145.720, 99.640],
    ["M9", 156.520, 139.640],
    ["M9", 145.720, 139.640],
    ["M9", 188.920, 19.640],
    ["M9", 188.920, 59.640],
    ["M9", 188.920, 99.640],
    ["M9", 188.920, 139.640],
    ["M9", 232.120, 19.640],
    ["M9", 232.120, 59.640],
    ["M9", 232.120, 99.640],
    ["M9", 232.120, 139.640],
    ["M9", 275.320, 19.640],
    ["M9", 264.520, 19.640],
    ["M9", 275.320, 59.640],
    ["M9", 264.520, 59.640],
    ["M9", 275.320, 99.640],
    ["M9", 264.520, 99.640],
    ["M9", 275.320, 139.640],
    ["M9", 264.520, 139.640],
]
sources.VSS = [
    ["M9", 10.720, 39.640],
    ["M9", 10.720, 79.640],
    ["M9", 10.720, 119.640],
    ["M9", 10.720, 159.640],
    ["M9", 53.920, 39.640],
    ["M9", 43.120, 39.640],
    ["M9", 53.920, 79.640],
    ["M9", 43.120, 79.640],
    ["M9", 53.920, 119.640],
    ["M9", 43.120, 119.640],
    ["M9", 53.920, 159.640],
    ["M9", 43.120, 159.640],
    ["M9", 97.120, 39.640],
    ["M9", 86.320, 39.640],
    ["M9", 97.120, 79.640],
    ["M9", 86.320, 79.640],
    ["M9", 97.120, 119.640],
    ["M9", 86.320, 119.640],
    ["M9", 97.120, 159.640],
    ["M9", 86.320, 159.640],
    ["M9", 129.520, 39.640],
    ["M9", 129.520, 79.640],
    ["M9", 129.520, 119.640],
    ["M9", 129.520, 159.640],
    ["M9", 172.720, 39.640],
    ["M9", 172.720, 79.640],
    ["M9", 172.720, 119.640],
    ["M9", 172.720, 159.640],
    ["M9", 215.920, 39.640],
    ["M9", 205.120, 39.640],
    ["M9", 215.920, 79.640],
    ["M9", 205.120, 79.640],
    ["M9", 215.920, 119.640],
    ["M9", 205.120, 119.640],
    ["M9", 215.920, 159.640],
    ["M9", 205.120, 159.640],
    ["M9", 248.320, 39.640],
    ["M9", 248.320, 79.640],
    ["M9", 248.320, 119.640],
    ["M9", 248.320, 159.640],
]
