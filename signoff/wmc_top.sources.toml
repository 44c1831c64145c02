# ==============================================================
# wmc_top.sources.toml  Bump feed points of the core supplies
# ==============================================================

# Written by flow/wmc_top/bump_sources.tcl from the grid stage.

[power]
sources.VDD = [
    ["M9", 37.319, 15.440],
    ["M9", 37.319, 19.440],
    ["M9", 37.319, 23.440],
    ["M9", 37.319, 27.440],
    ["M9", 29.319, 15.440],
    ["M9", 29.319, 19.440],
    ["M9", 29.319, 23.440],
    ["M9", 29.319, 27.440],
    ["M9", 37.319, 95.440],
    ["M9", 37.319, 99.440],
    ["M9", 37.319, 103.440],
    ["M9", 37.319, 107.440],
    ["M9", 29.319, 95.440],
    ["M9", 29.319, 99.440],
    ["M9", 29.319, 103.440],
    ["M9", 29.319, 107.440],
    ["M9", 37.319, 255.440],
    ["M9", 37.319, 259.440],
    ["M9", 37.319, 263.440],
    ["M9", 37.319, 267.440],
    ["M9", 29.319, 255.440],
    ["M9", 29.319, 259.440],
    ["M9", 29.319, 263.440],
    ["M9", 29.319, 267.440],
    ["M9", 37.319, 335.440],
    ["M9", 37.319, 339.440],
    ["M9", 37.319, 343.440],
    ["M9", 37.319, 347.440],
    ["M9", 29.319, 335.440],
    ["M9", 29.319, 339.440],
    ["M9", 29.319, 343.440],
    ["M9", 29.319, 347.440],
    ["M9", 77.319, 55.440],
    ["M9", 77.319, 59.440],
    ["M9", 77.319, 63.440],
    ["M9", 77.319, 67.440],
    ["M9", 69.319, 55.440],
    ["M9", 69.319, 59.440],
    ["M9", 69.319, 63.440],
    ["M9", 69.319, 67.440],
    ["M9", 77.319, 135.440],
    ["M9", 77.319, 139.440],
    ["M9", 77.319, 143.440],
    ["M9", 77.319, 147.440],
    ["M9", 69.319, 135.440],
    ["M9", 69.319, 139.440],
    ["M9", 69.319, 143.440],
    ["M9", 69.319, 147.440],
    ["M9", 77.319, 215.440],
    ["M9", 77.319, 219.440],
    ["M9", 77.319, 223.440],
    ["M9", 77.319, 227.440],
    ["M9", 69.319, 215.440],
    ["M9", 69.319, 219.440],
    ["M9", 69.319, 223.440],
    ["M9", 69.319, 227.440],
    ["M9", 77.319, 295.440],
    ["M9", 77.319, 299.440],
    ["M9", 77.319, 303.440],
    ["M9", 77.319, 307.440],
    ["M9", 69.319, 295.440],
    ["M9", 69.319, 299.440],
    ["M9", 69.319, 303.440],
    ["M9", 69.319, 307.440],
    ["M9", 117.319, 15.440],
    ["M9", 117.319, 19.440],
    ["M9", 117.319, 23.440],
    ["M9", 117.319, 27.440],
    ["M9", 109.319, 15.440],
    ["M9", 109.319, 19.440],
    ["M9", 109.319, 23.440],
    ["M9", 109.319, 27.440],
    ["M9", 117.319, 95.440],
    ["M9", 117.319, 99.440],
    ["M9", 117.319, 103.440],
    ["M9", 117.319, 107.440],
    ["M9", 109.319, 95.440],
    ["M9", 109.319, 99.440],
    ["M9", 109.319, 103.440],
    ["M9", 109.319, 107.440],
    ["M9", 117.319, 175.440],
    ["M9", 117.319, 179.440],
    ["M9", 117.319, 183.440],
    ["M9", 117.319, 187.440],
    ["M9", 109.319, 175.440],
    ["M9", 109.319, 179.440],
    ["M9", 109.319, 183.440],
    ["M9", 109.319, 187.440],
    ["M9", 117.319, 255.440],
    ["M9", 117.319, 259.440],
    ["M9", 117.319, 263.440],
    ["M9", 117.319, 267.440],
    ["M9", 109.319, 255.440],
    ["M9", 109.319, 259.440],
    ["M9", 109.319, 263.440],
    ["M9", 109.319, 267.440],
    ["M9", 117.319, 335.440],
    ["M9", 117.319, 339.440],
    ["M9", 117.319, 343.440],
    ["M9", 117.319, 347.440],
    ["M9", 109.319, 335.440],
    ["M9", 109.319, 339.440],
    ["M9", 109.319, 343.440],
    ["M9", 109.319, 347.440],
    ["M9", 157.319, 55.440],
    ["M9", 157.319, 59.440],
    ["M9", 157.319, 63.440],
    ["M9", 157.319, 67.440],
    ["M9", 149.319, 55.440],
    ["M9", 149.319, 59.440],
    ["M9", 149.319, 63.440],
    ["M9", 149.319, 67.440],
    ["M9", 157.319, 135.440],
    ["M9", 157.319, 139.440],
    ["M9", 157.319, 143.440],
    ["M9", 157.319, 147.440],
    ["M9", 149.319, 135.440],
    ["M9", 149.319, 139.440],
    ["M9", 149.319, 143.440],
    ["M9", 149.319, 147.440],
    ["M9", 157.319, 215.440],
    ["M9", 157.319, 219.440],
    ["M9", 157.319, 223.440],
    ["M9", 157.319, 227.440],
    ["M9", 149.319, 215.440],
    ["M9", 149.319, 219.440],
    ["M9", 149.319, 223.440],
    ["M9", 149.319, 227.440],
    ["M9", 157.319, 295.440],
    ["M9", 157.319, 299.440],
    ["M9", 157.319, 303.440],
    ["M9", 157.319, 307.440],
    ["M9", 149.319, 295.440],
    ["M9", 149.319, 299.440],
    ["M9", 149.319, 303.440],
    ["M9", 149.319, 307.440],
    ["M9", 197.319, 15.440],
    ["M9", 197.319, 19.440],
    ["M9", 197.319, 23.440],
    ["M9", 197.319, 27.440],
    ["M9", 189.319, 15.440],
    ["M9", 189.319, 19.440],
    ["M9", 189.319, 23.440],
    ["M9", 189.319, 27.440],
    ["M9", 197.319, 95.440],
    ["M9", 197.319, 99.440],
    ["M9", 197.319, 103.440],
    ["M9", 197.319, 107.440],
    ["M9", 189.319, 95.440],
    ["M9", 189.319, 99.440],
    ["M9", 189.319, 103.440],
    ["M9", 189.319, 107.440],
    ["M9", 197.319, 175.440],
    ["M9", 197.319, 179.440],
    ["M9", 197.319, 183.440],
    ["M9", 197.319, 187.440],
    ["M9", 189.319, 175.440],
    ["M9", 189.319, 179.440],
    ["M9", 189.319, 183.440],
    ["M9", 189.319, 187.440],
    ["M9", 197.319, 255.440],
    ["M9", 197.319, 259.440],
    ["M9", 197.319, 263.440],
    ["M9", 197.319, 267.440],
    ["M9", 189.319, 255.440],
    ["M9", 189.319, 259.440],
    ["M9", 189.319, 263.440],
    ["M9", 189.319, 267.440],
    ["M9", 197.319, 335.440],
    ["M9", 197.319, 339.440],
    ["M9", 197.319, 343.440],
    ["M9", 197.319, 347.440],
    ["M9", 189.319, 335.440],
    ["M9", 189.319, 339.440],
    ["M9", 189.319, 343.440],
    ["M9", 189.319, 347.440],
    ["M9", 237.319, 55.440],
    ["M9", 237.319, 59.440],
    ["M9", 237.319, 63.440],
    ["M9", 237.319, 67.440],
    ["M9", 229.319, 55.440],
    ["M9", 229.319, 59.440],
    ["M9", 229.319, 63.440],
    ["M9", 229.319, 67.440],
    ["M9", 237.319, 135.440],
    ["M9", 237.319, 139.440],
    ["M9", 237.319, 143.440],
    ["M9", 237.319, 147.440],
    ["M9", 229.319, 135.440],
    ["M9", 229.319, 139.440],
    ["M9", 229.319, 143.440],
    ["M9", 229.319, 147.440],
    ["M9", 237.319, 215.440],
    ["M9", 237.319, 219.440],
    ["M9", 237.319, 223.440],
    ["M9", 237.319, 227.440],
    ["M9", 229.319, 215.440],
    ["M9", 229.319, 219.440],
    ["M9", 229.319, 223.440],
    ["M9", 229.319, 227.440],
    ["M9", 237.319, 295.440],
    ["M9", 237.319, 299.440],
    ["M9", 237.319, 303.440],
    ["M9", 237.319, 307.440],
    ["M9", 229.319, 295.440],
    ["M9", 229.319, 299.440],
    ["M9", 229.319, 303.440],
    ["M9", 229.319, 307.440],
    ["M9", 277.319, 15.440],
    ["M9", 277.319, 19.440],
    ["M9", 277.319, 23.440],
    ["M9", 277.319, 27.440],
    ["M9", 269.319, 15.440],
    ["M9", 269.319, 19.440],
    ["M9", 269.319, 23.440],
    ["M9", 269.319, 27.440],
    ["M9", 277.319, 95.440],
    ["M9", 277.319, 99.440],
    ["M9", 277.319, 103.440],
    ["M9", 277.319, 107.440],
    ["M9", 269.319, 95.440],
    ["M9", 269.319, 99.440],
    ["M9", 269.319, 103.440],
    ["M9", 269.319, 107.440],
    ["M9", 277.319, 175.440],
    ["M9", 277.319, 179.440],
    ["M9", 277.319, 183.440],
    ["M9", 277.319, 187.440],
    ["M9", 269.319, 175.440],
    ["M9", 269.319, 179.440],
    ["M9", 269.319, 183.440],
    ["M9", 269.319, 187.440],
    ["M9", 277.319, 255.440],
    ["M9", 277.319, 259.440],
    ["M9", 277.319, 263.440],
    ["M9", 277.319, 267.440],
    ["M9", 269.319, 255.440],
    ["M9", 269.319, 259.440],
    ["M9", 269.319, 263.440],
    ["M9", 269.319, 267.440],
    ["M9", 277.319, 335.440],
    ["M9", 277.319, 339.440],
    ["M9", 277.319, 343.440],
    ["M9", 277.319, 347.440],
    ["M9", 269.319, 335.440],
    ["M9", 269.319, 339.440],
    ["M9", 269.319, 343.440],
    ["M9", 269.319, 347.440],
    ["M9", 317.319, 55.440],
    ["M9", 317.319, 59.440],
    ["M9", 317.319, 63.440],
    ["M9", 317.319, 67.440],
    ["M9", 309.319, 55.440],
    ["M9", 309.319, 59.440],
    ["M9", 309.319, 63.440],
    ["M9", 309.319, 67.440],
    ["M9", 317.319, 135.440],
    ["M9", 317.319, 139.440],
    ["M9", 317.319, 143.440],
    ["M9", 317.319, 147.440],
    ["M9", 309.319, 135.440],
    ["M9", 309.319, 139.440],
    ["M9", 309.319, 143.440],
    ["M9", 309.319, 147.440],
    ["M9", 317.319, 215.440],
    ["M9", 317.319, 219.440],
    ["M9", 317.319, 223.440],
    ["M9", 317.319, 227.440],
    ["M9", 309.319, 215.440],
    ["M9", 309.319, 219.440],
    ["M9", 309.319, 223.440],
    ["M9", 309.319, 227.440],
    ["M9", 317.319, 295.440],
    ["M9", 317.319, 299.440],
    ["M9", 317.319, 303.440],
    ["M9", 317.319, 307.440],
    ["M9", 309.319, 295.440],
    ["M9", 309.319, 299.440],
    ["M9", 309.319, 303.440],
    ["M9", 309.319, 307.440],
    ["M9", 357.319, 15.440],
    ["M9", 357.319, 19.440],
    ["M9", 357.319, 23.440],
    ["M9", 357.319, 27.440],
    ["M9", 349.319, 15.440],
    ["M9", 349.319, 19.440],
    ["M9", 349.319, 23.440],
    ["M9", 349.319, 27.440],
    ["M9", 357.319, 95.440],
    ["M9", 357.319, 99.440],
    ["M9", 357.319, 103.440],
    ["M9", 357.319, 107.440],
    ["M9", 349.319, 95.440],
    ["M9", 349.319, 99.440],
    ["M9", 349.319, 103.440],
    ["M9", 349.319, 107.440],
    ["M9", 357.319, 175.440],
    ["M9", 357.319, 179.440],
    ["M9", 357.319, 183.440],
    ["M9", 357.319, 187.440],
    ["M9", 349.319, 175.440],
    ["M9", 349.319, 179.440],
    ["M9", 349.319, 183.440],
    ["M9", 349.319, 187.440],
    ["M9", 357.319, 255.440],
    ["M9", 357.319, 259.440],
    ["M9", 357.319, 263.440],
    ["M9", 357.319, 267.440],
    ["M9", 349.319, 255.440],
    ["M9", 349.319, 259.440],
    ["M9", 349.319, 263.440],
    ["M9", 349.319, 267.440],
    ["M9", 357.319, 335.440],
    ["M9", 357.319, 339.440],
    ["M9", 357.319, 343.440],
    ["M9", 357.319, 347.440],
    ["M9", 349.319, 335.440],
    ["M9", 349.319, 339.440],
    ["M9", 349.319, 343.440],
    ["M9", 349.319, 347.440],
    ["M9", 397.319, 55.440],
    ["M9", 397.319, 59.440],
    ["M9", 397.319, 63.440],
    ["M9", 397.319, 67.440],
    ["M9", 389.319, 55.440],
    ["M9", 389.319, 59.440],
    ["M9", 389.319, 63.440],
    ["M9", 389.319, 67.440],
    ["M9", 397.319, 135.440],
    ["M9", 397.319, 139.440],
    ["M9", 397.319, 143.440],
    ["M9", 397.319, 147.440],
    ["M9", 389.319, 135.440],
    ["M9", 389.319, 139.440],
    ["M9", 389.319, 143.440],
    ["M9", 389.319, 147.440],
    ["M9", 397.319, 215.440],
    ["M9", 397.319, 219.440],
    ["M9", 397.319, 223.440],
    ["M9", 397.319, 227.440],
    ["M9", 389.319, 215.440],
    ["M9", 389.319, 219.440],
    ["M9", 389.319, 223.440],
    ["M9", 389.319, 227.440],
    ["M9", 397.319, 295.440],
    ["M9", 397.319, 299.440],
    ["M9", 397.319, 303.440],
    ["M9", 397.319, 307.440],
    ["M9", 389.319, 295.440],
    ["M9", 389.319, 299.440],
    ["M9", 389.319, 303.440],
    ["M9", 389.319, 307.440],
    ["M9", 437.319, 15.440],
    ["M9", 437.319, 19.440],
    ["M9", 437.319, 23.440],
    ["M9", 437.319, 27.440],
    ["M9", 429.319, 15.440],
    ["M9", 429.319, 19.440],
    ["M9", 429.319, 23.440],
    ["M9", 429.319, 27.440],
    ["M9", 437.319, 95.440],
    ["M9", 437.319, 99.440],
    ["M9", 437.319, 103.440],
    ["M9", 437.319, 107.440],
    ["M9", 429.319, 95.440],
    ["M9", 429.319, 99.440],
    ["M9", 429.319, 103.440],
    ["M9", 429.319, 107.440],
    ["M9", 437.319, 175.440],
    ["M9", 437.319, 179.440],
    ["M9", 437.319, 183.440],
    ["M9", 437.319, 187.440],
    ["M9", 429.319, 175.440],
    ["M9", 429.319, 179.440],
    ["M9", 429.319, 183.440],
    ["M9", 429.319, 187.440],
    ["M9", 437.319, 255.440],
    ["M9", 437.319, 259.440],
    ["M9", 437.319, 263.440],
    ["M9", 437.319, 267.440],
    ["M9", 429.319, 255.440],
    ["M9", 429.319, 259.440],
    ["M9", 429.319, 263.440],
    ["M9", 429.319, 267.440],
    ["M9", 437.319, 335.440],
    ["M9", 437.319, 339.440],
    ["M9", 437.319, 343.440],
    ["M9", 437.319, 347.440],
    ["M9", 429.319, 335.440],
    ["M9", 429.319, 339.440],
    ["M9", 429.319, 343.440],
    ["M9", 429.319, 347.440],
    ["M9", 477.319, 55.440],
    ["M9", 477.319, 59.440],
    ["M9", 477.319, 63.440],
    ["M9", 477.319, 67.440],
    ["M9", 469.319, 55.440],
    ["M9", 469.319, 59.440],
    ["M9", 469.319, 63.440],
    ["M9", 469.319, 67.440],
    ["M9", 477.319, 135.440],
    ["M9", 477.319, 139.440],
    ["M9", 477.319, 143.440],
    ["M9", 477.319, 147.440],
    ["M9", 469.319, 135.440],
    ["M9", 469.319, 139.440],
    ["M9", 469.319, 143.440],
    ["M9", 469.319, 147.440],
    ["M9", 477.319, 215.440],
    ["M9", 477.319, 219.440],
    ["M9", 477.319, 223.440],
    ["M9", 477.319, 227.440],
    ["M9", 469.319, 215.440],
    ["M9", 469.319, 219.440],
    ["M9", 469.319, 223.440],
    ["M9", 469.319, 227.440],
    ["M9", 477.319, 295.440],
    ["M9", 477.319, 299.440],
    ["M9", 477.319, 303.440],
    ["M9", 477.319, 307.440],
    ["M9", 469.319, 295.440],
    ["M9", 469.319, 299.440],
    ["M9", 469.319, 303.440],
    ["M9", 469.319, 307.440],
    ["M9", 517.319, 15.440],
    ["M9", 517.319, 19.440],
    ["M9", 517.319, 23.440],
    ["M9", 517.319, 27.440],
    ["M9", 509.319, 15.440],
    ["M9", 509.319, 19.440],
    ["M9", 509.319, 23.440],
    ["M9", 509.319, 27.440],
    ["M9", 517.319, 95.440],
    ["M9", 517.319, 99.440],
    ["M9", 517.319, 103.440],
    ["M9", 517.319, 107.440],
    ["M9", 509.319, 95.440],
    ["M9", 509.319, 99.440],
    ["M9", 509.319, 103.440],
    ["M9", 509.319, 107.440],
    ["M9", 517.319, 175.440],
    ["M9", 517.319, 179.440],
    ["M9", 517.319, 183.440],
    ["M9", 517.319, 187.440],
    ["M9", 509.319, 175.440],
    ["M9", 509.319, 179.440],
    ["M9", 509.319, 183.440],
    ["M9", 509.319, 187.440],
    ["M9", 517.319, 255.440],
    ["M9", 517.319, 259.440],
    ["M9", 517.319, 263.440],
    ["M9", 517.319, 267.440],
    ["M9", 509.319, 255.440],
    ["M9", 509.319, 259.440],
    ["M9", 509.319, 263.440],
    ["M9", 509.319, 267.440],
    ["M9", 517.319, 335.440],
    ["M9", 517.319, 339.440],
    ["M9", 517.319, 343.440],
    ["M9", 517.319, 347.440],
    ["M9", 509.319, 335.440],
    ["M9", 509.319, 339.440],
    ["M9", 509.319, 343.440],
    ["M9", 509.319, 347.440],
]
sources.VSS = [
    ["M9", 41.319, 55.440],
    ["M9", 41.319, 59.440],
    ["M9", 41.319, 63.440],
    ["M9", 41.319, 67.440],
    ["M9", 33.319, 55.440],
    ["M9", 33.319, 59.440],
    ["M9", 33.319, 63.440],
    ["M9", 33.319, 67.440],
    ["M9", 41.319, 135.440],
    ["M9", 41.319, 139.440],
    ["M9", 41.319, 143.440],
    ["M9", 41.319, 147.440],
    ["M9", 33.319, 135.440],
    ["M9", 33.319, 139.440],
    ["M9", 33.319, 143.440],
    ["M9", 33.319, 147.440],
    ["M9", 41.319, 215.440],
    ["M9", 41.319, 219.440],
    ["M9", 41.319, 223.440],
    ["M9", 41.319, 227.440],
    ["M9", 33.319, 215.440],
    ["M9", 33.319, 219.440],
    ["M9", 33.319, 223.440],
    ["M9", 33.319, 227.440],
    ["M9", 41.319, 295.440],
    ["M9", 41.319, 299.440],
    ["M9", 41.319, 303.440],
    ["M9", 41.319, 307.440],
    ["M9", 33.319, 295.440],
    ["M9", 33.319, 299.440],
    ["M9", 33.319, 303.440],
    ["M9", 33.319, 307.440],
    ["M9", 81.319, 15.440],
    ["M9", 81.319, 19.440],
    ["M9", 81.319, 23.440],
    ["M9", 81.319, 27.440],
    ["M9", 73.319, 15.440],
    ["M9", 73.319, 19.440],
    ["M9", 73.319, 23.440],
    ["M9", 73.319, 27.440],
    ["M9", 81.319, 95.440],
    ["M9", 81.319, 99.440],
    ["M9", 81.319, 103.440],
    ["M9", 81.319, 107.440],
    ["M9", 73.319, 95.440],
    ["M9", 73.319, 99.440],
    ["M9", 73.319, 103.440],
    ["M9", 73.319, 107.440],
    ["M9", 81.319, 175.440],
    ["M9", 81.319, 179.440],
    ["M9", 81.319, 183.440],
    ["M9", 81.319, 187.440],
    ["M9", 73.319, 175.440],
    ["M9", 73.319, 179.440],
    ["M9", 73.319, 183.440],
    ["M9", 73.319, 187.440],
    ["M9", 81.319, 255.440],
    ["M9", 81.319, 259.440],
    ["M9", 81.319, 263.440],
    ["M9", 81.319, 267.440],
    ["M9", 73.319, 255.440],
    ["M9", 73.319, 259.440],
    ["M9", 73.319, 263.440],
    ["M9", 73.319, 267.440],
    ["M9", 81.319, 335.440],
    ["M9", 81.319, 339.440],
    ["M9", 81.319, 343.440],
    ["M9", 81.319, 347.440],
    ["M9", 73.319, 335.440],
    ["M9", 73.319, 339.440],
    ["M9", 73.319, 343.440],
    ["M9", 73.319, 347.440],
    ["M9", 121.319, 55.440],
    ["M9", 121.319, 59.440],
    ["M9", 121.319, 63.440],
    ["M9", 121.319, 67.440],
    ["M9", 113.319, 55.440],
    ["M9", 113.319, 59.440],
    ["M9", 113.319, 63.440],
    ["M9", 113.319, 67.440],
    ["M9", 121.319, 135.440],
    ["M9", 121.319, 139.440],
    ["M9", 121.319, 143.440],
    ["M9", 121.319, 147.440],
    ["M9", 113.319, 135.440],
    ["M9", 113.319, 139.440],
    ["M9", 113.319, 143.440],
    ["M9", 113.319, 147.440],
    ["M9", 121.319, 215.440],
    ["M9", 121.319, 219.440],
    ["M9", 121.319, 223.440],
    ["M9", 121.319, 227.440],
    ["M9", 113.319, 215.440],
    ["M9", 113.319, 219.440],
    ["M9", 113.319, 223.440],
    ["M9", 113.319, 227.440],
    ["M9", 121.319, 295.440],
    ["M9", 121.319, 299.440],
    ["M9", 121.319, 303.440],
    ["M9", 121.319, 307.440],
    ["M9", 113.319, 295.440],
    ["M9", 113.319, 299.440],
    ["M9", 113.319, 303.440],
    ["M9", 113.319, 307.440],
    ["M9", 161.319, 15.440],
    ["M9", 161.319, 19.440],
    ["M9", 161.319, 23.440],
    ["M9", 161.319, 27.440],
    ["M9", 153.319, 15.440],
    ["M9", 153.319, 19.440],
    ["M9", 153.319, 23.440],
    ["M9", 153.319, 27.440],
    ["M9", 161.319, 95.440],
    ["M9", 161.319, 99.440],
    ["M9", 161.319, 103.440],
    ["M9", 161.319, 107.440],
    ["M9", 153.319, 95.440],
    ["M9", 153.319, 99.440],
    ["M9", 153.319, 103.440],
    ["M9", 153.319, 107.440],
    ["M9", 161.319, 175.440],
    ["M9", 161.319, 179.440],
    ["M9", 161.319, 183.440],
    ["M9", 161.319, 187.440],
    ["M9", 153.319, 175.440],
    ["M9", 153.319, 179.440],
    ["M9", 153.319, 183.440],
    ["M9", 153.319, 187.440],
    ["M9", 161.319, 255.440],
    ["M9", 161.319, 259.440],
    ["M9", 161.319, 263.440],
    ["M9", 161.319, 267.440],
    ["M9", 153.319, 255.440],
    ["M9", 153.319, 259.440],
    ["M9", 153.319, 263.440],
    ["M9", 153.319, 267.440],
    ["M9", 161.319, 335.440],
    ["M9", 161.319, 339.440],
    ["M9", 161.319, 343.440],
    ["M9", 161.319, 347.440],
    ["M9", 153.319, 335.440],
    ["M9", 153.319, 339.440],
    ["M9", 153.319, 343.440],
    ["M9", 153.319, 347.440],
    ["M9", 201.319, 55.440],
    ["M9", 201.319, 59.440],
    ["M9", 201.319, 63.440],
    ["M9", 201.319, 67.440],
    ["M9", 193.319, 55.440],
    ["M9", 193.319, 59.440],
    ["M9", 193.319, 63.440],
    ["M9", 193.319, 67.440],
    ["M9", 201.319, 135.440],
    ["M9", 201.319, 139.440],
    ["M9", 201.319, 143.440],
    ["M9", 201.319, 147.440],
    ["M9", 193.319, 135.440],
    ["M9", 193.319, 139.440],
    ["M9", 193.319, 143.440],
    ["M9", 193.319, 147.440],
    ["M9", 201.319, 215.440],
    ["M9", 201.319, 219.440],
    ["M9", 201.319, 223.440],
    ["M9", 201.319, 227.440],
    ["M9", 193.319, 215.440],
    ["M9", 193.319, 219.440],
    ["M9", 193.319, 223.440],
    ["M9", 193.319, 227.440],
    ["M9", 201.319, 295.440],
    ["M9", 201.319, 299.440],
    ["M9", 201.319, 303.440],
    ["M9", 201.319, 307.440],
    ["M9", 193.319, 295.440],
    ["M9", 193.319, 299.440],
    ["M9", 193.319, 303.440],
    ["M9", 193.319, 307.440],
    ["M9", 241.319, 15.440],
    ["M9", 241.319, 19.440],
    ["M9", 241.319, 23.440],
    ["M9", 241.319, 27.440],
    ["M9", 233.319, 15.440],
    ["M9", 233.319, 19.440],
    ["M9", 233.319, 23.440],
    ["M9", 233.319, 27.440],
    ["M9", 241.319, 95.440],
    ["M9", 241.319, 99.440],
    ["M9", 241.319, 103.440],
    ["M9", 241.319, 107.440],
    ["M9", 233.319, 95.440],
    ["M9", 233.319, 99.440],
    ["M9", 233.319, 103.440],
    ["M9", 233.319, 107.440],
    ["M9", 241.319, 175.440],
    ["M9", 241.319, 179.440],
    ["M9", 241.319, 183.440],
    ["M9", 241.319, 187.440],
    ["M9", 233.319, 175.440],
    ["M9", 233.319, 179.440],
    ["M9", 233.319, 183.440],
    ["M9", 233.319, 187.440],
    ["M9", 241.319, 255.440],
    ["M9", 241.319, 259.440],
    ["M9", 241.319, 263.440],
    ["M9", 241.319, 267.440],
    ["M9", 233.319, 255.440],
    ["M9", 233.319, 259.440],
    ["M9", 233.319, 263.440],
    ["M9", 233.319, 267.440],
    ["M9", 241.319, 335.440],
    ["M9", 241.319, 339.440],
    ["M9", 241.319, 343.440],
    ["M9", 241.319, 347.440],
    ["M9", 233.319, 335.440],
    ["M9", 233.319, 339.440],
    ["M9", 233.319, 343.440],
    ["M9", 233.319, 347.440],
    ["M9", 281.319, 55.440],
    ["M9", 281.319, 59.440],
    ["M9", 281.319, 63.440],
    ["M9", 281.319, 67.440],
    ["M9", 273.319, 55.440],
    ["M9", 273.319, 59.440],
    ["M9", 273.319, 63.440],
    ["M9", 273.319, 67.440],
    ["M9", 281.319, 135.440],
    ["M9", 281.319, 139.440],
    ["M9", 281.319, 143.440],
    ["M9", 281.319, 147.440],
    ["M9", 273.319, 135.440],
    ["M9", 273.319, 139.440],
    ["M9", 273.319, 143.440],
    ["M9", 273.319, 147.440],
    ["M9", 281.319, 215.440],
    ["M9", 281.319, 219.440],
    ["M9", 281.319, 223.440],
    ["M9", 281.319, 227.440],
    ["M9", 273.319, 215.440],
    ["M9", 273.319, 219.440],
    ["M9", 273.319, 223.440],
    ["M9", 273.319, 227.440],
    ["M9", 281.319, 295.440],
    ["M9", 281.319, 299.440],
    ["M9", 281.319, 303.440],
    ["M9", 281.319, 307.440],
    ["M9", 273.319, 295.440],
    ["M9", 273.319, 299.440],
    ["M9", 273.319, 303.440],
    ["M9", 273.319, 307.440],
    ["M9", 321.319, 15.440],
    ["M9", 321.319, 19.440],
    ["M9", 321.319, 23.440],
    ["M9", 321.319, 27.440],
    ["M9", 313.319, 15.440],
    ["M9", 313.319, 19.440],
    ["M9", 313.319, 23.440],
    ["M9", 313.319, 27.440],
    ["M9", 321.319, 95.440],
    ["M9", 321.319, 99.440],
    ["M9", 321.319, 103.440],
    ["M9", 321.319, 107.440],
    ["M9", 313.319, 95.440],
    ["M9", 313.319, 99.440],
    ["M9", 313.319, 103.440],
    ["M9", 313.319, 107.440],
    ["M9", 321.319, 175.440],
    ["M9", 321.319, 179.440],
    ["M9", 321.319, 183.440],
    ["M9", 321.319, 187.440],
    ["M9", 313.319, 175.440],
    ["M9", 313.319, 179.440],
    ["M9", 313.319, 183.440],
    ["M9", 313.319, 187.440],
    ["M9", 321.319, 255.440],
    ["M9", 321.319, 259.440],
    ["M9", 321.319, 263.440],
    ["M9", 321.319, 267.440],
    ["M9", 313.319, 255.440],
    ["M9", 313.319, 259.440],
    ["M9", 313.319, 263.440],
    ["M9", 313.319, 267.440],
    ["M9", 321.319, 335.440],
    ["M9", 321.319, 339.440],
    ["M9", 321.319, 343.440],
    ["M9", 321.319, 347.440],
    ["M9", 313.319, 335.440],
    ["M9", 313.319, 339.440],
    ["M9", 313.319, 343.440],
    ["M9", 313.319, 347.440],
    ["M9", 361.319, 55.440],
    ["M9", 361.319, 59.440],
    ["M9", 361.319, 63.440],
    ["M9", 361.319, 67.440],
    ["M9", 353.319, 55.440],
    ["M9", 353.319, 59.440],
    ["M9", 353.319, 63.440],
    ["M9", 353.319, 67.440],
    ["M9", 361.319, 135.440],
    ["M9", 361.319, 139.440],
    ["M9", 361.319, 143.440],
    ["M9", 361.319, 147.440],
    ["M9", 353.319, 135.440],
    ["M9", 353.319, 139.440],
    ["M9", 353.319, 143.440],
    ["M9", 353.319, 147.440],
    ["M9", 361.319, 215.440],
    ["M9", 361.319, 219.440],
    ["M9", 361.319, 223.440],
    ["M9", 361.319, 227.440],
    ["M9", 353.319, 215.440],
    ["M9", 353.319, 219.440],
    ["M9", 353.319, 223.440],
    ["M9", 353.319, 227.440],
    ["M9", 361.319, 295.440],
    ["M9", 361.319, 299.440],
    ["M9", 361.319, 303.440],
    ["M9", 361.319, 307.440],
    ["M9", 353.319, 295.440],
    ["M9", 353.319, 299.440],
    ["M9", 353.319, 303.440],
    ["M9", 353.319, 307.440],
    ["M9", 401.319, 15.440],
    ["M9", 401.319, 19.440],
    ["M9", 401.319, 23.440],
    ["M9", 401.319, 27.440],
    ["M9", 393.319, 15.440],
    ["M9", 393.319, 19.440],
    ["M9", 393.319, 23.440],
    ["M9", 393.319, 27.440],
    ["M9", 401.319, 95.440],
    ["M9", 401.319, 99.440],
    ["M9", 401.319, 103.440],
    ["M9", 401.319, 107.440],
    ["M9", 393.319, 95.440],
    ["M9", 393.319, 99.440],
    ["M9", 393.319, 103.440],
    ["M9", 393.319, 107.440],
    ["M9", 401.319, 175.440],
    ["M9", 401.319, 179.440],
    ["M9", 401.319, 183.440],
    ["M9", 401.319, 187.440],
    ["M9", 393.319, 175.440],
    ["M9", 393.319, 179.440],
    ["M9", 393.319, 183.440],
    ["M9", 393.319, 187.440],
    ["M9", 401.319, 255.440],
    ["M9", 401.319, 259.440],
    ["M9", 401.319, 263.440],
    ["M9", 401.319, 267.440],
    ["M9", 393.319, 255.440],
    ["M9", 393.319, 259.440],
    ["M9", 393.319, 263.440],
    ["M9", 393.319, 267.440],
    ["M9", 401.319, 335.440],
    ["M9", 401.319, 339.440],
    ["M9", 401.319, 343.440],
    ["M9", 401.319, 347.440],
    ["M9", 393.319, 335.440],
    ["M9", 393.319, 339.440],
    ["M9", 393.319, 343.440],
    ["M9", 393.319, 347.440],
    ["M9", 441.319, 55.440],
    ["M9", 441.319, 59.440],
    ["M9", 441.319, 63.440],
    ["M9", 441.319, 67.440],
    ["M9", 433.319, 55.440],
    ["M9", 433.319, 59.440],
    ["M9", 433.319, 63.440],
    ["M9", 433.319, 67.440],
    ["M9", 441.319, 135.440],
    ["M9", 441.319, 139.440],
    ["M9", 441.319, 143.440],
    ["M9", 441.319, 147.440],
    ["M9", 433.319, 135.440],
    ["M9", 433.319, 139.440],
    ["M9", 433.319, 143.440],
    ["M9", 433.319, 147.440],
    ["M9", 441.319, 215.440],
    ["M9", 441.319, 219.440],
    ["M9", 441.319, 223.440],
    ["M9", 441.319, 227.440],
    ["M9", 433.319, 215.440],
    ["M9", 433.319, 219.440],
    ["M9", 433.319, 223.440],
    ["M9", 433.319, 227.440],
    ["M9", 441.319, 295.440],
    ["M9", 441.319, 299.440],
    ["M9", 441.319, 303.440],
    ["M9", 441.319, 307.440],
    ["M9", 433.319, 295.440],
    ["M9", 433.319, 299.440],
    ["M9", 433.319, 303.440],
    ["M9", 433.319, 307.440],
    ["M9", 481.319, 15.440],
    ["M9", 481.319, 19.440],
    ["M9", 481.319, 23.440],
    ["M9", 481.319, 27.440],
    ["M9", 473.319, 15.440],
    ["M9", 473.319, 19.440],
    ["M9", 473.319, 23.440],
    ["M9", 473.319, 27.440],
    ["M9", 481.319, 95.440],
    ["M9", 481.319, 99.440],
    ["M9", 481.319, 103.440],
    ["M9", 481.319, 107.440],
    ["M9", 473.319, 95.440],
    ["M9", 473.319, 99.440],
    ["M9", 473.319, 103.440],
    ["M9", 473.319, 107.440],
    ["M9", 481.319, 175.440],
    ["M9", 481.319, 179.440],
    ["M9", 481.319, 183.440],
    ["M9", 481.319, 187.440],
    ["M9", 473.319, 175.440],
    ["M9", 473.319, 179.440],
    ["M9", 473.319, 183.440],
    ["M9", 473.319, 187.440],
    ["M9", 481.319, 255.440],
    ["M9", 481.319, 259.440],
    ["M9", 481.319, 263.440],
    ["M9", 481.319, 267.440],
    ["M9", 473.319, 255.440],
    ["M9", 473.319, 259.440],
    ["M9", 473.319, 263.440],
    ["M9", 473.319, 267.440],
    ["M9", 481.319, 335.440],
    ["M9", 481.319, 339.440],
    ["M9", 481.319, 343.440],
    ["M9", 481.319, 347.440],
    ["M9", 473.319, 335.440],
    ["M9", 473.319, 339.440],
    ["M9", 473.319, 343.440],
    ["M9", 473.319, 347.440],
    ["M9", 521.319, 55.440],
    ["M9", 521.319, 59.440],
    ["M9", 521.319, 63.440],
    ["M9", 521.319, 67.440],
    ["M9", 513.319, 55.440],
    ["M9", 513.319, 59.440],
    ["M9", 513.319, 63.440],
    ["M9", 513.319, 67.440],
    ["M9", 521.319, 135.440],
    ["M9", 521.319, 139.440],
    ["M9", 521.319, 143.440],
    ["M9", 521.319, 147.440],
    ["M9", 513.319, 135.440],
    ["M9", 513.319, 139.440],
    ["M9", 513.319, 143.440],
    ["M9", 513.319, 147.440],
    ["M9", 521.319, 215.440],
    ["M9", 521.319, 219.440],
    ["M9", 521.319, 223.440],
    ["M9", 521.319, 227.440],
    ["M9", 513.319, 215.440],
    ["M9", 513.319, 219.440],
    ["M9", 513.319, 223.440],
    ["M9", 513.319, 227.440],
    ["M9", 521.319, 295.440],
    ["M9", 521.319, 299.440],
    ["M9", 521.319, 303.440],
    ["M9", 521.319, 307.440],
    ["M9", 513.319, 295.440],
    ["M9", 513.319, 299.440],
    ["M9", 513.319, 303.440],
    ["M9", 513.319, 307.440],
]
