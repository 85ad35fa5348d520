# Bumps of the top, written by flow/top/bumps.py from the routed DEF
# one bump a rail every 50 um, 16 um pads on the M9 straps, die 345.384 x 157.680 um

[power]
# 21 bumps
sources.VDD = [
  ["M9", 9.180, 22.840],
  ["M9", 9.180, 28.840],
  ["M9", 9.180, 34.840],
  ["M9", 63.180, 22.840],
  ["M9", 63.180, 28.840],
  ["M9", 63.180, 34.840],
  ["M9", 117.180, 22.840],
  ["M9", 117.180, 28.840],
  ["M9", 117.180, 34.840],
  ["M9", 106.380, 22.840],
  ["M9", 106.380, 28.840],
  ["M9", 106.380, 34.840],
  ["M9", 160.380, 22.840],
  ["M9", 160.380, 28.840],
  ["M9", 160.380, 34.840],
  ["M9", 214.380, 22.840],
  ["M9", 214.380, 28.840],
  ["M9", 214.380, 34.840],
  ["M9", 203.580, 22.840],
  ["M9", 203.580, 28.840],
  ["M9", 203.580, 34.840],
  ["M9", 257.580, 22.840],
  ["M9", 257.580, 28.840],
  ["M9", 257.580, 34.840],
  ["M9", 311.580, 22.840],
  ["M9", 311.580, 28.840],
  ["M9", 311.580, 34.840],
  ["M9", 9.180, 72.840],
  ["M9", 9.180, 78.840],
  ["M9", 9.180, 84.840],
  ["M9", 63.180, 72.840],
  ["M9", 63.180, 78.840],
  ["M9", 63.180, 84.840],
  ["M9", 117.180, 72.840],
  ["M9", 117.180, 78.840],
  ["M9", 117.180, 84.840],
  ["M9", 106.380, 72.840],
  ["M9", 106.380, 78.840],
  ["M9", 106.380, 84.840],
  ["M9", 160.380, 72.840],
  ["M9", 160.380, 78.840],
  ["M9", 160.380, 84.840],
  ["M9", 214.380, 72.840],
  ["M9", 214.380, 78.840],
  ["M9", 214.380, 84.840],
  ["M9", 203.580, 72.840],
  ["M9", 203.580, 78.840],
  ["M9", 203.580, 84.840],
  ["M9", 257.580, 72.840],
  ["M9", 257.580, 78.840],
  ["M9", 257.580, 84.840],
  ["M9", 311.580, 72.840],
  ["M9", 311.580, 78.840],
  ["M9", 311.580, 84.840],
  ["M9", 9.180, 122.840],
  ["M9", 9.180, 128.840],
  ["M9", 9.180, 134.840],
  ["M9", 63.180, 122.840],
  ["M9", 63.180, 128.840],
  ["M9", 63.180, 134.840],
  ["M9", 117.180, 122.840],
  ["M9", 117.180, 128.840],
  ["M9", 117.180, 134.840],
  ["M9", 106.380, 122.840],
  ["M9", 106.380, 128.840],
  ["M9", 106.380, 134.840],
  ["M9", 160.380, 122.840],
  ["M9", 160.380, 128.840],
  ["M9", 160.380, 134.840],
  ["M9", 214.380, 122.840],
  ["M9", 214.380, 128.840],
  ["M9", 214.380, 134.840],
  ["M9", 203.580, 122.840],
  ["M9", 203.580, 128.840],
  ["M9", 203.580, 134.840],
  ["M9", 257.580, 122.840],
  ["M9", 257.580, 128.840],
  ["M9", 257.580, 134.840],
  ["M9", 311.580, 122.840],
  ["M9", 311.580, 128.840],
  ["M9", 311.580, 134.840],
]
# 21 bumps
sources.VSS = [
  ["M9", 36.180, 22.840],
  ["M9", 36.180, 28.840],
  ["M9", 36.180, 34.840],
  ["M9", 90.180, 22.840],
  ["M9", 90.180, 28.840],
  ["M9", 90.180, 34.840],
  ["M9", 79.380, 22.840],
  ["M9", 79.380, 28.840],
  ["M9", 79.380, 34.840],
  ["M9", 133.380, 22.840],
  ["M9", 133.380, 28.840],
  ["M9", 133.380, 34.840],
  ["M9", 187.380, 22.840],
  ["M9", 187.380, 28.840],
  ["M9", 187.380, 34.840],
  ["M9", 241.380, 22.840],
  ["M9", 241.380, 28.840],
  ["M9", 241.380, 34.840],
  ["M9", 230.580, 22.840],
  ["M9", 230.580, 28.840],
  ["M9", 230.580, 34.840],
  ["M9", 284.580, 22.840],
  ["M9", 284.580, 28.840],
  ["M9", 284.580, 34.840],
  ["M9", 338.580, 22.840],
  ["M9", 338.580, 28.840],
  ["M9", 338.580, 34.840],
  ["M9", 36.180, 72.840],
  ["M9", 36.180, 78.840],
  ["M9", 36.180, 84.840],
  ["M9", 90.180, 72.840],
  ["M9", 90.180, 78.840],
  ["M9", 90.180, 84.840],
  ["M9", 79.380, 72.840],
  ["M9", 79.380, 78.840],
  ["M9", 79.380, 84.840],
  ["M9", 133.380, 72.840],
  ["M9", 133.380, 78.840],
  ["M9", 133.380, 84.840],
  ["M9", 187.380, 72.840],
  ["M9", 187.380, 78.840],
  ["M9", 187.380, 84.840],
  ["M9", 241.380, 72.840],
  ["M9", 241.380, 78.840],
  ["M9", 241.380, 84.840],
  ["M9", 230.580, 72.840],
  ["M9", 230.580, 78.840],
  ["M9", 230.580, 84.840],
  ["M9", 284.580, 72.840],
  ["M9", 284.580, 78.840],
  ["M9", 284.580, 84.840],
  ["M9", 338.580, 72.840],
  ["M9", 338.580, 78.840],
  ["M9", 338.580, 84.840],
  ["M9", 36.180, 122.840],
  ["M9", 36.180, 128.840],
  ["M9", 36.180, 134.840],
  ["M9", 90.180, 122.840],
  ["M9", 90.180, 128.840],
  ["M9", 90.180, 134.840],
  ["M9", 79.380, 122.840],
  ["M9", 79.380, 128.840],
  ["M9", 79.380, 134.840],
  ["M9", 133.380, 122.840],
  ["M9", 133.380, 128.840],
  ["M9", 133.380, 134.840],
  ["M9", 187.380, 122.840],
  ["M9", 187.380, 128.840],
  ["M9", 187.380, 134.840],
  ["M9", 241.380, 122.840],
  ["M9", 241.380, 128.840],
  ["M9", 241.380, 134.840],
  ["M9", 230.580, 122.840],
  ["M9", 230.580, 128.840],
  ["M9", 230.580, 134.840],
  ["M9", 284.580, 122.840],
  ["M9", 284.580, 128.840],
  ["M9", 284.580, 134.840],
  ["M9", 338.580, 122.840],
  ["M9", 338.580, 128.840],
  ["M9", 338.580, 134.840],
]
