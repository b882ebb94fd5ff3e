# Feed points of the bumps at the top level, written by make qm-bumps from flow/qm/bumps.tcl.
[power]
sources.VDD = [["M9", 38.580, 32.720], ["M9", 38.580, 36.720], ["M9", 38.580, 40.720], ["M9", 92.580, 32.720], ["M9", 92.580, 36.720], ["M9", 92.580, 40.720], ["M9", 81.780, 32.720], ["M9", 81.780, 36.720], ["M9", 81.780, 40.720], ["M9", 135.780, 32.720], ["M9", 135.780, 36.720], ["M9", 135.780, 40.720], ["M9", 124.980, 32.720], ["M9", 124.980, 36.720], ["M9", 124.980, 40.720], ["M9", 38.580, 77.720], ["M9", 38.580, 81.720], ["M9", 38.580, 85.720], ["M9", 92.580, 77.720], ["M9", 92.580, 81.720], ["M9", 92.580, 85.720], ["M9", 81.780, 77.720], ["M9", 81.780, 81.720], ["M9", 81.780, 85.720], ["M9", 135.780, 77.720], ["M9", 135.780, 81.720], ["M9", 135.780, 85.720], ["M9", 124.980, 77.720], ["M9", 124.980, 81.720], ["M9", 124.980, 85.720], ["M9", 38.580, 122.720], ["M9", 38.580, 126.720], ["M9", 38.580, 130.720], ["M9", 92.580, 122.720], ["M9", 92.580, 126.720], ["M9", 92.580, 130.720], ["M9", 81.780, 122.720], ["M9", 81.780, 126.720], ["M9", 81.780, 130.720], ["M9", 135.780, 122.720], ["M9", 135.780, 126.720], ["M9", 135.780, 130.720], ["M9", 124.980, 122.720], ["M9", 124.980, 126.720], ["M9", 124.980, 130.720], ["M9", 38.580, 167.720], ["M9", 38.580, 171.720], ["M9", 38.580, 175.720], ["M9", 92.580, 167.720], ["M9", 92.580, 171.720], ["M9", 92.580, 175.720], ["M9", 81.780, 167.720], ["M9", 81.780, 171.720], ["M9", 81.780, 175.720], ["M9", 135.780, 167.720], ["M9", 135.780, 171.720], ["M9", 135.780, 175.720], ["M9", 124.980, 167.720], ["M9", 124.980, 171.720], ["M9", 124.980, 175.720], ["M9", 38.580, 212.720], ["M9", 38.580, 216.720], ["M9", 38.580, 220.720], ["M9", 92.580, 212.720], ["M9", 92.580, 216.720], ["M9", 92.580, 220.720], ["M9", 81.780, 212.720], ["M9", 81.780, 216.720], ["M9", 81.780, 220.720], ["M9", 135.780, 212.720], ["M9", 135.780, 216.720], ["M9", 135.780, 220.720], ["M9", 124.980, 212.720], ["M9", 124.980, 216.720], ["M9", 124.980, 220.720], ["M9", 38.580, 257.720], ["M9", 38.580, 261.720], ["M9", 38.580, 265.720], ["M9", 92.580, 257.720], ["M9", 92.580, 261.720], ["M9", 92.580, 265.720], ["M9", 81.780, 257.720], ["M9", 81.780, 261.720], ["M9", 81.780, 265.720], ["M9", 135.780, 257.720], ["M9", 135.780, 261.720], ["M9", 135.780, 265.720], ["M9", 124.980, 257.720], ["M9", 124.980, 261.720], ["M9", 124.980, 265.720], ["M9", 38.580, 302.720], ["M9", 38.580, 306.720], ["M9", 38.580, 310.720], ["M9", 92.580, 302.720], ["M9", 92.580, 306.720], ["M9", 92.580, 310.720], ["M9", 81.780, 302.720], ["M9", 81.780, 306.720], ["M9", 81.780, 310.720], ["M9", 135.780, 302.720], ["M9", 135.780, 306.720], ["M9", 135.780, 310.720], ["M9", 124.980, 302.720], ["M9", 124.980, 306.720], ["M9", 124.980, 310.720]]
sources.VSS = [["M9", 68.580, 55.220], ["M9", 68.580, 59.220], ["M9", 68.580, 63.220], ["M9", 57.780, 55.220], ["M9", 57.780, 59.220], ["M9", 57.780, 63.220], ["M9", 111.780, 55.220], ["M9", 111.780, 59.220], ["M9", 111.780, 63.220], ["M9", 100.980, 55.220], ["M9", 100.980, 59.220], ["M9", 100.980, 63.220], ["M9", 154.980, 55.220], ["M9", 154.980, 59.220], ["M9", 154.980, 63.220], ["M9", 68.580, 100.220], ["M9", 68.580, 104.220], ["M9", 68.580, 108.220], ["M9", 57.780, 100.220], ["M9", 57.780, 104.220], ["M9", 57.780, 108.220], ["M9", 111.780, 100.220], ["M9", 111.780, 104.220], ["M9", 111.780, 108.220], ["M9", 100.980, 100.220], ["M9", 100.980, 104.220], ["M9", 100.980, 108.220], ["M9", 154.980, 100.220], ["M9", 154.980, 104.220], ["M9", 154.980, 108.220], ["M9", 68.580, 145.220], ["M9", 68.580, 149.220], ["M9", 68.580, 153.220], ["M9", 57.780, 145.220], ["M9", 57.780, 149.220], ["M9", 57.780, 153.220], ["M9", 111.780, 145.220], ["M9", 111.780, 149.220], ["M9", 111.780, 153.220], ["M9", 100.980, 145.220], ["M9", 100.980, 149.220], ["M9", 100.980, 153.220], ["M9", 154.980, 145.220], ["M9", 154.980, 149.220], ["M9", 154.980, 153.220], ["M9", 68.580, 190.220], ["M9", 68.580, 194.220], ["M9", 68.580, 198.220], ["M9", 57.780, 190.220], ["M9", 57.780, 194.220], ["M9", 57.780, 198.220], ["M9", 111.780, 190.220], ["M9", 111.780, 194.220], ["M9", 111.780, 198.220], ["M9", 100.980, 190.220], ["M9", 100.980, 194.220], ["M9", 100.980, 198.220], ["M9", 154.980, 190.220], ["M9", 154.980, 194.220], ["M9", 154.980, 198.220], ["M9", 68.580, 235.220], ["M9", 68.580, 239.220], ["M9", 68.580, 243.220], ["M9", 57.780, 235.220], ["M9", 57.780, 239.220], ["M9", 57.780, 243.220], ["M9", 111.780, 235.220], ["M9", 111.780, 239.220], ["M9", 111.780, 243.220], ["M9", 100.980, 235.220], ["M9", 100.980, 239.220], ["M9", 100.980, 243.220], ["M9", 154.980, 235.220], ["M9", 154.980, 239.220], ["M9", 154.980, 243.220], ["M9", 68.580, 280.220], ["M9", 68.580, 284.220], ["M9", 68.580, 288.220], ["M9", 57.780, 280.220], ["M9", 57.780, 284.220], ["M9", 57.780, 288.220], ["M9", 111.780, 280.220], ["M9", 111.780, 284.220], ["M9", 111.780, 288.220], ["M9", 100.980, 280.220], ["M9", 100.980, 284.220], ["M9", 100.980, 288.220], ["M9", 154.980, 280.220], ["M9", 154.980, 284.220], ["M9", 154.980, 288.220], ["M9", 68.580, 325.220], ["M9", 68.580, 329.220], ["M9", 68.580, 333.220], ["M9", 57.780, 325.220], ["M9", 57.780, 329.220], ["M9", 57.780, 333.220], ["M9", 111.780, 325.220], ["M9", 111.780, 329.220], ["M9", 111.780, 333.220], ["M9", 100.980, 325.220], ["M9", 100.980, 329.220], ["M9", 100.980, 333.220], ["M9", 154.980, 325.220], ["M9", 154.980, 329.220], ["M9", 154.980, 333.220]]
