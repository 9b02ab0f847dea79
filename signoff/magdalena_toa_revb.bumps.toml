# supply feed points at the modelled bump sites, written by scripts/bump_sites.tcl
# from the routed database: 16.0 um pads on a 40.0 um checkerboard,
# 12 on VDD and 12 on VSS, each fed along its own M9 strap
[power]
sources.VDD = [
    ["M9", 9.160, 3.120],
    ["M9", 9.160, 5.120],
    ["M9", 9.160, 7.120],
    ["M9", 9.160, 9.120],
    ["M9", 9.160, 11.120],
    ["M9", 9.160, 13.120],
    ["M9", 9.160, 15.120],
    ["M9", 9.160, 17.120],
    ["M9", 9.160, 81.120],
    ["M9", 9.160, 83.120],
    ["M9", 9.160, 85.120],
    ["M9", 9.160, 87.120],
    ["M9", 9.160, 89.120],
    ["M9", 9.160, 91.120],
    ["M9", 9.160, 93.120],
    ["M9", 9.160, 95.120],
    ["M9", 9.160, 97.120],
    ["M9", 49.160, 41.120],
    ["M9", 49.160, 43.120],
    ["M9", 49.160, 45.120],
    ["M9", 49.160, 47.120],
    ["M9", 49.160, 49.120],
    ["M9", 49.160, 51.120],
    ["M9", 49.160, 53.120],
    ["M9", 49.160, 55.120],
    ["M9", 49.160, 57.120],
    ["M9", 49.160, 121.120],
    ["M9", 49.160, 123.120],
    ["M9", 49.160, 125.120],
    ["M9", 49.160, 127.120],
    ["M9", 49.160, 129.120],
    ["M9", 49.160, 131.120],
    ["M9", 49.160, 133.120],
    ["M9", 49.160, 135.120],
    ["M9", 89.160, 3.120],
    ["M9", 89.160, 5.120],
    ["M9", 89.160, 7.120],
    ["M9", 89.160, 9.120],
    ["M9", 89.160, 11.120],
    ["M9", 89.160, 13.120],
    ["M9", 89.160, 15.120],
    ["M9", 89.160, 17.120],
    ["M9", 89.160, 81.120],
    ["M9", 89.160, 83.120],
    ["M9", 89.160, 85.120],
    ["M9", 89.160, 87.120],
    ["M9", 89.160, 89.120],
    ["M9", 89.160, 91.120],
    ["M9", 89.160, 93.120],
    ["M9", 89.160, 95.120],
    ["M9", 89.160, 97.120],
    ["M9", 129.160, 41.120],
    ["M9", 129.160, 43.120],
    ["M9", 129.160, 45.120],
    ["M9", 129.160, 47.120],
    ["M9", 129.160, 49.120],
    ["M9", 129.160, 51.120],
    ["M9", 129.160, 53.120],
    ["M9", 129.160, 55.120],
    ["M9", 129.160, 57.120],
    ["M9", 129.160, 121.120],
    ["M9", 129.160, 123.120],
    ["M9", 129.160, 125.120],
    ["M9", 129.160, 127.120],
    ["M9", 129.160, 129.120],
    ["M9", 129.160, 131.120],
    ["M9", 129.160, 133.120],
    ["M9", 129.160, 135.120],
    ["M9", 169.160, 3.120],
    ["M9", 169.160, 5.120],
    ["M9", 169.160, 7.120],
    ["M9", 169.160, 9.120],
    ["M9", 169.160, 11.120],
    ["M9", 169.160, 13.120],
    ["M9", 169.160, 15.120],
    ["M9", 169.160, 17.120],
    ["M9", 169.160, 81.120],
    ["M9", 169.160, 83.120],
    ["M9", 169.160, 85.120],
    ["M9", 169.160, 87.120],
    ["M9", 169.160, 89.120],
    ["M9", 169.160, 91.120],
    ["M9", 169.160, 93.120],
    ["M9", 169.160, 95.120],
    ["M9", 169.160, 97.120],
    ["M9", 209.160, 41.120],
    ["M9", 209.160, 43.120],
    ["M9", 209.160, 45.120],
    ["M9", 209.160, 47.120],
    ["M9", 209.160, 49.120],
    ["M9", 209.160, 51.120],
    ["M9", 209.160, 53.120],
    ["M9", 209.160, 55.120],
    ["M9", 209.160, 57.120],
    ["M9", 209.160, 121.120],
    ["M9", 209.160, 123.120],
    ["M9", 209.160, 125.120],
    ["M9", 209.160, 127.120],
    ["M9", 209.160, 129.120],
    ["M9", 209.160, 131.120],
    ["M9", 209.160, 133.120],
    ["M9", 209.160, 135.120],
]
sources.VSS = [
    ["M9", 14.160, 41.120],
    ["M9", 14.160, 43.120],
    ["M9", 14.160, 45.120],
    ["M9", 14.160, 47.120],
    ["M9", 14.160, 49.120],
    ["M9", 14.160, 51.120],
    ["M9", 14.160, 53.120],
    ["M9", 14.160, 55.120],
    ["M9", 14.160, 57.120],
    ["M9", 14.160, 121.120],
    ["M9", 14.160, 123.120],
    ["M9", 14.160, 125.120],
    ["M9", 14.160, 127.120],
    ["M9", 14.160, 129.120],
    ["M9", 14.160, 131.120],
    ["M9", 14.160, 133.120],
    ["M9", 14.160, 135.120],
    ["M9", 54.160, 3.120],
    ["M9", 54.160, 5.120],
    ["M9", 54.160, 7.120],
    ["M9", 54.160, 9.120],
    ["M9", 54.160, 11.120],
    ["M9", 54.160, 13.120],
    ["M9", 54.160, 15.120],
    ["M9", 54.160, 17.120],
    ["M9", 54.160, 81.120],
    ["M9", 54.160, 83.120],
    ["M9", 54.160, 85.120],
    ["M9", 54.160, 87.120],
    ["M9", 54.160, 89.120],
    ["M9", 54.160, 91.120],
    ["M9", 54.160, 93.120],
    ["M9", 54.160, 95.120],
    ["M9", 54.160, 97.120],
    ["M9", 94.160, 41.120],
    ["M9", 94.160, 43.120],
    ["M9", 94.160, 45.120],
    ["M9", 94.160, 47.120],
    ["M9", 94.160, 49.120],
    ["M9", 94.160, 51.120],
    ["M9", 94.160, 53.120],
    ["M9", 94.160, 55.120],
    ["M9", 94.160, 57.120],
    ["M9", 94.160, 121.120],
    ["M9", 94.160, 123.120],
    ["M9", 94.160, 125.120],
    ["M9", 94.160, 127.120],
    ["M9", 94.160, 129.120],
    ["M9", 94.160, 131.120],
    ["M9", 94.160, 133.120],
    ["M9", 94.160, 135.120],
    ["M9", 134.160, 3.120],
    ["M9", 134.160, 5.120],
    ["M9", 134.160, 7.120],
    ["M9", 134.160, 9.120],
    ["M9", 134.160, 11.120],
    ["M9", 134.160, 13.120],
    ["M9", 134.160, 15.120],
    ["M9", 134.160, 17.120],
    ["M9", 134.160, 81.120],
    ["M9", 134.160, 83.120],
    ["M9", 134.160, 85.120],
    ["M9", 134.160, 87.120],
    ["M9", 134.160, 89.120],
    ["M9", 134.160, 91.120],
    ["M9", 134.160, 93.120],
    ["M9", 134.160, 95.120],
    ["M9", 134.160, 97.120],
    ["M9", 174.160, 41.120],
    ["M9", 174.160, 43.120],
    ["M9", 174.160, 45.120],
    ["M9", 174.160, 47.120],
    ["M9", 174.160, 49.120],
    ["M9", 174.160, 51.120],
    ["M9", 174.160, 53.120],
    ["M9", 174.160, 55.120],
    ["M9", 174.160, 57.120],
    ["M9", 174.160, 121.120],
    ["M9", 174.160, 123.120],
    ["M9", 174.160, 125.120],
    ["M9", 174.160, 127.120],
    ["M9", 174.160, 129.120],
    ["M9", 174.160, 131.120],
    ["M9", 174.160, 133.120],
    ["M9", 174.160, 135.120],
    ["M9", 214.160, 3.120],
    ["M9", 214.160, 5.120],
    ["M9", 214.160, 7.120],
    ["M9", 214.160, 9.120],
    ["M9", 214.160, 11.120],
    ["M9", 214.160, 13.120],
    ["M9", 214.160, 15.120],
    ["M9", 214.160, 17.120],
    ["M9", 214.160, 81.120],
    ["M9", 214.160, 83.120],
    ["M9", 214.160, 85.120],
    ["M9", 214.160, 87.120],
    ["M9", 214.160, 89.120],
    ["M9", 214.160, 91.120],
    ["M9", 214.160, 93.120],
    ["M9", 214.160, 95.120],
    ["M9", 214.160, 97.120],
]
