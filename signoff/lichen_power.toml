# Bump feed points of the top for sign-off, written by make power-sources from the layout flow's
# finish stage (flow/lichen/bumps.tcl).
[power]
sources.VDD = [["M9", 29.000, 45.360], ["M9", 21.000, 45.360], ["M9", 53.000, 45.360], ["M9", 69.000, 45.360], ["M9", 101.000, 45.360], ["M9", 93.000, 45.360], ["M9", 149.000, 45.360], ["M9", 141.000, 45.360], ["M9", 173.000, 45.360], ["M9", 189.000, 45.360], ["M9", 221.000, 45.360], ["M9", 213.000, 45.360], ["M9", 269.000, 45.360], ["M9", 293.000, 45.360], ["M9", 309.000, 45.360], ["M9", 341.000, 45.360], ["M9", 333.000, 45.360], ["M9", 381.000, 45.360], ["M9", 413.000, 45.360], ["M9", 429.000, 45.360], ["M9", 461.000, 45.360], ["M9", 453.000, 45.360], ["M9", 509.000, 45.360], ["M9", 501.000, 45.360]]
sources.VSS = [["M9", 25.000, 6.680], ["M9", 17.000, 6.680], ["M9", 65.000, 6.680], ["M9", 97.000, 6.680], ["M9", 145.000, 6.680], ["M9", 137.000, 6.680], ["M9", 185.000, 6.680], ["M9", 217.000, 6.680], ["M9", 265.000, 6.680], ["M9", 257.000, 6.680], ["M9", 305.000, 6.680], ["M9", 337.000, 6.680], ["M9", 385.000, 6.680], ["M9", 377.000, 6.680], ["M9", 425.000, 6.680], ["M9", 457.000, 6.680], ["M9", 505.000, 6.680], ["M9", 497.000, 6.680], ["M9", 25.000, 85.360], ["M9", 17.000, 85.360], ["M9", 65.000, 85.360], ["M9", 97.000, 85.360], ["M9", 145.000, 85.360], ["M9", 137.000, 85.360], ["M9", 185.000, 85.360], ["M9", 217.000, 85.360], ["M9", 265.000, 85.360], ["M9", 257.000, 85.360], ["M9", 305.000, 85.360], ["M9", 337.000, 85.360], ["M9", 385.000, 85.360], ["M9", 377.000, 85.360], ["M9", 425.000, 85.360], ["M9", 457.000, 85.360], ["M9", 505.000, 85.360], ["M9", 497.000, 85.360]]
