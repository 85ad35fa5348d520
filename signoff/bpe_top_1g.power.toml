# Bumps of the top, written by flow/top/bumps.py from the routed DEF
# one bump a rail every 50 um, 16 um pads on the M9 straps, die 345.384 x 157.680 um

[power]
# 21 bumps
sources.VDD = [
  ["M9", 17.280, 22.840],
  ["M9", 17.280, 28.840],
  ["M9", 17.280, 34.840],
  ["M9", 14.280, 22.840],
  ["M9", 14.280, 28.840],
  ["M9", 14.280, 34.840],
  ["M9", 11.280, 22.840],
  ["M9", 11.280, 28.840],
  ["M9", 11.280, 34.840],
  ["M9", 8.280, 22.840],
  ["M9", 8.280, 28.840],
  ["M9", 8.280, 34.840],
  ["M9", 5.280, 22.840],
  ["M9", 5.280, 28.840],
  ["M9", 5.280, 34.840],
  ["M9", 65.280, 22.840],
  ["M9", 65.280, 28.840],
  ["M9", 65.280, 34.840],
  ["M9", 62.280, 22.840],
  ["M9", 62.280, 28.840],
  ["M9", 62.280, 34.840],
  ["M9", 59.280, 22.840],
  ["M9", 59.280, 28.840],
  ["M9", 59.280, 34.840],
  ["M9", 56.280, 22.840],
  ["M9", 56.280, 28.840],
  ["M9", 56.280, 34.840],
  ["M9", 53.280, 22.840],
  ["M9", 53.280, 28.840],
  ["M9", 53.280, 34.840],
  ["M9", 116.280, 22.840],
  ["M9", 116.280, 28.840],
  ["M9", 116.280, 34.840],
  ["M9", 113.280, 22.840],
  ["M9", 113.280, 28.840],
  ["M9", 113.280, 34.840],
  ["M9", 110.280, 22.840],
  ["M9", 110.280, 28.840],
  ["M9", 110.280, 34.840],
  ["M9", 107.280, 22.840],
  ["M9", 107.280, 28.840],
  ["M9", 107.280, 34.840],
  ["M9", 104.280, 22.840],
  ["M9", 104.280, 28.840],
  ["M9", 104.280, 34.840],
  ["M9", 167.280, 22.840],
  ["M9", 167.280, 28.840],
  ["M9", 167.280, 34.840],
  ["M9", 164.280, 22.840],
  ["M9", 164.280, 28.840],
  ["M9", 164.280, 34.840],
  ["M9", 161.280, 22.840],
  ["M9", 161.280, 28.840],
  ["M9", 161.280, 34.840],
  ["M9", 158.280, 22.840],
  ["M9", 158.280, 28.840],
  ["M9", 158.280, 34.840],
  ["M9", 155.280, 22.840],
  ["M9", 155.280, 28.840],
  ["M9", 155.280, 34.840],
  ["M9", 215.280, 22.840],
  ["M9", 215.280, 28.840],
  ["M9", 215.280, 34.840],
  ["M9", 212.280, 22.840],
  ["M9", 212.280, 28.840],
  ["M9", 212.280, 34.840],
  ["M9", 209.280, 22.840],
  ["M9", 209.280, 28.840],
  ["M9", 209.280, 34.840],
  ["M9", 206.280, 22.840],
  ["M9", 206.280, 28.840],
  ["M9", 206.280, 34.840],
  ["M9", 203.280, 22.840],
  ["M9", 203.280, 28.840],
  ["M9", 203.280, 34.840],
  ["M9", 266.280, 22.840],
  ["M9", 266.280, 28.840],
  ["M9", 266.280, 34.840],
  ["M9", 263.280, 22.840],
  ["M9", 263.280, 28.840],
  ["M9", 263.280, 34.840],
  ["M9", 260.280, 22.840],
  ["M9", 260.280, 28.840],
  ["M9", 260.280, 34.840],
  ["M9", 257.280, 22.840],
  ["M9", 257.280, 28.840],
  ["M9", 257.280, 34.840],
  ["M9", 254.280, 22.840],
  ["M9", 254.280, 28.840],
  ["M9", 254.280, 34.840],
  ["M9", 317.280, 22.840],
  ["M9", 317.280, 28.840],
  ["M9", 317.280, 34.840],
  ["M9", 314.280, 22.840],
  ["M9", 314.280, 28.840],
  ["M9", 314.280, 34.840],
  ["M9", 311.280, 22.840],
  ["M9", 311.280, 28.840],
  ["M9", 311.280, 34.840],
  ["M9", 308.280, 22.840],
  ["M9", 308.280, 28.840],
  ["M9", 308.280, 34.840],
  ["M9", 305.280, 22.840],
  ["M9", 305.280, 28.840],
  ["M9", 305.280, 34.840],
  ["M9", 17.280, 72.840],
  ["M9", 17.280, 78.840],
  ["M9", 17.280, 84.840],
  ["M9", 14.280, 72.840],
  ["M9", 14.280, 78.840],
  ["M9", 14.280, 84.840],
  ["M9", 11.280, 72.840],
  ["M9", 11.280, 78.840],
  ["M9", 11.280, 84.840],
  ["M9", 8.280, 72.840],
  ["M9", 8.280, 78.840],
  ["M9", 8.280, 84.840],
  ["M9", 5.280, 72.840],
  ["M9", 5.280, 78.840],
  ["M9", 5.280, 84.840],
  ["M9", 65.280, 72.840],
  ["M9", 65.280, 78.840],
  ["M9", 65.280, 84.840],
  ["M9", 62.280, 72.840],
  ["M9", 62.280, 78.840],
  ["M9", 62.280, 84.840],
  ["M9", 59.280, 72.840],
  ["M9", 59.280, 78.840],
  ["M9", 59.280, 84.840],
  ["M9", 56.280, 72.840],
  ["M9", 56.280, 78.840],
  ["M9", 56.280, 84.840],
  ["M9", 53.280, 72.840],
  ["M9", 53.280, 78.840],
  ["M9", 53.280, 84.840],
  ["M9", 116.280, 72.840],
  ["M9", 116.280, 78.840],
  ["M9", 116.280, 84.840],
  ["M9", 113.280, 72.840],
  ["M9", 113.280, 78.840],
  ["M9", 113.280, 84.840],
  ["M9", 110.280, 72.840],
  ["M9", 110.280, 78.840],
  ["M9", 110.280, 84.840],
  ["M9", 107.280, 72.840],
  ["M9", 107.280, 78.840],
  ["M9", 107.280, 84.840],
  ["M9", 104.280, 72.840],
  ["M9", 104.280, 78.840],
  ["M9", 104.280, 84.840],
  ["M9", 167.280, 72.840],
  ["M9", 167.280, 78.840],
  ["M9", 167.280, 84.840],
  ["M9", 164.280, 72.840],
  ["M9", 164.280, 78.840],
  ["M9", 164.280, 84.840],
  ["M9", 161.280, 72.840],
  ["M9", 161.280, 78.840],
  ["M9", 161.280, 84.840],
  ["M9", 158.280, 72.840],
  ["M9", 158.280, 78.840],
  ["M9", 158.280, 84.840],
  ["M9", 155.280, 72.840],
  ["M9", 155.280, 78.840],
  ["M9", 155.280, 84.840],
  ["M9", 215.280, 72.840],
  ["M9", 215.280, 78.840],
  ["M9", 215.280, 84.840],
  ["M9", 212.280, 72.840],
  ["M9", 212.280, 78.840],
  ["M9", 212.280, 84.840],
  ["M9", 209.280, 72.840],
  ["M9", 209.280, 78.840],
  ["M9", 209.280, 84.840],
  ["M9", 206.280, 72.840],
  ["M9", 206.280, 78.840],
  ["M9", 206.280, 84.840],
  ["M9", 203.280, 72.840],
  ["M9", 203.280, 78.840],
  ["M9", 203.280, 84.840],
  ["M9", 266.280, 72.840],
  ["M9", 266.280, 78.840],
  ["M9", 266.280, 84.840],
  ["M9", 263.280, 72.840],
  ["M9", 263.280, 78.840],
  ["M9", 263.280, 84.840],
  ["M9", 260.280, 72.840],
  ["M9", 260.280, 78.840],
  ["M9", 260.280, 84.840],
  ["M9", 257.280, 72.840],
  ["M9", 257.280, 78.840],
  ["M9", 257.280, 84.840],
  ["M9", 254.280, 72.840],
  ["M9", 254.280, 78.840],
  ["M9", 254.280, 84.840],
  ["M9", 317.280, 72.840],
  ["M9", 317.280, 78.840],
  ["M9", 317.280, 84.840],
  ["M9", 314.280, 72.840],
  ["M9", 314.280, 78.840],
  ["M9", 314.280, 84.840],
  ["M9", 311.280, 72.840],
  ["M9", 311.280, 78.840],
  ["M9", 311.280, 84.840],
  ["M9", 308.280, 72.840],
  ["M9", 308.280, 78.840],
  ["M9", 308.280, 84.840],
  ["M9", 305.280, 72.840],
  ["M9", 305.280, 78.840],
  ["M9", 305.280, 84.840],
  ["M9", 17.280, 122.840],
  ["M9", 17.280, 128.840],
  ["M9", 17.280, 134.840],
  ["M9", 14.280, 122.840],
  ["M9", 14.280, 128.840],
  ["M9", 14.280, 134.840],
  ["M9", 11.280, 122.840],
  ["M9", 11.280, 128.840],
  ["M9", 11.280, 134.840],
  ["M9", 8.280, 122.840],
  ["M9", 8.280, 128.840],
  ["M9", 8.280, 134.840],
  ["M9", 5.280, 122.840],
  ["M9", 5.280, 128.840],
  ["M9", 5.280, 134.840],
  ["M9", 65.280, 122.840],
  ["M9", 65.280, 128.840],
  ["M9", 65.280, 134.840],
  ["M9", 62.280, 122.840],
  ["M9", 62.280, 128.840],
  ["M9", 62.280, 134.840],
  ["M9", 59.280, 122.840],
  ["M9", 59.280, 128.840],
  ["M9", 59.280, 134.840],
  ["M9", 56.280, 122.840],
  ["M9", 56.280, 128.840],
  ["M9", 56.280, 134.840],
  ["M9", 53.280, 122.840],
  ["M9", 53.280, 128.840],
  ["M9", 53.280, 134.840],
  ["M9", 116.280, 122.840],
  ["M9", 116.280, 128.840],
  ["M9", 116.280, 134.840],
  ["M9", 113.280, 122.840],
  ["M9", 113.280, 128.840],
  ["M9", 113.280, 134.840],
  ["M9", 110.280, 122.840],
  ["M9", 110.280, 128.840],
  ["M9", 110.280, 134.840],
  ["M9", 107.280, 122.840],
  ["M9", 107.280, 128.840],
  ["M9", 107.280, 134.840],
  ["M9", 104.280, 122.840],
  ["M9", 104.280, 128.840],
  ["M9", 104.280, 134.840],
  ["M9", 167.280, 122.840],
  ["M9", 167.280, 128.840],
  ["M9", 167.280, 134.840],
  ["M9", 164.280, 122.840],
  ["M9", 164.280, 128.840],
  ["M9", 164.280, 134.840],
  ["M9", 161.280, 122.840],
  ["M9", 161.280, 128.840],
  ["M9", 161.280, 134.840],
  ["M9", 158.280, 122.840],
  ["M9", 158.280, 128.840],
  ["M9", 158.280, 134.840],
  ["M9", 155.280, 122.840],
  ["M9", 155.280, 128.840],
  ["M9", 155.280, 134.840],
  ["M9", 215.280, 122.840],
  ["M9", 215.280, 128.840],
  ["M9", 215.280, 134.840],
  ["M9", 212.280, 122.840],
  ["M9", 212.280, 128.840],
  ["M9", 212.280, 134.840],
  ["M9", 209.280, 122.840],
  ["M9", 209.280, 128.840],
  ["M9", 209.280, 134.840],
  ["M9", 206.280, 122.840],
  ["M9", 206.280, 128.840],
  ["M9", 206.280, 134.840],
  ["M9", 203.280, 122.840],
  ["M9", 203.280, 128.840],
  ["M9", 203.280, 134.840],
  ["M9", 266.280, 122.840],
  ["M9", 266.280, 128.840],
  ["M9", 266.280, 134.840],
  ["M9", 263.280, 122.840],
  ["M9", 263.280, 128.840],
  ["M9", 263.280, 134.840],
  ["M9", 260.280, 122.840],
  ["M9", 260.280, 128.840],
  ["M9", 260.280, 134.840],
  ["M9", 257.280, 122.840],
  ["M9", 257.280, 128.840],
  ["M9", 257.280, 134.840],
  ["M9", 254.280, 122.840],
  ["M9", 254.280, 128.840],
  ["M9", 254.280, 134.840],
  ["M9", 317.280, 122.840],
  ["M9", 317.280, 128.840],
  ["M9", 317.280, 134.840],
  ["M9", 314.280, 122.840],
  ["M9", 314.280, 128.840],
  ["M9", 314.280, 134.840],
  ["M9", 311.280, 122.840],
  ["M9", 311.280, 128.840],
  ["M9", 311.280, 134.840],
  ["M9", 308.280, 122.840],
  ["M9", 308.280, 128.840],
  ["M9", 308.280, 134.840],
  ["M9", 305.280, 122.840],
  ["M9", 305.280, 128.840],
  ["M9", 305.280, 134.840],
]
# 21 bumps
sources.VSS = [
  ["M9", 39.780, 22.840],
  ["M9", 39.780, 28.840],
  ["M9", 39.780, 34.840],
  ["M9", 36.780, 22.840],
  ["M9", 36.780, 28.840],
  ["M9", 36.780, 34.840],
  ["M9", 33.780, 22.840],
  ["M9", 33.780, 28.840],
  ["M9", 33.780, 34.840],
  ["M9", 30.780, 22.840],
  ["M9", 30.780, 28.840],
  ["M9", 30.780, 34.840],
  ["M9", 27.780, 22.840],
  ["M9", 27.780, 28.840],
  ["M9", 27.780, 34.840],
  ["M9", 90.780, 22.840],
  ["M9", 90.780, 28.840],
  ["M9", 90.780, 34.840],
  ["M9", 87.780, 22.840],
  ["M9", 87.780, 28.840],
  ["M9", 87.780, 34.840],
  ["M9", 84.780, 22.840],
  ["M9", 84.780, 28.840],
  ["M9", 84.780, 34.840],
  ["M9", 81.780, 22.840],
  ["M9", 81.780, 28.840],
  ["M9", 81.780, 34.840],
  ["M9", 78.780, 22.840],
  ["M9", 78.780, 28.840],
  ["M9", 78.780, 34.840],
  ["M9", 141.780, 22.840],
  ["M9", 141.780, 28.840],
  ["M9", 141.780, 34.840],
  ["M9", 138.780, 22.840],
  ["M9", 138.780, 28.840],
  ["M9", 138.780, 34.840],
  ["M9", 135.780, 22.840],
  ["M9", 135.780, 28.840],
  ["M9", 135.780, 34.840],
  ["M9", 132.780, 22.840],
  ["M9", 132.780, 28.840],
  ["M9", 132.780, 34.840],
  ["M9", 129.780, 22.840],
  ["M9", 129.780, 28.840],
  ["M9", 129.780, 34.840],
  ["M9", 189.780, 22.840],
  ["M9", 189.780, 28.840],
  ["M9", 189.780, 34.840],
  ["M9", 186.780, 22.840],
  ["M9", 186.780, 28.840],
  ["M9", 186.780, 34.840],
  ["M9", 183.780, 22.840],
  ["M9", 183.780, 28.840],
  ["M9", 183.780, 34.840],
  ["M9", 180.780, 22.840],
  ["M9", 180.780, 28.840],
  ["M9", 180.780, 34.840],
  ["M9", 177.780, 22.840],
  ["M9", 177.780, 28.840],
  ["M9", 177.780, 34.840],
  ["M9", 240.780, 22.840],
  ["M9", 240.780, 28.840],
  ["M9", 240.780, 34.840],
  ["M9", 237.780, 22.840],
  ["M9", 237.780, 28.840],
  ["M9", 237.780, 34.840],
  ["M9", 234.780, 22.840],
  ["M9", 234.780, 28.840],
  ["M9", 234.780, 34.840],
  ["M9", 231.780, 22.840],
  ["M9", 231.780, 28.840],
  ["M9", 231.780, 34.840],
  ["M9", 228.780, 22.840],
  ["M9", 228.780, 28.840],
  ["M9", 228.780, 34.840],
  ["M9", 291.780, 22.840],
  ["M9", 291.780, 28.840],
  ["M9", 291.780, 34.840],
  ["M9", 288.780, 22.840],
  ["M9", 288.780, 28.840],
  ["M9", 288.780, 34.840],
  ["M9", 285.780, 22.840],
  ["M9", 285.780, 28.840],
  ["M9", 285.780, 34.840],
  ["M9", 282.780, 22.840],
  ["M9", 282.780, 28.840],
  ["M9", 282.780, 34.840],
  ["M9", 279.780, 22.840],
  ["M9", 279.780, 28.840],
  ["M9", 279.780, 34.840],
  ["M9", 339.780, 22.840],
  ["M9", 339.780, 28.840],
  ["M9", 339.780, 34.840],
  ["M9", 336.780, 22.840],
  ["M9", 336.780, 28.840],
  ["M9", 336.780, 34.840],
  ["M9", 333.780, 22.840],
  ["M9", 333.780, 28.840],
  ["M9", 333.780, 34.840],
  ["M9", 330.780, 22.840],
  ["M9", 330.780, 28.840],
  ["M9", 330.780, 34.840],
  ["M9", 327.780, 22.840],
  ["M9", 327.780, 28.840],
  ["M9", 327.780, 34.840],
  ["M9", 39.780, 72.840],
  ["M9", 39.780, 78.840],
  ["M9", 39.780, 84.840],
  ["M9", 36.780, 72.840],
  ["M9", 36.780, 78.840],
  ["M9", 36.780, 84.840],
  ["M9", 33.780, 72.840],
  ["M9", 33.780, 78.840],
  ["M9", 33.780, 84.840],
  ["M9", 30.780, 72.840],
  ["M9", 30.780, 78.840],
  ["M9", 30.780, 84.840],
  ["M9", 27.780, 72.840],
  ["M9", 27.780, 78.840],
  ["M9", 27.780, 84.840],
  ["M9", 90.780, 72.840],
  ["M9", 90.780, 78.840],
  ["M9", 90.780, 84.840],
  ["M9", 87.780, 72.840],
  ["M9", 87.780, 78.840],
  ["M9", 87.780, 84.840],
  ["M9", 84.780, 72.840],
  ["M9", 84.780, 78.840],
  ["M9", 84.780, 84.840],
  ["M9", 81.780, 72.840],
  ["M9", 81.780, 78.840],
  ["M9", 81.780, 84.840],
  ["M9", 78.780, 72.840],
  ["M9", 78.780, 78.840],
  ["M9", 78.780, 84.840],
  ["M9", 141.780, 72.840],
  ["M9", 141.780, 78.840],
  ["M9", 141.780, 84.840],
  ["M9", 138.780, 72.840],
  ["M9", 138.780, 78.840],
  ["M9", 138.780, 84.840],
  ["M9", 135.780, 72.840],
  ["M9", 135.780, 78.840],
  ["M9", 135.780, 84.840],
  ["M9", 132.780, 72.840],
  ["M9", 132.780, 78.840],
  ["M9", 132.780, 84.840],
  ["M9", 129.780, 72.840],
  ["M9", 129.780, 78.840],
  ["M9", 129.780, 84.840],
  ["M9", 189.780, 72.840],
  ["M9", 189.780, 78.840],
  ["M9", 189.780, 84.840],
  ["M9", 186.780, 72.840],
  ["M9", 186.780, 78.840],
  ["M9", 186.780, 84.840],
  ["M9", 183.780, 72.840],
  ["M9", 183.780, 78.840],
  ["M9", 183.780, 84.840],
  ["M9", 180.780, 72.840],
  ["M9", 180.780, 78.840],
  ["M9", 180.780, 84.840],
  ["M9", 177.780, 72.840],
  ["M9", 177.780, 78.840],
  ["M9", 177.780, 84.840],
  ["M9", 240.780, 72.840],
  ["M9", 240.780, 78.840],
  ["M9", 240.780, 84.840],
  ["M9", 237.780, 72.840],
  ["M9", 237.780, 78.840],
  ["M9", 237.780, 84.840],
  ["M9", 234.780, 72.840],
  ["M9", 234.780, 78.840],
  ["M9", 234.780, 84.840],
  ["M9", 231.780, 72.840],
  ["M9", 231.780, 78.840],
  ["M9", 231.780, 84.840],
  ["M9", 228.780, 72.840],
  ["M9", 228.780, 78.840],
  ["M9", 228.780, 84.840],
  ["M9", 291.780, 72.840],
  ["M9", 291.780, 78.840],
  ["M9", 291.780, 84.840],
  ["M9", 288.780, 72.840],
  ["M9", 288.780, 78.840],
  ["M9", 288.780, 84.840],
  ["M9", 285.780, 72.840],
  ["M9", 285.780, 78.840],
  ["M9", 285.780, 84.840],
  ["M9", 282.780, 72.840],
  ["M9", 282.780, 78.840],
  ["M9", 282.780, 84.840],
  ["M9", 279.780, 72.840],
  ["M9", 279.780, 78.840],
  ["M9", 279.780, 84.840],
  ["M9", 339.780, 72.840],
  ["M9", 339.780, 78.840],
  ["M9", 339.780, 84.840],
  ["M9", 336.780, 72.840],
  ["M9", 336.780, 78.840],
  ["M9", 336.780, 84.840],
  ["M9", 333.780, 72.840],
  ["M9", 333.780, 78.840],
  ["M9", 333.780, 84.840],
  ["M9", 330.780, 72.840],
  ["M9", 330.780, 78.840],
  ["M9", 330.780, 84.840],
  ["M9", 327.780, 72.840],
  ["M9", 327.780, 78.840],
  ["M9", 327.780, 84.840],
  ["M9", 39.780, 122.840],
  ["M9", 39.780, 128.840],
  ["M9", 39.780, 134.840],
  ["M9", 36.780, 122.840],
  ["M9", 36.780, 128.840],
  ["M9", 36.780, 134.840],
  ["M9", 33.780, 122.840],
  ["M9", 33.780, 128.840],
  ["M9", 33.780, 134.840],
  ["M9", 30.780, 122.840],
  ["M9", 30.780, 128.840],
  ["M9", 30.780, 134.840],
  ["M9", 27.780, 122.840],
  ["M9", 27.780, 128.840],
  ["M9", 27.780, 134.840],
  ["M9", 90.780, 122.840],
  ["M9", 90.780, 128.840],
  ["M9", 90.780, 134.840],
  ["M9", 87.780, 122.840],
  ["M9", 87.780, 128.840],
  ["M9", 87.780, 134.840],
  ["M9", 84.780, 122.840],
  ["M9", 84.780, 128.840],
  ["M9", 84.780, 134.840],
  ["M9", 81.780, 122.840],
  ["M9", 81.780, 128.840],
  ["M9", 81.780, 134.840],
  ["M9", 78.780, 122.840],
  ["M9", 78.780, 128.840],
  ["M9", 78.780, 134.840],
  ["M9", 141.780, 122.840],
  ["M9", 141.780, 128.840],
  ["M9", 141.780, 134.840],
  ["M9", 138.780, 122.840],
  ["M9", 138.780, 128.840],
  ["M9", 138.780, 134.840],
  ["M9", 135.780, 122.840],
  ["M9", 135.780, 128.840],
  ["M9", 135.780, 134.840],
  ["M9", 132.780, 122.840],
  ["M9", 132.780, 128.840],
  ["M9", 132.780, 134.840],
  ["M9", 129.780, 122.840],
  ["M9", 129.780, 128.840],
  ["M9", 129.780, 134.840],
  ["M9", 189.780, 122.840],
  ["M9", 189.780, 128.840],
  ["M9", 189.780, 134.840],
  ["M9", 186.780, 122.840],
  ["M9", 186.780, 128.840],
  ["M9", 186.780, 134.840],
  ["M9", 183.780, 122.840],
  ["M9", 183.780, 128.840],
  ["M9", 183.780, 134.840],
  ["M9", 180.780, 122.840],
  ["M9", 180.780, 128.840],
  ["M9", 180.780, 134.840],
  ["M9", 177.780, 122.840],
  ["M9", 177.780, 128.840],
  ["M9", 177.780, 134.840],
  ["M9", 240.780, 122.840],
  ["M9", 240.780, 128.840],
  ["M9", 240.780, 134.840],
  ["M9", 237.780, 122.840],
  ["M9", 237.780, 128.840],
  ["M9", 237.780, 134.840],
  ["M9", 234.780, 122.840],
  ["M9", 234.780, 128.840],
  ["M9", 234.780, 134.840],
  ["M9", 231.780, 122.840],
  ["M9", 231.780, 128.840],
  ["M9", 231.780, 134.840],
  ["M9", 228.780, 122.840],
  ["M9", 228.780, 128.840],
  ["M9", 228.780, 134.840],
  ["M9", 291.780, 122.840],
  ["M9", 291.780, 128.840],
  ["M9", 291.780, 134.840],
  ["M9", 288.780, 122.840],
  ["M9", 288.780, 128.840],
  ["M9", 288.780, 134.840],
  ["M9", 285.780, 122.840],
  ["M9", 285.780, 128.840],
  ["M9", 285.780, 134.840],
  ["M9", 282.780, 122.840],
  ["M9", 282.780, 128.840],
  ["M9", 282.780, 134.840],
  ["M9", 279.780, 122.840],
  ["M9", 279.780, 128.840],
  ["M9", 279.780, 134.840],
  ["M9", 339.780, 122.840],
  ["M9", 339.780, 128.840],
  ["M9", 339.780, 134.840],
  ["M9", 336.780, 122.840],
  ["M9", 336.780, 128.840],
  ["M9", 336.780, 134.840],
  ["M9", 333.780, 122.840],
  ["M9", 333.780, 128.840],
  ["M9", 333.780, 134.840],
  ["M9", 330.780, 122.840],
  ["M9", 330.780, 128.840],
  ["M9", 330.780, 134.840],
  ["M9", 327.780, 122.840],
  ["M9", 327.780, 128.840],
  ["M9", 327.780, 134.840],
]
