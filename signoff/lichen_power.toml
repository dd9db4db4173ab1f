# Bump feed points of the top for sign-off, written by make power-sources from the layout flow's
# finish stage (flow/lichen/bumps.tcl).
[power]
sources.VDD = [["M9", 28.500, 45.360], ["M9", 22.500, 45.360], ["M9", 16.500, 45.360], ["M9", 64.500, 45.360], ["M9", 58.500, 45.360], ["M9", 52.500, 45.360], ["M9", 106.500, 45.360], ["M9", 100.500, 45.360], ["M9", 94.500, 45.360], ["M9", 148.500, 45.360], ["M9", 142.500, 45.360], ["M9", 136.500, 45.360], ["M9", 184.500, 45.360], ["M9", 178.500, 45.360], ["M9", 172.500, 45.360], ["M9", 226.500, 45.360], ["M9", 220.500, 45.360], ["M9", 214.500, 45.360], ["M9", 268.500, 45.360], ["M9", 262.500, 45.360], ["M9", 256.500, 45.360], ["M9", 304.500, 45.360], ["M9", 298.500, 45.360], ["M9", 292.500, 45.360], ["M9", 346.500, 45.360], ["M9", 340.500, 45.360], ["M9", 334.500, 45.360], ["M9", 388.500, 45.360], ["M9", 382.500, 45.360], ["M9", 376.500, 45.360], ["M9", 424.500, 45.360], ["M9", 418.500, 45.360], ["M9", 412.500, 45.360], ["M9", 466.500, 45.360], ["M9", 460.500, 45.360], ["M9", 454.500, 45.360], ["M9", 508.500, 45.360], ["M9", 502.500, 45.360], ["M9", 496.500, 45.360], ["M9", 28.500, 124.560], ["M9", 22.500, 124.560], ["M9", 16.500, 124.560], ["M9", 64.500, 124.560], ["M9", 58.500, 124.560], ["M9", 52.500, 124.560], ["M9", 106.500, 124.560], ["M9", 100.500, 124.560], ["M9", 94.500, 124.560], ["M9", 148.500, 124.560], ["M9", 142.500, 124.560], ["M9", 136.500, 124.560], ["M9", 184.500, 124.560], ["M9", 178.500, 124.560], ["M9", 172.500, 124.560], ["M9", 226.500, 124.560], ["M9", 220.500, 124.560], ["M9", 214.500, 124.560], ["M9", 268.500, 124.560], ["M9", 262.500, 124.560], ["M9", 256.500, 124.560], ["M9", 304.500, 124.560], ["M9", 298.500, 124.560], ["M9", 292.500, 124.560], ["M9", 346.500, 124.560], ["M9", 340.500, 124.560], ["M9", 334.500, 124.560], ["M9", 388.500, 124.560], ["M9", 382.500, 124.560], ["M9", 376.500, 124.560], ["M9", 424.500, 124.560], ["M9", 418.500, 124.560], ["M9", 412.500, 124.560], ["M9", 466.500, 124.560], ["M9", 460.500, 124.560], ["M9", 454.500, 124.560], ["M9", 508.500, 124.560], ["M9", 502.500, 124.560], ["M9", 496.500, 124.560]]
sources.VSS = [["M9", 25.500, 6.680], ["M9", 19.500, 6.680], ["M9", 13.500, 6.680], ["M9", 67.500, 6.680], ["M9", 61.500, 6.680], ["M9", 55.500, 6.680], ["M9", 109.500, 6.680], ["M9", 103.500, 6.680], ["M9", 97.500, 6.680], ["M9", 145.500, 6.680], ["M9", 139.500, 6.680], ["M9", 133.500, 6.680], ["M9", 187.500, 6.680], ["M9", 181.500, 6.680], ["M9", 175.500, 6.680], ["M9", 229.500, 6.680], ["M9", 223.500, 6.680], ["M9", 217.500, 6.680], ["M9", 265.500, 6.680], ["M9", 259.500, 6.680], ["M9", 253.500, 6.680], ["M9", 307.500, 6.680], ["M9", 301.500, 6.680], ["M9", 295.500, 6.680], ["M9", 349.500, 6.680], ["M9", 343.500, 6.680], ["M9", 337.500, 6.680], ["M9", 385.500, 6.680], ["M9", 379.500, 6.680], ["M9", 373.500, 6.680], ["M9", 427.500, 6.680], ["M9", 421.500, 6.680], ["M9", 415.500, 6.680], ["M9", 469.500, 6.680], ["M9", 463.500, 6.680], ["M9", 457.500, 6.680], ["M9", 505.500, 6.680], ["M9", 499.500, 6.680], ["M9", 493.500, 6.680], ["M9", 25.500, 85.360], ["M9", 19.500, 85.360], ["M9", 13.500, 85.360], ["M9", 67.500, 85.360], ["M9", 61.500, 85.360], ["M9", 55.500, 85.360], ["M9", 109.500, 85.360], ["M9", 103.500, 85.360], ["M9", 97.500, 85.360], ["M9", 145.500, 85.360], ["M9", 139.500, 85.360], ["M9", 133.500, 85.360], ["M9", 187.500, 85.360], ["M9", 181.500, 85.360], ["M9", 175.500, 85.360], ["M9", 229.500, 85.360], ["M9", 223.500, 85.360], ["M9", 217.500, 85.360], ["M9", 265.500, 85.360], ["M9", 259.500, 85.360], ["M9", 253.500, 85.360], ["M9", 307.500, 85.360], ["M9", 301.500, 85.360], ["M9", 295.500, 85.360], ["M9", 349.500, 85.360], ["M9", 343.500, 85.360], ["M9", 337.500, 85.360], ["M9", 385.500, 85.360], ["M9", 379.500, 85.360], ["M9", 373.500, 85.360], ["M9", 427.500, 85.360], ["M9", 421.500, 85.360], ["M9", 415.500, 85.360], ["M9", 469.500, 85.360], ["M9", 463.500, 85.360], ["M9", 457.500, 85.360], ["M9", 505.500, 85.360], ["M9", 499.500, 85.360], ["M9", 493.500, 85.360]]
