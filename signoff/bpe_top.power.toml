# Bumps of the top, written by flow/top/bumps.py from the routed DEF
# one bump a rail every 50 um, 16 um pads on the M9 straps, die 341.928 x 159.300 um

[power]
# 21 bumps
sources.VDD = [
  ["M9", 9.180, 23.650],
  ["M9", 9.180, 29.650],
  ["M9", 9.180, 35.650],
  ["M9", 63.180, 23.650],
  ["M9", 63.180, 29.650],
  ["M9", 63.180, 35.650],
  ["M9", 52.380, 23.650],
  ["M9", 52.380, 29.650],
  ["M9", 52.380, 35.650],
  ["M9", 106.380, 23.650],
  ["M9", 106.380, 29.650],
  ["M9", 106.380, 35.650],
  ["M9", 160.380, 23.650],
  ["M9", 160.380, 29.650],
  ["M9", 160.380, 35.650],
  ["M9", 214.380, 23.650],
  ["M9", 214.380, 29.650],
  ["M9", 214.380, 35.650],
  ["M9", 203.580, 23.650],
  ["M9", 203.580, 29.650],
  ["M9", 203.580, 35.650],
  ["M9", 257.580, 23.650],
  ["M9", 257.580, 29.650],
  ["M9", 257.580, 35.650],
  ["M9", 311.580, 23.650],
  ["M9", 311.580, 29.650],
  ["M9", 311.580, 35.650],
  ["M9", 9.180, 73.650],
  ["M9", 9.180, 79.650],
  ["M9", 9.180, 85.650],
  ["M9", 63.180, 73.650],
  ["M9", 63.180, 79.650],
  ["M9", 63.180, 85.650],
  ["M9", 52.380, 73.650],
  ["M9", 52.380, 79.650],
  ["M9", 52.380, 85.650],
  ["M9", 106.380, 73.650],
  ["M9", 106.380, 79.650],
  ["M9", 106.380, 85.650],
  ["M9", 160.380, 73.650],
  ["M9", 160.380, 79.650],
  ["M9", 160.380, 85.650],
  ["M9", 214.380, 73.650],
  ["M9", 214.380, 79.650],
  ["M9", 214.380, 85.650],
  ["M9", 203.580, 73.650],
  ["M9", 203.580, 79.650],
  ["M9", 203.580, 85.650],
  ["M9", 257.580, 73.650],
  ["M9", 257.580, 79.650],
  ["M9", 257.580, 85.650],
  ["M9", 311.580, 73.650],
  ["M9", 311.580, 79.650],
  ["M9", 311.580, 85.650],
  ["M9", 9.180, 123.650],
  ["M9", 9.180, 129.650],
  ["M9", 9.180, 135.650],
  ["M9", 63.180, 123.650],
  ["M9", 63.180, 129.650],
  ["M9", 63.180, 135.650],
  ["M9", 52.380, 123.650],
  ["M9", 52.380, 129.650],
  ["M9", 52.380, 135.650],
  ["M9", 106.380, 123.650],
  ["M9", 106.380, 129.650],
  ["M9", 106.380, 135.650],
  ["M9", 160.380, 123.650],
  ["M9", 160.380, 129.650],
  ["M9", 160.380, 135.650],
  ["M9", 214.380, 123.650],
  ["M9", 214.380, 129.650],
  ["M9", 214.380, 135.650],
  ["M9", 203.580, 123.650],
  ["M9", 203.580, 129.650],
  ["M9", 203.580, 135.650],
  ["M9", 257.580, 123.650],
  ["M9", 257.580, 129.650],
  ["M9", 257.580, 135.650],
  ["M9", 311.580, 123.650],
  ["M9", 311.580, 129.650],
  ["M9", 311.580, 135.650],
]
# 21 bumps
sources.VSS = [
  ["M9", 36.180, 23.650],
  ["M9", 36.180, 29.650],
  ["M9", 36.180, 35.650],
  ["M9", 90.180, 23.650],
  ["M9", 90.180, 29.650],
  ["M9", 90.180, 35.650],
  ["M9", 79.380, 23.650],
  ["M9", 79.380, 29.650],
  ["M9", 79.380, 35.650],
  ["M9", 133.380, 23.650],
  ["M9", 133.380, 29.650],
  ["M9", 133.380, 35.650],
  ["M9", 187.380, 23.650],
  ["M9", 187.380, 29.650],
  ["M9", 187.380, 35.650],
  ["M9", 176.580, 23.650],
  ["M9", 176.580, 29.650],
  ["M9", 176.580, 35.650],
  ["M9", 230.580, 23.650],
  ["M9", 230.580, 29.650],
  ["M9", 230.580, 35.650],
  ["M9", 284.580, 23.650],
  ["M9", 284.580, 29.650],
  ["M9", 284.580, 35.650],
  ["M9", 338.580, 23.650],
  ["M9", 338.580, 29.650],
  ["M9", 338.580, 35.650],
  ["M9", 327.780, 23.650],
  ["M9", 327.780, 29.650],
  ["M9", 327.780, 35.650],
  ["M9", 36.180, 73.650],
  ["M9", 36.180, 79.650],
  ["M9", 36.180, 85.650],
  ["M9", 90.180, 73.650],
  ["M9", 90.180, 79.650],
  ["M9", 90.180, 85.650],
  ["M9", 79.380, 73.650],
  ["M9", 79.380, 79.650],
  ["M9", 79.380, 85.650],
  ["M9", 133.380, 73.650],
  ["M9", 133.380, 79.650],
  ["M9", 133.380, 85.650],
  ["M9", 187.380, 73.650],
  ["M9", 187.380, 79.650],
  ["M9", 187.380, 85.650],
  ["M9", 176.580, 73.650],
  ["M9", 176.580, 79.650],
  ["M9", 176.580, 85.650],
  ["M9", 230.580, 73.650],
  ["M9", 230.580, 79.650],
  ["M9", 230.580, 85.650],
  ["M9", 284.580, 73.650],
  ["M9", 284.580, 79.650],
  ["M9", 284.580, 85.650],
  ["M9", 338.580, 73.650],
  ["M9", 338.580, 79.650],
  ["M9", 338.580, 85.650],
  ["M9", 327.780, 73.650],
  ["M9", 327.780, 79.650],
  ["M9", 327.780, 85.650],
  ["M9", 36.180, 123.650],
  ["M9", 36.180, 129.650],
  ["M9", 36.180, 135.650],
  ["M9", 90.180, 123.650],
  ["M9", 90.180, 129.650],
  ["M9", 90.180, 135.650],
  ["M9", 79.380, 123.650],
  ["M9", 79.380, 129.650],
  ["M9", 79.380, 135.650],
  ["M9", 133.380, 123.650],
  ["M9", 133.380, 129.650],
  ["M9", 133.380, 135.650],
  ["M9", 187.380, 123.650],
  ["M9", 187.380, 129.650],
  ["M9", 187.380, 135.650],
  ["M9", 176.580, 123.650],
  ["M9", 176.580, 129.650],
  ["M9", 176.580, 135.650],
  ["M9", 230.580, 123.650],
  ["M9", 230.580, 129.650],
  ["M9", 230.580, 135.650],
  ["M9", 284.580, 123.650],
  ["M9", 284.580, 129.650],
  ["M9", 284.580, 135.650],
  ["M9", 338.580, 123.650],
  ["M9", 338.580, 129.650],
  ["M9", 338.580, 135.650],
  ["M9", 327.780, 123.650],
  ["M9", 327.780, 129.650],
  ["M9", 327.780, 135.650],
]
