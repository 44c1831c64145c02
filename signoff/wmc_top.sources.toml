# ==============================================================
# wmc_top.sources.toml  Bump feed points of the core supplies
# ==============================================================

# Written by flow/wmc_top/bump_sources.tcl from the grid stage.

[power]
sources.VDD = [
    ["M9", 28.247, 7.070],
    ["M9", 28.247, 11.070],
    ["M9", 28.247, 15.070],
    ["M9", 28.247, 19.070],
    ["M9", 20.247, 7.070],
    ["M9", 20.247, 11.070],
    ["M9", 20.247, 15.070],
    ["M9", 20.247, 19.070],
    ["M9", 28.247, 87.070],
    ["M9", 28.247, 91.070],
    ["M9", 28.247, 95.070],
    ["M9", 28.247, 99.070],
    ["M9", 20.247, 87.070],
    ["M9", 20.247, 91.070],
    ["M9", 20.247, 95.070],
    ["M9", 20.247, 99.070],
    ["M9", 28.247, 247.070],
    ["M9", 28.247, 251.070],
    ["M9", 28.247, 255.070],
    ["M9", 28.247, 259.070],
    ["M9", 20.247, 247.070],
    ["M9", 20.247, 251.070],
    ["M9", 20.247, 255.070],
    ["M9", 20.247, 259.070],
    ["M9", 28.247, 327.070],
    ["M9", 28.247, 331.070],
    ["M9", 28.247, 335.070],
    ["M9", 28.247, 339.070],
    ["M9", 20.247, 327.070],
    ["M9", 20.247, 331.070],
    ["M9", 20.247, 335.070],
    ["M9", 20.247, 339.070],
    ["M9", 68.247, 47.070],
    ["M9", 68.247, 51.070],
    ["M9", 68.247, 55.070],
    ["M9", 68.247, 59.070],
    ["M9", 60.247, 47.070],
    ["M9", 60.247, 51.070],
    ["M9", 60.247, 55.070],
    ["M9", 60.247, 59.070],
    ["M9", 68.247, 127.070],
    ["M9", 68.247, 131.070],
    ["M9", 68.247, 135.070],
    ["M9", 68.247, 139.070],
    ["M9", 60.247, 127.070],
    ["M9", 60.247, 131.070],
    ["M9", 60.247, 135.070],
    ["M9", 60.247, 139.070],
    ["M9", 68.247, 207.070],
    ["M9", 68.247, 211.070],
    ["M9", 68.247, 215.070],
    ["M9", 68.247, 219.070],
    ["M9", 60.247, 207.070],
    ["M9", 60.247, 211.070],
    ["M9", 60.247, 215.070],
    ["M9", 60.247, 219.070],
    ["M9", 68.247, 287.070],
    ["M9", 68.247, 291.070],
    ["M9", 68.247, 295.070],
    ["M9", 68.247, 299.070],
    ["M9", 60.247, 287.070],
    ["M9", 60.247, 291.070],
    ["M9", 60.247, 295.070],
    ["M9", 60.247, 299.070],
    ["M9", 108.247, 7.070],
    ["M9", 108.247, 11.070],
    ["M9", 108.247, 15.070],
    ["M9", 108.247, 19.070],
    ["M9", 100.247, 7.070],
    ["M9", 100.247, 11.070],
    ["M9", 100.247, 15.070],
    ["M9", 100.247, 19.070],
    ["M9", 108.247, 87.070],
    ["M9", 108.247, 91.070],
    ["M9", 108.247, 95.070],
    ["M9", 108.247, 99.070],
    ["M9", 100.247, 87.070],
    ["M9", 100.247, 91.070],
    ["M9", 100.247, 95.070],
    ["M9", 100.247, 99.070],
    ["M9", 108.247, 167.070],
    ["M9", 108.247, 171.070],
    ["M9", 108.247, 175.070],
    ["M9", 108.247, 179.070],
    ["M9", 100.247, 167.070],
    ["M9", 100.247, 171.070],
    ["M9", 100.247, 175.070],
    ["M9", 100.247, 179.070],
    ["M9", 108.247, 247.070],
    ["M9", 108.247, 251.070],
    ["M9", 108.247, 255.070],
    ["M9", 108.247, 259.070],
    ["M9", 100.247, 247.070],
    ["M9", 100.247, 251.070],
    ["M9", 100.247, 255.070],
    ["M9", 100.247, 259.070],
    ["M9", 108.247, 327.070],
    ["M9", 108.247, 331.070],
    ["M9", 108.247, 335.070],
    ["M9", 108.247, 339.070],
    ["M9", 100.247, 327.070],
    ["M9", 100.247, 331.070],
    ["M9", 100.247, 335.070],
    ["M9", 100.247, 339.070],
    ["M9", 148.247, 47.070],
    ["M9", 148.247, 51.070],
    ["M9", 148.247, 55.070],
    ["M9", 148.247, 59.070],
    ["M9", 140.247, 47.070],
    ["M9", 140.247, 51.070],
    ["M9", 140.247, 55.070],
    ["M9", 140.247, 59.070],
    ["M9", 148.247, 127.070],
    ["M9", 148.247, 131.070],
    ["M9", 148.247, 135.070],
    ["M9", 148.247, 139.070],
    ["M9", 140.247, 127.070],
    ["M9", 140.247, 131.070],
    ["M9", 140.247, 135.070],
    ["M9", 140.247, 139.070],
    ["M9", 148.247, 207.070],
    ["M9", 148.247, 211.070],
    ["M9", 148.247, 215.070],
    ["M9", 148.247, 219.070],
    ["M9", 140.247, 207.070],
    ["M9", 140.247, 211.070],
    ["M9", 140.247, 215.070],
    ["M9", 140.247, 219.070],
    ["M9", 148.247, 287.070],
    ["M9", 148.247, 291.070],
    ["M9", 148.247, 295.070],
    ["M9", 148.247, 299.070],
    ["M9", 140.247, 287.070],
    ["M9", 140.247, 291.070],
    ["M9", 140.247, 295.070],
    ["M9", 140.247, 299.070],
    ["M9", 188.247, 7.070],
    ["M9", 188.247, 11.070],
    ["M9", 188.247, 15.070],
    ["M9", 188.247, 19.070],
    ["M9", 180.247, 7.070],
    ["M9", 180.247, 11.070],
    ["M9", 180.247, 15.070],
    ["M9", 180.247, 19.070],
    ["M9", 188.247, 87.070],
    ["M9", 188.247, 91.070],
    ["M9", 188.247, 95.070],
    ["M9", 188.247, 99.070],
    ["M9", 180.247, 87.070],
    ["M9", 180.247, 91.070],
    ["M9", 180.247, 95.070],
    ["M9", 180.247, 99.070],
    ["M9", 188.247, 167.070],
    ["M9", 188.247, 171.070],
    ["M9", 188.247, 175.070],
    ["M9", 188.247, 179.070],
    ["M9", 180.247, 167.070],
    ["M9", 180.247, 171.070],
    ["M9", 180.247, 175.070],
    ["M9", 180.247, 179.070],
    ["M9", 188.247, 247.070],
    ["M9", 188.247, 251.070],
    ["M9", 188.247, 255.070],
    ["M9", 188.247, 259.070],
    ["M9", 180.247, 247.070],
    ["M9", 180.247, 251.070],
    ["M9", 180.247, 255.070],
    ["M9", 180.247, 259.070],
    ["M9", 188.247, 327.070],
    ["M9", 188.247, 331.070],
    ["M9", 188.247, 335.070],
    ["M9", 188.247, 339.070],
    ["M9", 180.247, 327.070],
    ["M9", 180.247, 331.070],
    ["M9", 180.247, 335.070],
    ["M9", 180.247, 339.070],
    ["M9", 228.247, 47.070],
    ["M9", 228.247, 51.070],
    ["M9", 228.247, 55.070],
    ["M9", 228.247, 59.070],
    ["M9", 220.247, 47.070],
    ["M9", 220.247, 51.070],
    ["M9", 220.247, 55.070],
    ["M9", 220.247, 59.070],
    ["M9", 228.247, 127.070],
    ["M9", 228.247, 131.070],
    ["M9", 228.247, 135.070],
    ["M9", 228.247, 139.070],
    ["M9", 220.247, 127.070],
    ["M9", 220.247, 131.070],
    ["M9", 220.247, 135.070],
    ["M9", 220.247, 139.070],
    ["M9", 228.247, 207.070],
    ["M9", 228.247, 211.070],
    ["M9", 228.247, 215.070],
    ["M9", 228.247, 219.070],
    ["M9", 220.247, 207.070],
    ["M9", 220.247, 211.070],
    ["M9", 220.247, 215.070],
    ["M9", 220.247, 219.070],
    ["M9", 228.247, 287.070],
    ["M9", 228.247, 291.070],
    ["M9", 228.247, 295.070],
    ["M9", 228.247, 299.070],
    ["M9", 220.247, 287.070],
    ["M9", 220.247, 291.070],
    ["M9", 220.247, 295.070],
    ["M9", 220.247, 299.070],
    ["M9", 268.247, 7.070],
    ["M9", 268.247, 11.070],
    ["M9", 268.247, 15.070],
    ["M9", 268.247, 19.070],
    ["M9", 260.247, 7.070],
    ["M9", 260.247, 11.070],
    ["M9", 260.247, 15.070],
    ["M9", 260.247, 19.070],
    ["M9", 268.247, 87.070],
    ["M9", 268.247, 91.070],
    ["M9", 268.247, 95.070],
    ["M9", 268.247, 99.070],
    ["M9", 260.247, 87.070],
    ["M9", 260.247, 91.070],
    ["M9", 260.247, 95.070],
    ["M9", 260.247, 99.070],
    ["M9", 268.247, 167.070],
    ["M9", 268.247, 171.070],
    ["M9", 268.247, 175.070],
    ["M9", 268.247, 179.070],
    ["M9", 260.247, 167.070],
    ["M9", 260.247, 171.070],
    ["M9", 260.247, 175.070],
    ["M9", 260.247, 179.070],
    ["M9", 268.247, 247.070],
    ["M9", 268.247, 251.070],
    ["M9", 268.247, 255.070],
    ["M9", 268.247, 259.070],
    ["M9", 260.247, 247.070],
    ["M9", 260.247, 251.070],
    ["M9", 260.247, 255.070],
    ["M9", 260.247, 259.070],
    ["M9", 268.247, 327.070],
    ["M9", 268.247, 331.070],
    ["M9", 268.247, 335.070],
    ["M9", 268.247, 339.070],
    ["M9", 260.247, 327.070],
    ["M9", 260.247, 331.070],
    ["M9", 260.247, 335.070],
    ["M9", 260.247, 339.070],
    ["M9", 308.247, 47.070],
    ["M9", 308.247, 51.070],
    ["M9", 308.247, 55.070],
    ["M9", 308.247, 59.070],
    ["M9", 300.247, 47.070],
    ["M9", 300.247, 51.070],
    ["M9", 300.247, 55.070],
    ["M9", 300.247, 59.070],
    ["M9", 308.247, 127.070],
    ["M9", 308.247, 131.070],
    ["M9", 308.247, 135.070],
    ["M9", 308.247, 139.070],
    ["M9", 300.247, 127.070],
    ["M9", 300.247, 131.070],
    ["M9", 300.247, 135.070],
    ["M9", 300.247, 139.070],
    ["M9", 308.247, 207.070],
    ["M9", 308.247, 211.070],
    ["M9", 308.247, 215.070],
    ["M9", 308.247, 219.070],
    ["M9", 300.247, 207.070],
    ["M9", 300.247, 211.070],
    ["M9", 300.247, 215.070],
    ["M9", 300.247, 219.070],
    ["M9", 308.247, 287.070],
    ["M9", 308.247, 291.070],
    ["M9", 308.247, 295.070],
    ["M9", 308.247, 299.070],
    ["M9", 300.247, 287.070],
    ["M9", 300.247, 291.070],
    ["M9", 300.247, 295.070],
    ["M9", 300.247, 299.070],
    ["M9", 348.247, 7.070],
    ["M9", 348.247, 11.070],
    ["M9", 348.247, 15.070],
    ["M9", 348.247, 19.070],
    ["M9", 340.247, 7.070],
    ["M9", 340.247, 11.070],
    ["M9", 340.247, 15.070],
    ["M9", 340.247, 19.070],
    ["M9", 348.247, 87.070],
    ["M9", 348.247, 91.070],
    ["M9", 348.247, 95.070],
    ["M9", 348.247, 99.070],
    ["M9", 340.247, 87.070],
    ["M9", 340.247, 91.070],
    ["M9", 340.247, 95.070],
    ["M9", 340.247, 99.070],
    ["M9", 348.247, 167.070],
    ["M9", 348.247, 171.070],
    ["M9", 348.247, 175.070],
    ["M9", 348.247, 179.070],
    ["M9", 340.247, 167.070],
    ["M9", 340.247, 171.070],
    ["M9", 340.247, 175.070],
    ["M9", 340.247, 179.070],
    ["M9", 348.247, 247.070],
    ["M9", 348.247, 251.070],
    ["M9", 348.247, 255.070],
    ["M9", 348.247, 259.070],
    ["M9", 340.247, 247.070],
    ["M9", 340.247, 251.070],
    ["M9", 340.247, 255.070],
    ["M9", 340.247, 259.070],
    ["M9", 348.247, 327.070],
    ["M9", 348.247, 331.070],
    ["M9", 348.247, 335.070],
    ["M9", 348.247, 339.070],
    ["M9", 340.247, 327.070],
    ["M9", 340.247, 331.070],
    ["M9", 340.247, 335.070],
    ["M9", 340.247, 339.070],
    ["M9", 388.247, 47.070],
    ["M9", 388.247, 51.070],
    ["M9", 388.247, 55.070],
    ["M9", 388.247, 59.070],
    ["M9", 380.247, 47.070],
    ["M9", 380.247, 51.070],
    ["M9", 380.247, 55.070],
    ["M9", 380.247, 59.070],
    ["M9", 388.247, 127.070],
    ["M9", 388.247, 131.070],
    ["M9", 388.247, 135.070],
    ["M9", 388.247, 139.070],
    ["M9", 380.247, 127.070],
    ["M9", 380.247, 131.070],
    ["M9", 380.247, 135.070],
    ["M9", 380.247, 139.070],
    ["M9", 388.247, 207.070],
    ["M9", 388.247, 211.070],
    ["M9", 388.247, 215.070],
    ["M9", 388.247, 219.070],
    ["M9", 380.247, 207.070],
    ["M9", 380.247, 211.070],
    ["M9", 380.247, 215.070],
    ["M9", 380.247, 219.070],
    ["M9", 388.247, 287.070],
    ["M9", 388.247, 291.070],
    ["M9", 388.247, 295.070],
    ["M9", 388.247, 299.070],
    ["M9", 380.247, 287.070],
    ["M9", 380.247, 291.070],
    ["M9", 380.247, 295.070],
    ["M9", 380.247, 299.070],
    ["M9", 428.247, 7.070],
    ["M9", 428.247, 11.070],
    ["M9", 428.247, 15.070],
    ["M9", 428.247, 19.070],
    ["M9", 420.247, 7.070],
    ["M9", 420.247, 11.070],
    ["M9", 420.247, 15.070],
    ["M9", 420.247, 19.070],
    ["M9", 428.247, 87.070],
    ["M9", 428.247, 91.070],
    ["M9", 428.247, 95.070],
    ["M9", 428.247, 99.070],
    ["M9", 420.247, 87.070],
    ["M9", 420.247, 91.070],
    ["M9", 420.247, 95.070],
    ["M9", 420.247, 99.070],
    ["M9", 428.247, 167.070],
    ["M9", 428.247, 171.070],
    ["M9", 428.247, 175.070],
    ["M9", 428.247, 179.070],
    ["M9", 420.247, 167.070],
    ["M9", 420.247, 171.070],
    ["M9", 420.247, 175.070],
    ["M9", 420.247, 179.070],
    ["M9", 428.247, 247.070],
    ["M9", 428.247, 251.070],
    ["M9", 428.247, 255.070],
    ["M9", 428.247, 259.070],
    ["M9", 420.247, 247.070],
    ["M9", 420.247, 251.070],
    ["M9", 420.247, 255.070],
    ["M9", 420.247, 259.070],
    ["M9", 428.247, 327.070],
    ["M9", 428.247, 331.070],
    ["M9", 428.247, 335.070],
    ["M9", 428.247, 339.070],
    ["M9", 420.247, 327.070],
    ["M9", 420.247, 331.070],
    ["M9", 420.247, 335.070],
    ["M9", 420.247, 339.070],
    ["M9", 468.247, 47.070],
    ["M9", 468.247, 51.070],
    ["M9", 468.247, 55.070],
    ["M9", 468.247, 59.070],
    ["M9", 460.247, 47.070],
    ["M9", 460.247, 51.070],
    ["M9", 460.247, 55.070],
    ["M9", 460.247, 59.070],
    ["M9", 468.247, 127.070],
    ["M9", 468.247, 131.070],
    ["M9", 468.247, 135.070],
    ["M9", 468.247, 139.070],
    ["M9", 460.247, 127.070],
    ["M9", 460.247, 131.070],
    ["M9", 460.247, 135.070],
    ["M9", 460.247, 139.070],
    ["M9", 468.247, 207.070],
    ["M9", 468.247, 211.070],
    ["M9", 468.247, 215.070],
    ["M9", 468.247, 219.070],
    ["M9", 460.247, 207.070],
    ["M9", 460.247, 211.070],
    ["M9", 460.247, 215.070],
    ["M9", 460.247, 219.070],
    ["M9", 468.247, 287.070],
    ["M9", 468.247, 291.070],
    ["M9", 468.247, 295.070],
    ["M9", 468.247, 299.070],
    ["M9", 460.247, 287.070],
    ["M9", 460.247, 291.070],
    ["M9", 460.247, 295.070],
    ["M9", 460.247, 299.070],
    ["M9", 508.247, 7.070],
    ["M9", 508.247, 11.070],
    ["M9", 508.247, 15.070],
    ["M9", 508.247, 19.070],
    ["M9", 500.247, 7.070],
    ["M9", 500.247, 11.070],
    ["M9", 500.247, 15.070],
    ["M9", 500.247, 19.070],
    ["M9", 508.247, 87.070],
    ["M9", 508.247, 91.070],
    ["M9", 508.247, 95.070],
    ["M9", 508.247, 99.070],
    ["M9", 500.247, 87.070],
    ["M9", 500.247, 91.070],
    ["M9", 500.247, 95.070],
    ["M9", 500.247, 99.070],
    ["M9", 508.247, 167.070],
    ["M9", 508.247, 171.070],
    ["M9", 508.247, 175.070],
    ["M9", 508.247, 179.070],
    ["M9", 500.247, 167.070],
    ["M9", 500.247, 171.070],
    ["M9", 500.247, 175.070],
    ["M9", 500.247, 179.070],
    ["M9", 508.247, 247.070],
    ["M9", 508.247, 251.070],
    ["M9", 508.247, 255.070],
    ["M9", 508.247, 259.070],
    ["M9", 500.247, 247.070],
    ["M9", 500.247, 251.070],
    ["M9", 500.247, 255.070],
    ["M9", 500.247, 259.070],
    ["M9", 508.247, 327.070],
    ["M9", 508.247, 331.070],
    ["M9", 508.247, 335.070],
    ["M9", 508.247, 339.070],
    ["M9", 500.247, 327.070],
    ["M9", 500.247, 331.070],
    ["M9", 500.247, 335.070],
    ["M9", 500.247, 339.070],
]
sources.VSS = [
    ["M9", 32.247, 47.070],
    ["M9", 32.247, 51.070],
    ["M9", 32.247, 55.070],
    ["M9", 32.247, 59.070],
    ["M9", 24.247, 47.070],
    ["M9", 24.247, 51.070],
    ["M9", 24.247, 55.070],
    ["M9", 24.247, 59.070],
    ["M9", 32.247, 127.070],
    ["M9", 32.247, 131.070],
    ["M9", 32.247, 135.070],
    ["M9", 32.247, 139.070],
    ["M9", 24.247, 127.070],
    ["M9", 24.247, 131.070],
    ["M9", 24.247, 135.070],
    ["M9", 24.247, 139.070],
    ["M9", 32.247, 207.070],
    ["M9", 32.247, 211.070],
    ["M9", 32.247, 215.070],
    ["M9", 32.247, 219.070],
    ["M9", 24.247, 207.070],
    ["M9", 24.247, 211.070],
    ["M9", 24.247, 215.070],
    ["M9", 24.247, 219.070],
    ["M9", 32.247, 287.070],
    ["M9", 32.247, 291.070],
    ["M9", 32.247, 295.070],
    ["M9", 32.247, 299.070],
    ["M9", 24.247, 287.070],
    ["M9", 24.247, 291.070],
    ["M9", 24.247, 295.070],
    ["M9", 24.247, 299.070],
    ["M9", 72.247, 7.070],
    ["M9", 72.247, 11.070],
    ["M9", 72.247, 15.070],
    ["M9", 72.247, 19.070],
    ["M9", 64.247, 7.070],
    ["M9", 64.247, 11.070],
    ["M9", 64.247, 15.070],
    ["M9", 64.247, 19.070],
    ["M9", 72.247, 87.070],
    ["M9", 72.247, 91.070],
    ["M9", 72.247, 95.070],
    ["M9", 72.247, 99.070],
    ["M9", 64.247, 87.070],
    ["M9", 64.247, 91.070],
    ["M9", 64.247, 95.070],
    ["M9", 64.247, 99.070],
    ["M9", 72.247, 167.070],
    ["M9", 72.247, 171.070],
    ["M9", 72.247, 175.070],
    ["M9", 72.247, 179.070],
    ["M9", 64.247, 167.070],
    ["M9", 64.247, 171.070],
    ["M9", 64.247, 175.070],
    ["M9", 64.247, 179.070],
    ["M9", 72.247, 247.070],
    ["M9", 72.247, 251.070],
    ["M9", 72.247, 255.070],
    ["M9", 72.247, 259.070],
    ["M9", 64.247, 247.070],
    ["M9", 64.247, 251.070],
    ["M9", 64.247, 255.070],
    ["M9", 64.247, 259.070],
    ["M9", 72.247, 327.070],
    ["M9", 72.247, 331.070],
    ["M9", 72.247, 335.070],
    ["M9", 72.247, 339.070],
    ["M9", 64.247, 327.070],
    ["M9", 64.247, 331.070],
    ["M9", 64.247, 335.070],
    ["M9", 64.247, 339.070],
    ["M9", 112.247, 47.070],
    ["M9", 112.247, 51.070],
    ["M9", 112.247, 55.070],
    ["M9", 112.247, 59.070],
    ["M9", 104.247, 47.070],
    ["M9", 104.247, 51.070],
    ["M9", 104.247, 55.070],
    ["M9", 104.247, 59.070],
    ["M9", 112.247, 127.070],
    ["M9", 112.247, 131.070],
    ["M9", 112.247, 135.070],
    ["M9", 112.247, 139.070],
    ["M9", 104.247, 127.070],
    ["M9", 104.247, 131.070],
    ["M9", 104.247, 135.070],
    ["M9", 104.247, 139.070],
    ["M9", 112.247, 207.070],
    ["M9", 112.247, 211.070],
    ["M9", 112.247, 215.070],
    ["M9", 112.247, 219.070],
    ["M9", 104.247, 207.070],
    ["M9", 104.247, 211.070],
    ["M9", 104.247, 215.070],
    ["M9", 104.247, 219.070],
    ["M9", 112.247, 287.070],
    ["M9", 112.247, 291.070],
    ["M9", 112.247, 295.070],
    ["M9", 112.247, 299.070],
    ["M9", 104.247, 287.070],
    ["M9", 104.247, 291.070],
    ["M9", 104.247, 295.070],
    ["M9", 104.247, 299.070],
    ["M9", 152.247, 7.070],
    ["M9", 152.247, 11.070],
    ["M9", 152.247, 15.070],
    ["M9", 152.247, 19.070],
    ["M9", 144.247, 7.070],
    ["M9", 144.247, 11.070],
    ["M9", 144.247, 15.070],
    ["M9", 144.247, 19.070],
    ["M9", 152.247, 87.070],
    ["M9", 152.247, 91.070],
    ["M9", 152.247, 95.070],
    ["M9", 152.247, 99.070],
    ["M9", 144.247, 87.070],
    ["M9", 144.247, 91.070],
    ["M9", 144.247, 95.070],
    ["M9", 144.247, 99.070],
    ["M9", 152.247, 167.070],
    ["M9", 152.247, 171.070],
    ["M9", 152.247, 175.070],
    ["M9", 152.247, 179.070],
    ["M9", 144.247, 167.070],
    ["M9", 144.247, 171.070],
    ["M9", 144.247, 175.070],
    ["M9", 144.247, 179.070],
    ["M9", 152.247, 247.070],
    ["M9", 152.247, 251.070],
    ["M9", 152.247, 255.070],
    ["M9", 152.247, 259.070],
    ["M9", 144.247, 247.070],
    ["M9", 144.247, 251.070],
    ["M9", 144.247, 255.070],
    ["M9", 144.247, 259.070],
    ["M9", 152.247, 327.070],
    ["M9", 152.247, 331.070],
    ["M9", 152.247, 335.070],
    ["M9", 152.247, 339.070],
    ["M9", 144.247, 327.070],
    ["M9", 144.247, 331.070],
    ["M9", 144.247, 335.070],
    ["M9", 144.247, 339.070],
    ["M9", 192.247, 47.070],
    ["M9", 192.247, 51.070],
    ["M9", 192.247, 55.070],
    ["M9", 192.247, 59.070],
    ["M9", 184.247, 47.070],
    ["M9", 184.247, 51.070],
    ["M9", 184.247, 55.070],
    ["M9", 184.247, 59.070],
    ["M9", 192.247, 127.070],
    ["M9", 192.247, 131.070],
    ["M9", 192.247, 135.070],
    ["M9", 192.247, 139.070],
    ["M9", 184.247, 127.070],
    ["M9", 184.247, 131.070],
    ["M9", 184.247, 135.070],
    ["M9", 184.247, 139.070],
    ["M9", 192.247, 207.070],
    ["M9", 192.247, 211.070],
    ["M9", 192.247, 215.070],
    ["M9", 192.247, 219.070],
    ["M9", 184.247, 207.070],
    ["M9", 184.247, 211.070],
    ["M9", 184.247, 215.070],
    ["M9", 184.247, 219.070],
    ["M9", 192.247, 287.070],
    ["M9", 192.247, 291.070],
    ["M9", 192.247, 295.070],
    ["M9", 192.247, 299.070],
    ["M9", 184.247, 287.070],
    ["M9", 184.247, 291.070],
    ["M9", 184.247, 295.070],
    ["M9", 184.247, 299.070],
    ["M9", 232.247, 7.070],
    ["M9", 232.247, 11.070],
    ["M9", 232.247, 15.070],
    ["M9", 232.247, 19.070],
    ["M9", 224.247, 7.070],
    ["M9", 224.247, 11.070],
    ["M9", 224.247, 15.070],
    ["M9", 224.247, 19.070],
    ["M9", 232.247, 87.070],
    ["M9", 232.247, 91.070],
    ["M9", 232.247, 95.070],
    ["M9", 232.247, 99.070],
    ["M9", 224.247, 87.070],
    ["M9", 224.247, 91.070],
    ["M9", 224.247, 95.070],
    ["M9", 224.247, 99.070],
    ["M9", 232.247, 167.070],
    ["M9", 232.247, 171.070],
    ["M9", 232.247, 175.070],
    ["M9", 232.247, 179.070],
    ["M9", 224.247, 167.070],
    ["M9", 224.247, 171.070],
    ["M9", 224.247, 175.070],
    ["M9", 224.247, 179.070],
    ["M9", 232.247, 247.070],
    ["M9", 232.247, 251.070],
    ["M9", 232.247, 255.070],
    ["M9", 232.247, 259.070],
    ["M9", 224.247, 247.070],
    ["M9", 224.247, 251.070],
    ["M9", 224.247, 255.070],
    ["M9", 224.247, 259.070],
    ["M9", 232.247, 327.070],
    ["M9", 232.247, 331.070],
    ["M9", 232.247, 335.070],
    ["M9", 232.247, 339.070],
    ["M9", 224.247, 327.070],
    ["M9", 224.247, 331.070],
    ["M9", 224.247, 335.070],
    ["M9", 224.247, 339.070],
    ["M9", 272.247, 47.070],
    ["M9", 272.247, 51.070],
    ["M9", 272.247, 55.070],
    ["M9", 272.247, 59.070],
    ["M9", 264.247, 47.070],
    ["M9", 264.247, 51.070],
    ["M9", 264.247, 55.070],
    ["M9", 264.247, 59.070],
    ["M9", 272.247, 127.070],
    ["M9", 272.247, 131.070],
    ["M9", 272.247, 135.070],
    ["M9", 272.247, 139.070],
    ["M9", 264.247, 127.070],
    ["M9", 264.247, 131.070],
    ["M9", 264.247, 135.070],
    ["M9", 264.247, 139.070],
    ["M9", 272.247, 207.070],
    ["M9", 272.247, 211.070],
    ["M9", 272.247, 215.070],
    ["M9", 272.247, 219.070],
    ["M9", 264.247, 207.070],
    ["M9", 264.247, 211.070],
    ["M9", 264.247, 215.070],
    ["M9", 264.247, 219.070],
    ["M9", 272.247, 287.070],
    ["M9", 272.247, 291.070],
    ["M9", 272.247, 295.070],
    ["M9", 272.247, 299.070],
    ["M9", 264.247, 287.070],
    ["M9", 264.247, 291.070],
    ["M9", 264.247, 295.070],
    ["M9", 264.247, 299.070],
    ["M9", 312.247, 7.070],
    ["M9", 312.247, 11.070],
    ["M9", 312.247, 15.070],
    ["M9", 312.247, 19.070],
    ["M9", 304.247, 7.070],
    ["M9", 304.247, 11.070],
    ["M9", 304.247, 15.070],
    ["M9", 304.247, 19.070],
    ["M9", 312.247, 87.070],
    ["M9", 312.247, 91.070],
    ["M9", 312.247, 95.070],
    ["M9", 312.247, 99.070],
    ["M9", 304.247, 87.070],
    ["M9", 304.247, 91.070],
    ["M9", 304.247, 95.070],
    ["M9", 304.247, 99.070],
    ["M9", 312.247, 167.070],
    ["M9", 312.247, 171.070],
    ["M9", 312.247, 175.070],
    ["M9", 312.247, 179.070],
    ["M9", 304.247, 167.070],
    ["M9", 304.247, 171.070],
    ["M9", 304.247, 175.070],
    ["M9", 304.247, 179.070],
    ["M9", 312.247, 247.070],
    ["M9", 312.247, 251.070],
    ["M9", 312.247, 255.070],
    ["M9", 312.247, 259.070],
    ["M9", 304.247, 247.070],
    ["M9", 304.247, 251.070],
    ["M9", 304.247, 255.070],
    ["M9", 304.247, 259.070],
    ["M9", 312.247, 327.070],
    ["M9", 312.247, 331.070],
    ["M9", 312.247, 335.070],
    ["M9", 312.247, 339.070],
    ["M9", 304.247, 327.070],
    ["M9", 304.247, 331.070],
    ["M9", 304.247, 335.070],
    ["M9", 304.247, 339.070],
    ["M9", 352.247, 47.070],
    ["M9", 352.247, 51.070],
    ["M9", 352.247, 55.070],
    ["M9", 352.247, 59.070],
    ["M9", 344.247, 47.070],
    ["M9", 344.247, 51.070],
    ["M9", 344.247, 55.070],
    ["M9", 344.247, 59.070],
    ["M9", 352.247, 127.070],
    ["M9", 352.247, 131.070],
    ["M9", 352.247, 135.070],
    ["M9", 352.247, 139.070],
    ["M9", 344.247, 127.070],
    ["M9", 344.247, 131.070],
    ["M9", 344.247, 135.070],
    ["M9", 344.247, 139.070],
    ["M9", 352.247, 207.070],
    ["M9", 352.247, 211.070],
    ["M9", 352.247, 215.070],
    ["M9", 352.247, 219.070],
    ["M9", 344.247, 207.070],
    ["M9", 344.247, 211.070],
    ["M9", 344.247, 215.070],
    ["M9", 344.247, 219.070],
    ["M9", 352.247, 287.070],
    ["M9", 352.247, 291.070],
    ["M9", 352.247, 295.070],
    ["M9", 352.247, 299.070],
    ["M9", 344.247, 287.070],
    ["M9", 344.247, 291.070],
    ["M9", 344.247, 295.070],
    ["M9", 344.247, 299.070],
    ["M9", 392.247, 7.070],
    ["M9", 392.247, 11.070],
    ["M9", 392.247, 15.070],
    ["M9", 392.247, 19.070],
    ["M9", 384.247, 7.070],
    ["M9", 384.247, 11.070],
    ["M9", 384.247, 15.070],
    ["M9", 384.247, 19.070],
    ["M9", 392.247, 87.070],
    ["M9", 392.247, 91.070],
    ["M9", 392.247, 95.070],
    ["M9", 392.247, 99.070],
    ["M9", 384.247, 87.070],
    ["M9", 384.247, 91.070],
    ["M9", 384.247, 95.070],
    ["M9", 384.247, 99.070],
    ["M9", 392.247, 167.070],
    ["M9", 392.247, 171.070],
    ["M9", 392.247, 175.070],
    ["M9", 392.247, 179.070],
    ["M9", 384.247, 167.070],
    ["M9", 384.247, 171.070],
    ["M9", 384.247, 175.070],
    ["M9", 384.247, 179.070],
    ["M9", 392.247, 247.070],
    ["M9", 392.247, 251.070],
    ["M9", 392.247, 255.070],
    ["M9", 392.247, 259.070],
    ["M9", 384.247, 247.070],
    ["M9", 384.247, 251.070],
    ["M9", 384.247, 255.070],
    ["M9", 384.247, 259.070],
    ["M9", 392.247, 327.070],
    ["M9", 392.247, 331.070],
    ["M9", 392.247, 335.070],
    ["M9", 392.247, 339.070],
    ["M9", 384.247, 327.070],
    ["M9", 384.247, 331.070],
    ["M9", 384.247, 335.070],
    ["M9", 384.247, 339.070],
    ["M9", 432.247, 47.070],
    ["M9", 432.247, 51.070],
    ["M9", 432.247, 55.070],
    ["M9", 432.247, 59.070],
    ["M9", 424.247, 47.070],
    ["M9", 424.247, 51.070],
    ["M9", 424.247, 55.070],
    ["M9", 424.247, 59.070],
    ["M9", 432.247, 127.070],
    ["M9", 432.247, 131.070],
    ["M9", 432.247, 135.070],
    ["M9", 432.247, 139.070],
    ["M9", 424.247, 127.070],
    ["M9", 424.247, 131.070],
    ["M9", 424.247, 135.070],
    ["M9", 424.247, 139.070],
    ["M9", 432.247, 207.070],
    ["M9", 432.247, 211.070],
    ["M9", 432.247, 215.070],
    ["M9", 432.247, 219.070],
    ["M9", 424.247, 207.070],
    ["M9", 424.247, 211.070],
    ["M9", 424.247, 215.070],
    ["M9", 424.247, 219.070],
    ["M9", 432.247, 287.070],
    ["M9", 432.247, 291.070],
    ["M9", 432.247, 295.070],
    ["M9", 432.247, 299.070],
    ["M9", 424.247, 287.070],
    ["M9", 424.247, 291.070],
    ["M9", 424.247, 295.070],
    ["M9", 424.247, 299.070],
    ["M9", 472.247, 7.070],
    ["M9", 472.247, 11.070],
    ["M9", 472.247, 15.070],
    ["M9", 472.247, 19.070],
    ["M9", 464.247, 7.070],
    ["M9", 464.247, 11.070],
    ["M9", 464.247, 15.070],
    ["M9", 464.247, 19.070],
    ["M9", 472.247, 87.070],
    ["M9", 472.247, 91.070],
    ["M9", 472.247, 95.070],
    ["M9", 472.247, 99.070],
    ["M9", 464.247, 87.070],
    ["M9", 464.247, 91.070],
    ["M9", 464.247, 95.070],
    ["M9", 464.247, 99.070],
    ["M9", 472.247, 167.070],
    ["M9", 472.247, 171.070],
    ["M9", 472.247, 175.070],
    ["M9", 472.247, 179.070],
    ["M9", 464.247, 167.070],
    ["M9", 464.247, 171.070],
    ["M9", 464.247, 175.070],
    ["M9", 464.247, 179.070],
    ["M9", 472.247, 247.070],
    ["M9", 472.247, 251.070],
    ["M9", 472.247, 255.070],
    ["M9", 472.247, 259.070],
    ["M9", 464.247, 247.070],
    ["M9", 464.247, 251.070],
    ["M9", 464.247, 255.070],
    ["M9", 464.247, 259.070],
    ["M9", 472.247, 327.070],
    ["M9", 472.247, 331.070],
    ["M9", 472.247, 335.070],
    ["M9", 472.247, 339.070],
    ["M9", 464.247, 327.070],
    ["M9", 464.247, 331.070],
    ["M9", 464.247, 335.070],
    ["M9", 464.247, 339.070],
    ["M9", 512.247, 47.070],
    ["M9", 512.247, 51.070],
    ["M9", 512.247, 55.070],
    ["M9", 512.247, 59.070],
    ["M9", 504.247, 47.070],
    ["M9", 504.247, 51.070],
    ["M9", 504.247, 55.070],
    ["M9", 504.247, 59.070],
    ["M9", 512.247, 127.070],
    ["M9", 512.247, 131.070],
    ["M9", 512.247, 135.070],
    ["M9", 512.247, 139.070],
    ["M9", 504.247, 127.070],
    ["M9", 504.247, 131.070],
    ["M9", 504.247, 135.070],
    ["M9", 504.247, 139.070],
    ["M9", 512.247, 207.070],
    ["M9", 512.247, 211.070],
    ["M9", 512.247, 215.070],
    ["M9", 512.247, 219.070],
    ["M9", 504.247, 207.070],
    ["M9", 504.247, 211.070],
    ["M9", 504.247, 215.070],
    ["M9", 504.247, 219.070],
    ["M9", 512.247, 287.070],
    ["M9", 512.247, 291.070],
    ["M9", 512.247, 295.070],
    ["M9", 512.247, 299.070],
    ["M9", 504.247, 287.070],
    ["M9", 504.247, 291.070],
    ["M9", 504.247, 295.070],
    ["M9", 504.247, 299.070],
]
