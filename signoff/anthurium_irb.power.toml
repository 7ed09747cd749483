# POWER
# The chip's bumps sit in a checkerboard over the M9 straps, whose centres
# are at x = 16.96 um for VDD and 6.16 um for VSS, every 21.6 um. VDD bumps
# stand on every second VDD strap from x = 16.96 um, at y = 25.2 um and every
# 50.4 um. VSS bumps stand on every second VSS strap from x = 27.76 um, half a
# pitch higher. M9 is thin, so each bump feeds its strap at three points over
# the 16 um of its pad, not at one.
# Written by flow/bumps.py for the released core, 2.160 2.160 372.384 233.280 um (make power-tables).
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 16.96, 18.00], ["M9", 16.96, 25.20], ["M9", 16.96, 32.40],
  ["M9", 16.96, 68.40], ["M9", 16.96, 75.60], ["M9", 16.96, 82.80],
  ["M9", 16.96, 118.80], ["M9", 16.96, 126.00], ["M9", 16.96, 133.20],
  ["M9", 16.96, 169.20], ["M9", 16.96, 176.40], ["M9", 16.96, 183.60],
  ["M9", 16.96, 219.60], ["M9", 16.96, 226.80], ["M9", 60.16, 18.00],
  ["M9", 60.16, 25.20], ["M9", 60.16, 32.40], ["M9", 60.16, 68.40],
  ["M9", 60.16, 75.60], ["M9", 60.16, 82.80], ["M9", 60.16, 118.80],
  ["M9", 60.16, 126.00], ["M9", 60.16, 133.20], ["M9", 60.16, 169.20],
  ["M9", 60.16, 176.40], ["M9", 60.16, 183.60], ["M9", 60.16, 219.60],
  ["M9", 60.16, 226.80], ["M9", 103.36, 18.00], ["M9", 103.36, 25.20],
  ["M9", 103.36, 32.40], ["M9", 103.36, 68.40], ["M9", 103.36, 75.60],
  ["M9", 103.36, 82.80], ["M9", 103.36, 118.80], ["M9", 103.36, 126.00],
  ["M9", 103.36, 133.20], ["M9", 103.36, 169.20], ["M9", 103.36, 176.40],
  ["M9", 103.36, 183.60], ["M9", 103.36, 219.60], ["M9", 103.36, 226.80],
  ["M9", 146.56, 18.00], ["M9", 146.56, 25.20], ["M9", 146.56, 32.40],
  ["M9", 146.56, 68.40], ["M9", 146.56, 75.60], ["M9", 146.56, 82.80],
  ["M9", 146.56, 118.80], ["M9", 146.56, 126.00], ["M9", 146.56, 133.20],
  ["M9", 146.56, 169.20], ["M9", 146.56, 176.40], ["M9", 146.56, 183.60],
  ["M9", 146.56, 219.60], ["M9", 146.56, 226.80], ["M9", 189.76, 18.00],
  ["M9", 189.76, 25.20], ["M9", 189.76, 32.40], ["M9", 189.76, 68.40],
  ["M9", 189.76, 75.60], ["M9", 189.76, 82.80], ["M9", 189.76, 118.80],
  ["M9", 189.76, 126.00], ["M9", 189.76, 133.20], ["M9", 189.76, 169.20],
  ["M9", 189.76, 176.40], ["M9", 189.76, 183.60], ["M9", 189.76, 219.60],
  ["M9", 189.76, 226.80], ["M9", 232.96, 18.00], ["M9", 232.96, 25.20],
  ["M9", 232.96, 32.40], ["M9", 232.96, 68.40], ["M9", 232.96, 75.60],
  ["M9", 232.96, 82.80], ["M9", 232.96, 118.80], ["M9", 232.96, 126.00],
  ["M9", 232.96, 133.20], ["M9", 232.96, 169.20], ["M9", 232.96, 176.40],
  ["M9", 232.96, 183.60], ["M9", 232.96, 219.60], ["M9", 232.96, 226.80],
  ["M9", 276.16, 18.00], ["M9", 276.16, 25.20], ["M9", 276.16, 32.40],
  ["M9", 276.16, 68.40], ["M9", 276.16, 75.60], ["M9", 276.16, 82.80],
  ["M9", 276.16, 118.80], ["M9", 276.16, 126.00], ["M9", 276.16, 133.20],
  ["M9", 276.16, 169.20], ["M9", 276.16, 176.40], ["M9", 276.16, 183.60],
  ["M9", 276.16, 219.60], ["M9", 276.16, 226.80], ["M9", 319.36, 18.00],
  ["M9", 319.36, 25.20], ["M9", 319.36, 32.40], ["M9", 319.36, 68.40],
  ["M9", 319.36, 75.60], ["M9", 319.36, 82.80], ["M9", 319.36, 118.80],
  ["M9", 319.36, 126.00], ["M9", 319.36, 133.20], ["M9", 319.36, 169.20],
  ["M9", 319.36, 176.40], ["M9", 319.36, 183.60], ["M9", 319.36, 219.60],
  ["M9", 319.36, 226.80], ["M9", 362.56, 18.00], ["M9", 362.56, 25.20],
  ["M9", 362.56, 32.40], ["M9", 362.56, 68.40], ["M9", 362.56, 75.60],
  ["M9", 362.56, 82.80], ["M9", 362.56, 118.80], ["M9", 362.56, 126.00],
  ["M9", 362.56, 133.20], ["M9", 362.56, 169.20], ["M9", 362.56, 176.40],
  ["M9", 362.56, 183.60], ["M9", 362.56, 219.60], ["M9", 362.56, 226.80],
]
sources.VSS = [
  ["M9", 27.76, 43.20], ["M9", 27.76, 50.40], ["M9", 27.76, 57.60],
  ["M9", 27.76, 93.60], ["M9", 27.76, 100.80], ["M9", 27.76, 108.00],
  ["M9", 27.76, 144.00], ["M9", 27.76, 151.20], ["M9", 27.76, 158.40],
  ["M9", 27.76, 194.40], ["M9", 27.76, 201.60], ["M9", 27.76, 208.80],
  ["M9", 70.96, 43.20], ["M9", 70.96, 50.40], ["M9", 70.96, 57.60],
  ["M9", 70.96, 93.60], ["M9", 70.96, 100.80], ["M9", 70.96, 108.00],
  ["M9", 70.96, 144.00], ["M9", 70.96, 151.20], ["M9", 70.96, 158.40],
  ["M9", 70.96, 194.40], ["M9", 70.96, 201.60], ["M9", 70.96, 208.80],
  ["M9", 114.16, 43.20], ["M9", 114.16, 50.40], ["M9", 114.16, 57.60],
  ["M9", 114.16, 93.60], ["M9", 114.16, 100.80], ["M9", 114.16, 108.00],
  ["M9", 114.16, 144.00], ["M9", 114.16, 151.20], ["M9", 114.16, 158.40],
  ["M9", 114.16, 194.40], ["M9", 114.16, 201.60], ["M9", 114.16, 208.80],
  ["M9", 157.36, 43.20], ["M9", 157.36, 50.40], ["M9", 157.36, 57.60],
  ["M9", 157.36, 93.60], ["M9", 157.36, 100.80], ["M9", 157.36, 108.00],
  ["M9", 157.36, 144.00], ["M9", 157.36, 151.20], ["M9", 157.36, 158.40],
  ["M9", 157.36, 194.40], ["M9", 157.36, 201.60], ["M9", 157.36, 208.80],
  ["M9", 200.56, 43.20], ["M9", 200.56, 50.40], ["M9", 200.56, 57.60],
  ["M9", 200.56, 93.60], ["M9", 200.56, 100.80], ["M9", 200.56, 108.00],
  ["M9", 200.56, 144.00], ["M9", 200.56, 151.20], ["M9", 200.56, 158.40],
  ["M9", 200.56, 194.40], ["M9", 200.56, 201.60], ["M9", 200.56, 208.80],
  ["M9", 243.76, 43.20], ["M9", 243.76, 50.40], ["M9", 243.76, 57.60],
  ["M9", 243.76, 93.60], ["M9", 243.76, 100.80], ["M9", 243.76, 108.00],
  ["M9", 243.76, 144.00], ["M9", 243.76, 151.20], ["M9", 243.76, 158.40],
  ["M9", 243.76, 194.40], ["M9", 243.76, 201.60], ["M9", 243.76, 208.80],
  ["M9", 286.96, 43.20], ["M9", 286.96, 50.40], ["M9", 286.96, 57.60],
  ["M9", 286.96, 93.60], ["M9", 286.96, 100.80], ["M9", 286.96, 108.00],
  ["M9", 286.96, 144.00], ["M9", 286.96, 151.20], ["M9", 286.96, 158.40],
  ["M9", 286.96, 194.40], ["M9", 286.96, 201.60], ["M9", 286.96, 208.80],
  ["M9", 330.16, 43.20], ["M9", 330.16, 50.40], ["M9", 330.16, 57.60],
  ["M9", 330.16, 93.60], ["M9", 330.16, 100.80], ["M9", 330.16, 108.00],
  ["M9", 330.16, 144.00], ["M9", 330.16, 151.20], ["M9", 330.16, 158.40],
  ["M9", 330.16, 194.40], ["M9", 330.16, 201.60], ["M9", 330.16, 208.80],
]
