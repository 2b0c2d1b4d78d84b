# IR feed points of dcmb, for both releases

# The chip's grid meets the block's M8 and M9 straps all along them, and
# its bumps are taken to stand about 50 um apart for each rail, a common
# microbump pitch. So every M9 strap is fed every 50 um, on five rows from
# y = 9 um. The straps stand at the outline fixed at RTL freeze (VDD from
# x = 14.4 um, VSS from x = 10.8 um, every 10.8 um) and the points move
# with them.
[power]
sources.VDD = [
  ["M9", 14.4, 9.0], ["M9", 25.2, 9.0], ["M9", 36.0, 9.0], ["M9", 46.8, 9.0], ["M9", 57.6, 9.0], ["M9", 68.4, 9.0], ["M9", 79.2, 9.0], ["M9", 90.0, 9.0], ["M9", 100.8, 9.0], ["M9", 111.6, 9.0], ["M9", 122.4, 9.0], ["M9", 133.2, 9.0], ["M9", 144.0, 9.0], ["M9", 154.8, 9.0], ["M9", 165.6, 9.0], ["M9", 176.4, 9.0], ["M9", 187.2, 9.0], ["M9", 198.0, 9.0], ["M9", 208.8, 9.0], ["M9", 219.6, 9.0], ["M9", 230.4, 9.0], ["M9", 241.2, 9.0], ["M9", 252.0, 9.0], ["M9", 262.8, 9.0], ["M9", 273.6, 9.0], ["M9", 284.4, 9.0], ["M9", 295.2, 9.0], ["M9", 306.0, 9.0], ["M9", 316.8, 9.0], ["M9", 327.6, 9.0], ["M9", 338.4, 9.0],
  ["M9", 14.4, 59.0], ["M9", 25.2, 59.0], ["M9", 36.0, 59.0], ["M9", 46.8, 59.0], ["M9", 57.6, 59.0], ["M9", 68.4, 59.0], ["M9", 79.2, 59.0], ["M9", 90.0, 59.0], ["M9", 100.8, 59.0], ["M9", 111.6, 59.0], ["M9", 122.4, 59.0], ["M9", 133.2, 59.0], ["M9", 144.0, 59.0], ["M9", 154.8, 59.0], ["M9", 165.6, 59.0], ["M9", 176.4, 59.0], ["M9", 187.2, 59.0], ["M9", 198.0, 59.0], ["M9", 208.8, 59.0], ["M9", 219.6, 59.0], ["M9", 230.4, 59.0], ["M9", 241.2, 59.0], ["M9", 252.0, 59.0], ["M9", 262.8, 59.0], ["M9", 273.6, 59.0], ["M9", 284.4, 59.0], ["M9", 295.2, 59.0], ["M9", 306.0, 59.0], ["M9", 316.8, 59.0], ["M9", 327.6, 59.0], ["M9", 338.4, 59.0],
  ["M9", 14.4, 109.0], ["M9", 25.2, 109.0], ["M9", 36.0, 109.0], ["M9", 46.8, 109.0], ["M9", 57.6, 109.0], ["M9", 68.4, 109.0], ["M9", 79.2, 109.0], ["M9", 90.0, 109.0], ["M9", 100.8, 109.0], ["M9", 111.6, 109.0], ["M9", 122.4, 109.0], ["M9", 133.2, 109.0], ["M9", 144.0, 109.0], ["M9", 154.8, 109.0], ["M9", 165.6, 109.0], ["M9", 176.4, 109.0], ["M9", 187.2, 109.0], ["M9", 198.0, 109.0], ["M9", 208.8, 109.0], ["M9", 219.6, 109.0], ["M9", 230.4, 109.0], ["M9", 241.2, 109.0], ["M9", 252.0, 109.0], ["M9", 262.8, 109.0], ["M9", 273.6, 109.0], ["M9", 284.4, 109.0], ["M9", 295.2, 109.0], ["M9", 306.0, 109.0], ["M9", 316.8, 109.0], ["M9", 327.6, 109.0], ["M9", 338.4, 109.0],
  ["M9", 14.4, 159.0], ["M9", 25.2, 159.0], ["M9", 36.0, 159.0], ["M9", 46.8, 159.0], ["M9", 57.6, 159.0], ["M9", 68.4, 159.0], ["M9", 79.2, 159.0], ["M9", 90.0, 159.0], ["M9", 100.8, 159.0], ["M9", 111.6, 159.0], ["M9", 122.4, 159.0], ["M9", 133.2, 159.0], ["M9", 144.0, 159.0], ["M9", 154.8, 159.0], ["M9", 165.6, 159.0], ["M9", 176.4, 159.0], ["M9", 187.2, 159.0], ["M9", 198.0, 159.0], ["M9", 208.8, 159.0], ["M9", 219.6, 159.0], ["M9", 230.4, 159.0], ["M9", 241.2, 159.0], ["M9", 252.0, 159.0], ["M9", 262.8, 159.0], ["M9", 273.6, 159.0], ["M9", 284.4, 159.0], ["M9", 295.2, 159.0], ["M9", 306.0, 159.0], ["M9", 316.8, 159.0], ["M9", 327.6, 159.0], ["M9", 338.4, 159.0],
  ["M9", 14.4, 209.0], ["M9", 25.2, 209.0], ["M9", 36.0, 209.0], ["M9", 46.8, 209.0], ["M9", 57.6, 209.0], ["M9", 68.4, 209.0], ["M9", 79.2, 209.0], ["M9", 90.0, 209.0], ["M9", 100.8, 209.0], ["M9", 111.6, 209.0], ["M9", 122.4, 209.0], ["M9", 133.2, 209.0], ["M9", 144.0, 209.0], ["M9", 154.8, 209.0], ["M9", 165.6, 209.0], ["M9", 176.4, 209.0], ["M9", 187.2, 209.0], ["M9", 198.0, 209.0], ["M9", 208.8, 209.0], ["M9", 219.6, 209.0], ["M9", 230.4, 209.0], ["M9", 241.2, 209.0], ["M9", 252.0, 209.0], ["M9", 262.8, 209.0], ["M9", 273.6, 209.0], ["M9", 284.4, 209.0], ["M9", 295.2, 209.0], ["M9", 306.0, 209.0], ["M9", 316.8, 209.0], ["M9", 327.6, 209.0], ["M9", 338.4, 209.0],
]
sources.VSS = [
  ["M9", 10.8, 9.0], ["M9", 21.6, 9.0], ["M9", 32.4, 9.0], ["M9", 43.2, 9.0], ["M9", 54.0, 9.0], ["M9", 64.8, 9.0], ["M9", 75.6, 9.0], ["M9", 86.4, 9.0], ["M9", 97.2, 9.0], ["M9", 108.0, 9.0], ["M9", 118.8, 9.0], ["M9", 129.6, 9.0], ["M9", 140.4, 9.0], ["M9", 151.2, 9.0], ["M9", 162.0, 9.0], ["M9", 172.8, 9.0], ["M9", 183.6, 9.0], ["M9", 194.4, 9.0], ["M9", 205.2, 9.0], ["M9", 216.0, 9.0], ["M9", 226.8, 9.0], ["M9", 237.6, 9.0], ["M9", 248.4, 9.0], ["M9", 259.2, 9.0], ["M9", 270.0, 9.0], ["M9", 280.8, 9.0], ["M9", 291.6, 9.0], ["M9", 302.4, 9.0], ["M9", 313.2, 9.0], ["M9", 324.0, 9.0], ["M9", 334.8, 9.0],
  ["M9", 10.8, 59.0], ["M9", 21.6, 59.0], ["M9", 32.4, 59.0], ["M9", 43.2, 59.0], ["M9", 54.0, 59.0], ["M9", 64.8, 59.0], ["M9", 75.6, 59.0], ["M9", 86.4, 59.0], ["M9", 97.2, 59.0], ["M9", 108.0, 59.0], ["M9", 118.8, 59.0], ["M9", 129.6, 59.0], ["M9", 140.4, 59.0], ["M9", 151.2, 59.0], ["M9", 162.0, 59.0], ["M9", 172.8, 59.0], ["M9", 183.6, 59.0], ["M9", 194.4, 59.0], ["M9", 205.2, 59.0], ["M9", 216.0, 59.0], ["M9", 226.8, 59.0], ["M9", 237.6, 59.0], ["M9", 248.4, 59.0], ["M9", 259.2, 59.0], ["M9", 270.0, 59.0], ["M9", 280.8, 59.0], ["M9", 291.6, 59.0], ["M9", 302.4, 59.0], ["M9", 313.2, 59.0], ["M9", 324.0, 59.0], ["M9", 334.8, 59.0],
  ["M9", 10.8, 109.0], ["M9", 21.6, 109.0], ["M9", 32.4, 109.0], ["M9", 43.2, 109.0], ["M9", 54.0, 109.0], ["M9", 64.8, 109.0], ["M9", 75.6, 109.0], ["M9", 86.4, 109.0], ["M9", 97.2, 109.0], ["M9", 108.0, 109.0], ["M9", 118.8, 109.0], ["M9", 129.6, 109.0], ["M9", 140.4, 109.0], ["M9", 151.2, 109.0], ["M9", 162.0, 109.0], ["M9", 172.8, 109.0], ["M9", 183.6, 109.0], ["M9", 194.4, 109.0], ["M9", 205.2, 109.0], ["M9", 216.0, 109.0], ["M9", 226.8, 109.0], ["M9", 237.6, 109.0], ["M9", 248.4, 109.0], ["M9", 259.2, 109.0], ["M9", 270.0, 109.0], ["M9", 280.8, 109.0], ["M9", 291.6, 109.0], ["M9", 302.4, 109.0], ["M9", 313.2, 109.0], ["M9", 324.0, 109.0], ["M9", 334.8, 109.0],
  ["M9", 10.8, 159.0], ["M9", 21.6, 159.0], ["M9", 32.4, 159.0], ["M9", 43.2, 159.0], ["M9", 54.0, 159.0], ["M9", 64.8, 159.0], ["M9", 75.6, 159.0], ["M9", 86.4, 159.0], ["M9", 97.2, 159.0], ["M9", 108.0, 159.0], ["M9", 118.8, 159.0], ["M9", 129.6, 159.0], ["M9", 140.4, 159.0], ["M9", 151.2, 159.0], ["M9", 162.0, 159.0], ["M9", 172.8, 159.0], ["M9", 183.6, 159.0], ["M9", 194.4, 159.0], ["M9", 205.2, 159.0], ["M9", 216.0, 159.0], ["M9", 226.8, 159.0], ["M9", 237.6, 159.0], ["M9", 248.4, 159.0], ["M9", 259.2, 159.0], ["M9", 270.0, 159.0], ["M9", 280.8, 159.0], ["M9", 291.6, 159.0], ["M9", 302.4, 159.0], ["M9", 313.2, 159.0], ["M9", 324.0, 159.0], ["M9", 334.8, 159.0],
  ["M9", 10.8, 209.0], ["M9", 21.6, 209.0], ["M9", 32.4, 209.0], ["M9", 43.2, 209.0], ["M9", 54.0, 209.0], ["M9", 64.8, 209.0], ["M9", 75.6, 209.0], ["M9", 86.4, 209.0], ["M9", 97.2, 209.0], ["M9", 108.0, 209.0], ["M9", 118.8, 209.0], ["M9", 129.6, 209.0], ["M9", 140.4, 209.0], ["M9", 151.2, 209.0], ["M9", 162.0, 209.0], ["M9", 172.8, 209.0], ["M9", 183.6, 209.0], ["M9", 194.4, 209.0], ["M9", 205.2, 209.0], ["M9", 216.0, 209.0], ["M9", 226.8, 209.0], ["M9", 237.6, 209.0], ["M9", 248.4, 209.0], ["M9", 259.2, 209.0], ["M9", 270.0, 209.0], ["M9", 280.8, 209.0], ["M9", 291.6, 209.0], ["M9", 302.4, 209.0], ["M9", 313.2, 209.0], ["M9", 324.0, 209.0], ["M9", 334.8, 209.0],
]
