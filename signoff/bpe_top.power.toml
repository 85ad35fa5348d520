# Bumps of the top, written by flow/top/bumps.py from the routed DEF
# one bump a rail every 50 um, 16 um pads on the M9 straps, die 342.144 x 154.980 um

[power]
# 21 bumps
sources.VDD = [
  ["M9", 9.180, 21.490],
  ["M9", 9.180, 27.490],
  ["M9", 9.180, 33.490],
  ["M9", 63.180, 21.490],
  ["M9", 63.180, 27.490],
  ["M9", 63.180, 33.490],
  ["M9", 52.380, 21.490],
  ["M9", 52.380, 27.490],
  ["M9", 52.380, 33.490],
  ["M9", 106.380, 21.490],
  ["M9", 106.380, 27.490],
  ["M9", 106.380, 33.490],
  ["M9", 160.380, 21.490],
  ["M9", 160.380, 27.490],
  ["M9", 160.380, 33.490],
  ["M9", 214.380, 21.490],
  ["M9", 214.380, 27.490],
  ["M9", 214.380, 33.490],
  ["M9", 203.580, 21.490],
  ["M9", 203.580, 27.490],
  ["M9", 203.580, 33.490],
  ["M9", 257.580, 21.490],
  ["M9", 257.580, 27.490],
  ["M9", 257.580, 33.490],
  ["M9", 311.580, 21.490],
  ["M9", 311.580, 27.490],
  ["M9", 311.580, 33.490],
  ["M9", 9.180, 71.490],
  ["M9", 9.180, 77.490],
  ["M9", 9.180, 83.490],
  ["M9", 63.180, 71.490],
  ["M9", 63.180, 77.490],
  ["M9", 63.180, 83.490],
  ["M9", 52.380, 71.490],
  ["M9", 52.380, 77.490],
  ["M9", 52.380, 83.490],
  ["M9", 106.380, 71.490],
  ["M9", 106.380, 77.490],
  ["M9", 106.380, 83.490],
  ["M9", 160.380, 71.490],
  ["M9", 160.380, 77.490],
  ["M9", 160.380, 83.490],
  ["M9", 214.380, 71.490],
  ["M9", 214.380, 77.490],
  ["M9", 214.380, 83.490],
  ["M9", 203.580, 71.490],
  ["M9", 203.580, 77.490],
  ["M9", 203.580, 83.490],
  ["M9", 257.580, 71.490],
  ["M9", 257.580, 77.490],
  ["M9", 257.580, 83.490],
  ["M9", 311.580, 71.490],
  ["M9", 311.580, 77.490],
  ["M9", 311.580, 83.490],
  ["M9", 9.180, 121.490],
  ["M9", 9.180, 127.490],
  ["M9", 9.180, 133.490],
  ["M9", 63.180, 121.490],
  ["M9", 63.180, 127.490],
  ["M9", 63.180, 133.490],
  ["M9", 52.380, 121.490],
  ["M9", 52.380, 127.490],
  ["M9", 52.380, 133.490],
  ["M9", 106.380, 121.490],
  ["M9", 106.380, 127.490],
  ["M9", 106.380, 133.490],
  ["M9", 160.380, 121.490],
  ["M9", 160.380, 127.490],
  ["M9", 160.380, 133.490],
  ["M9", 214.380, 121.490],
  ["M9", 214.380, 127.490],
  ["M9", 214.380, 133.490],
  ["M9", 203.580, 121.490],
  ["M9", 203.580, 127.490],
  ["M9", 203.580, 133.490],
  ["M9", 257.580, 121.490],
  ["M9", 257.580, 127.490],
  ["M9", 257.580, 133.490],
  ["M9", 311.580, 121.490],
  ["M9", 311.580, 127.490],
  ["M9", 311.580, 133.490],
]
# 21 bumps
sources.VSS = [
  ["M9", 36.180, 21.490],
  ["M9", 36.180, 27.490],
  ["M9", 36.180, 33.490],
  ["M9", 90.180, 21.490],
  ["M9", 90.180, 27.490],
  ["M9", 90.180, 33.490],
  ["M9", 79.380, 21.490],
  ["M9", 79.380, 27.490],
  ["M9", 79.380, 33.490],
  ["M9", 133.380, 21.490],
  ["M9", 133.380, 27.490],
  ["M9", 133.380, 33.490],
  ["M9", 187.380, 21.490],
  ["M9", 187.380, 27.490],
  ["M9", 187.380, 33.490],
  ["M9", 176.580, 21.490],
  ["M9", 176.580, 27.490],
  ["M9", 176.580, 33.490],
  ["M9", 230.580, 21.490],
  ["M9", 230.580, 27.490],
  ["M9", 230.580, 33.490],
  ["M9", 284.580, 21.490],
  ["M9", 284.580, 27.490],
  ["M9", 284.580, 33.490],
  ["M9", 338.580, 21.490],
  ["M9", 338.580, 27.490],
  ["M9", 338.580, 33.490],
  ["M9", 327.780, 21.490],
  ["M9", 327.780, 27.490],
  ["M9", 327.780, 33.490],
  ["M9", 36.180, 71.490],
  ["M9", 36.180, 77.490],
  ["M9", 36.180, 83.490],
  ["M9", 90.180, 71.490],
  ["M9", 90.180, 77.490],
  ["M9", 90.180, 83.490],
  ["M9", 79.380, 71.490],
  ["M9", 79.380, 77.490],
  ["M9", 79.380, 83.490],
  ["M9", 133.380, 71.490],
  ["M9", 133.380, 77.490],
  ["M9", 133.380, 83.490],
  ["M9", 187.380, 71.490],
  ["M9", 187.380, 77.490],
  ["M9", 187.380, 83.490],
  ["M9", 176.580, 71.490],
  ["M9", 176.580, 77.490],
  ["M9", 176.580, 83.490],
  ["M9", 230.580, 71.490],
  ["M9", 230.580, 77.490],
  ["M9", 230.580, 83.490],
  ["M9", 284.580, 71.490],
  ["M9", 284.580, 77.490],
  ["M9", 284.580, 83.490],
  ["M9", 338.580, 71.490],
  ["M9", 338.580, 77.490],
  ["M9", 338.580, 83.490],
  ["M9", 327.780, 71.490],
  ["M9", 327.780, 77.490],
  ["M9", 327.780, 83.490],
  ["M9", 36.180, 121.490],
  ["M9", 36.180, 127.490],
  ["M9", 36.180, 133.490],
  ["M9", 90.180, 121.490],
  ["M9", 90.180, 127.490],
  ["M9", 90.180, 133.490],
  ["M9", 79.380, 121.490],
  ["M9", 79.380, 127.490],
  ["M9", 79.380, 133.490],
  ["M9", 133.380, 121.490],
  ["M9", 133.380, 127.490],
  ["M9", 133.380, 133.490],
  ["M9", 187.380, 121.490],
  ["M9", 187.380, 127.490],
  ["M9", 187.380, 133.490],
  ["M9", 176.580, 121.490],
  ["M9", 176.580, 127.490],
  ["M9", 176.580, 133.490],
  ["M9", 230.580, 121.490],
  ["M9", 230.580, 127.490],
  ["M9", 230.580, 133.490],
  ["M9", 284.580, 121.490],
  ["M9", 284.580, 127.490],
  ["M9", 284.580, 133.490],
  ["M9", 338.580, 121.490],
  ["M9", 338.580, 127.490],
  ["M9", 338.580, 133.490],
  ["M9", 327.780, 121.490],
  ["M9", 327.780, 127.490],
  ["M9", 327.780, 133.490],
]
