# Bump feed points of the top, written by flow/mgt/bump_sources.tcl
[power]
sources.VDD = [
  ["M9", 537.540, 19.000],
  ["M9", 537.540, 25.000],
  ["M9", 537.540, 31.000],
  ["M9", 537.540, 69.000],
  ["M9", 537.540, 75.000],
  ["M9", 537.540, 81.000],
  ["M9", 537.540, 119.000],
  ["M9", 537.540, 125.000],
  ["M9", 537.540, 131.000],
  ["M9", 537.540, 169.000],
  ["M9", 537.540, 175.000],
  ["M9", 537.540, 181.000],
  ["M9", 537.540, 219.000],
  ["M9", 537.540, 225.000],
  ["M9", 537.540, 231.000],
  ["M9", 487.540, 19.000],
  ["M9", 487.540, 25.000],
  ["M9", 487.540, 31.000],
  ["M9", 487.540, 69.000],
  ["M9", 487.540, 75.000],
  ["M9", 487.540, 81.000],
  ["M9", 487.540, 119.000],
  ["M9", 487.540, 125.000],
  ["M9", 487.540, 131.000],
  ["M9", 487.540, 169.000],
  ["M9", 487.540, 175.000],
  ["M9", 487.540, 181.000],
  ["M9", 487.540, 219.000],
  ["M9", 487.540, 225.000],
  ["M9", 487.540, 231.000],
  ["M9", 437.540, 19.000],
  ["M9", 437.540, 25.000],
  ["M9", 437.540, 31.000],
  ["M9", 437.540, 69.000],
  ["M9", 437.540, 75.000],
  ["M9", 437.540, 81.000],
  ["M9", 437.540, 119.000],
  ["M9", 437.540, 125.000],
  ["M9", 437.540, 131.000],
  ["M9", 437.540, 169.000],
  ["M9", 437.540, 175.000],
  ["M9", 437.540, 181.000],
  ["M9", 437.540, 219.000],
  ["M9", 437.540, 225.000],
  ["M9", 437.540, 231.000],
  ["M9", 387.540, 19.000],
  ["M9", 387.540, 25.000],
  ["M9", 387.540, 31.000],
  ["M9", 387.540, 69.000],
  ["M9", 387.540, 75.000],
  ["M9", 387.540, 81.000],
  ["M9", 387.540, 119.000],
  ["M9", 387.540, 125.000],
  ["M9", 387.540, 131.000],
  ["M9", 387.540, 169.000],
  ["M9", 387.540, 175.000],
  ["M9", 387.540, 181.000],
  ["M9", 387.540, 219.000],
  ["M9", 387.540, 225.000],
  ["M9", 387.540, 231.000],
  ["M9", 337.540, 19.000],
  ["M9", 337.540, 25.000],
  ["M9", 337.540, 31.000],
  ["M9", 337.540, 69.000],
  ["M9", 337.540, 75.000],
  ["M9", 337.540, 81.000],
  ["M9", 337.540, 119.000],
  ["M9", 337.540, 125.000],
  ["M9", 337.540, 131.000],
  ["M9", 337.540, 169.000],
  ["M9", 337.540, 175.000],
  ["M9", 337.540, 181.000],
  ["M9", 337.540, 219.000],
  ["M9", 337.540, 225.000],
  ["M9", 337.540, 231.000],
  ["M9", 287.540, 19.000],
  ["M9", 287.540, 25.000],
  ["M9", 287.540, 31.000],
  ["M9", 287.540, 69.000],
  ["M9", 287.540, 75.000],
  ["M9", 287.540, 81.000],
  ["M9", 287.540, 119.000],
  ["M9", 287.540, 125.000],
  ["M9", 287.540, 131.000],
  ["M9", 287.540, 169.000],
  ["M9", 287.540, 175.000],
  ["M9", 287.540, 181.000],
  ["M9", 287.540, 219.000],
  ["M9", 287.540, 225.000],
  ["M9", 287.540, 231.000],
  ["M9", 237.540, 19.000],
  ["M9", 237.540, 25.000],
  ["M9", 237.540, 31.000],
  ["M9", 237.540, 69.000],
  ["M9", 237.540, 75.000],
  ["M9", 237.540, 81.000],
  ["M9", 237.540, 119.000],
  ["M9", 237.540, 125.000],
  ["M9", 237.540, 131.000],
  ["M9", 237.540, 169.000],
  ["M9", 237.540, 175.000],
  ["M9", 237.540, 181.000],
  ["M9", 237.540, 219.000],
  ["M9", 237.540, 225.000],
  ["M9", 237.540, 231.000],
  ["M9", 187.540, 19.000],
  ["M9", 187.540, 25.000],
  ["M9", 187.540, 31.000],
  ["M9", 187.540, 69.000],
  ["M9", 187.540, 75.000],
  ["M9", 187.540, 81.000],
  ["M9", 187.540, 119.000],
  ["M9", 187.540, 125.000],
  ["M9", 187.540, 131.000],
  ["M9", 187.540, 169.000],
  ["M9", 187.540, 175.000],
  ["M9", 187.540, 181.000],
  ["M9", 187.540, 219.000],
  ["M9", 187.540, 225.000],
  ["M9", 187.540, 231.000],
  ["M9", 137.540, 19.000],
  ["M9", 137.540, 25.000],
  ["M9", 137.540, 31.000],
  ["M9", 137.540, 69.000],
  ["M9", 137.540, 75.000],
  ["M9", 137.540, 81.000],
  ["M9", 137.540, 119.000],
  ["M9", 137.540, 125.000],
  ["M9", 137.540, 131.000],
  ["M9", 137.540, 169.000],
  ["M9", 137.540, 175.000],
  ["M9", 137.540, 181.000],
  ["M9", 137.540, 219.000],
  ["M9", 137.540, 225.000],
  ["M9", 137.540, 231.000],
  ["M9", 87.540, 19.000],
  ["M9", 87.540, 25.000],
  ["M9", 87.540, 31.000],
  ["M9", 87.540, 69.000],
  ["M9", 87.540, 75.000],
  ["M9", 87.540, 81.000],
  ["M9", 87.540, 119.000],
  ["M9", 87.540, 125.000],
  ["M9", 87.540, 131.000],
  ["M9", 87.540, 169.000],
  ["M9", 87.540, 175.000],
  ["M9", 87.540, 181.000],
  ["M9", 87.540, 219.000],
  ["M9", 87.540, 225.000],
  ["M9", 87.540, 231.000],
  ["M9", 37.540, 19.000],
  ["M9", 37.540, 25.000],
  ["M9", 37.540, 31.000],
  ["M9", 37.540, 69.000],
  ["M9", 37.540, 75.000],
  ["M9", 37.540, 81.000],
  ["M9", 37.540, 119.000],
  ["M9", 37.540, 125.000],
  ["M9", 37.540, 131.000],
  ["M9", 37.540, 169.000],
  ["M9", 37.540, 175.000],
  ["M9", 37.540, 181.000],
  ["M9", 37.540, 219.000],
  ["M9", 37.540, 225.000],
  ["M9", 37.540, 231.000],
]
sources.VSS = [
  ["M9", 562.540, 19.000],
  ["M9", 562.540, 25.000],
  ["M9", 562.540, 31.000],
  ["M9", 562.540, 69.000],
  ["M9", 562.540, 75.000],
  ["M9", 562.540, 81.000],
  ["M9", 562.540, 119.000],
  ["M9", 562.540, 125.000],
  ["M9", 562.540, 131.000],
  ["M9", 562.540, 169.000],
  ["M9", 562.540, 175.000],
  ["M9", 562.540, 181.000],
  ["M9", 562.540, 219.000],
  ["M9", 562.540, 225.000],
  ["M9", 562.540, 231.000],
  ["M9", 512.540, 19.000],
  ["M9", 512.540, 25.000],
  ["M9", 512.540, 31.000],
  ["M9", 512.540, 69.000],
  ["M9", 512.540, 75.000],
  ["M9", 512.540, 81.000],
  ["M9", 512.540, 119.000],
  ["M9", 512.540, 125.000],
  ["M9", 512.540, 131.000],
  ["M9", 512.540, 169.000],
  ["M9", 512.540, 175.000],
  ["M9", 512.540, 181.000],
  ["M9", 512.540, 219.000],
  ["M9", 512.540, 225.000],
  ["M9", 512.540, 231.000],
  ["M9", 462.540, 19.000],
  ["M9", 462.540, 25.000],
  ["M9", 462.540, 31.000],
  ["M9", 462.540, 69.000],
  ["M9", 462.540, 75.000],
  ["M9", 462.540, 81.000],
  ["M9", 462.540, 119.000],
  ["M9", 462.540, 125.000],
  ["M9", 462.540, 131.000],
  ["M9", 462.540, 169.000],
  ["M9", 462.540, 175.000],
  ["M9", 462.540, 181.000],
  ["M9", 462.540, 219.000],
  ["M9", 462.540, 225.000],
  ["M9", 462.540, 231.000],
  ["M9", 412.540, 19.000],
  ["M9", 412.540, 25.000],
  ["M9", 412.540, 31.000],
  ["M9", 412.540, 69.000],
  ["M9", 412.540, 75.000],
  ["M9", 412.540, 81.000],
  ["M9", 412.540, 119.000],
  ["M9", 412.540, 125.000],
  ["M9", 412.540, 131.000],
  ["M9", 412.540, 169.000],
  ["M9", 412.540, 175.000],
  ["M9", 412.540, 181.000],
  ["M9", 412.540, 219.000],
  ["M9", 412.540, 225.000],
  ["M9", 412.540, 231.000],
  ["M9", 362.540, 19.000],
  ["M9", 362.540, 25.000],
  ["M9", 362.540, 31.000],
  ["M9", 362.540, 69.000],
  ["M9", 362.540, 75.000],
  ["M9", 362.540, 81.000],
  ["M9", 362.540, 119.000],
  ["M9", 362.540, 125.000],
  ["M9", 362.540, 131.000],
  ["M9", 362.540, 169.000],
  ["M9", 362.540, 175.000],
  ["M9", 362.540, 181.000],
  ["M9", 362.540, 219.000],
  ["M9", 362.540, 225.000],
  ["M9", 362.540, 231.000],
  ["M9", 312.540, 19.000],
  ["M9", 312.540, 25.000],
  ["M9", 312.540, 31.000],
  ["M9", 312.540, 69.000],
  ["M9", 312.540, 75.000],
  ["M9", 312.540, 81.000],
  ["M9", 312.540, 119.000],
  ["M9", 312.540, 125.000],
  ["M9", 312.540, 131.000],
  ["M9", 312.540, 169.000],
  ["M9", 312.540, 175.000],
  ["M9", 312.540, 181.000],
  ["M9", 312.540, 219.000],
  ["M9", 312.540, 225.000],
  ["M9", 312.540, 231.000],
  ["M9", 262.540, 19.000],
  ["M9", 262.540, 25.000],
  ["M9", 262.540, 31.000],
  ["M9", 262.540, 69.000],
  ["M9", 262.540, 75.000],
  ["M9", 262.540, 81.000],
  ["M9", 262.540, 119.000],
  ["M9", 262.540, 125.000],
  ["M9", 262.540, 131.000],
  ["M9", 262.540, 169.000],
  ["M9", 262.540, 175.000],
  ["M9", 262.540, 181.000],
  ["M9", 262.540, 219.000],
  ["M9", 262.540, 225.000],
  ["M9", 262.540, 231.000],
  ["M9", 212.540, 19.000],
  ["M9", 212.540, 25.000],
  ["M9", 212.540, 31.000],
  ["M9", 212.540, 69.000],
  ["M9", 212.540, 75.000],
  ["M9", 212.540, 81.000],
  ["M9", 212.540, 119.000],
  ["M9", 212.540, 125.000],
  ["M9", 212.540, 131.000],
  ["M9", 212.540, 169.000],
  ["M9", 212.540, 175.000],
  ["M9", 212.540, 181.000],
  ["M9", 212.540, 219.000],
  ["M9", 212.540, 225.000],
  ["M9", 212.540, 231.000],
  ["M9", 162.540, 19.000],
  ["M9", 162.540, 25.000],
  ["M9", 162.540, 31.000],
  ["M9", 162.540, 69.000],
  ["M9", 162.540, 75.000],
  ["M9", 162.540, 81.000],
  ["M9", 162.540, 119.000],
  ["M9", 162.540, 125.000],
  ["M9", 162.540, 131.000],
  ["M9", 162.540, 169.000],
  ["M9", 162.540, 175.000],
  ["M9", 162.540, 181.000],
  ["M9", 162.540, 219.000],
  ["M9", 162.540, 225.000],
  ["M9", 162.540, 231.000],
  ["M9", 112.540, 19.000],
  ["M9", 112.540, 25.000],
  ["M9", 112.540, 31.000],
  ["M9", 112.540, 69.000],
  ["M9", 112.540, 75.000],
  ["M9", 112.540, 81.000],
  ["M9", 112.540, 119.000],
  ["M9", 112.540, 125.000],
  ["M9", 112.540, 131.000],
  ["M9", 112.540, 169.000],
  ["M9", 112.540, 175.000],
  ["M9", 112.540, 181.000],
  ["M9", 112.540, 219.000],
  ["M9", 112.540, 225.000],
  ["M9", 112.540, 231.000],
  ["M9", 62.540, 19.000],
  ["M9", 62.540, 25.000],
  ["M9", 62.540, 31.000],
  ["M9", 62.540, 69.000],
  ["M9", 62.540, 75.000],
  ["M9", 62.540, 81.000],
  ["M9", 62.540, 119.000],
  ["M9", 62.540, 125.000],
  ["M9", 62.540, 131.000],
  ["M9", 62.540, 169.000],
  ["M9", 62.540, 175.000],
  ["M9", 62.540, 181.000],
  ["M9", 62.540, 219.000],
  ["M9", 62.540, 225.000],
  ["M9", 62.540, 231.000],
  ["M9", 12.540, 19.000],
  ["M9", 12.540, 25.000],
  ["M9", 12.540, 31.000],
  ["M9", 12.540, 69.000],
  ["M9", 12.540, 75.000],
  ["M9", 12.540, 81.000],
  ["M9", 12.540, 119.000],
  ["M9", 12.540, 125.000],
  ["M9", 12.540, 131.000],
  ["M9", 12.540, 169.000],
  ["M9", 12.540, 175.000],
  ["M9", 12.540, 181.000],
  ["M9", 12.540, 219.000],
  ["M9", 12.540, 225.000],
  ["M9", 12.540, 231.000],
]
