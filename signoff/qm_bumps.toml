# Feed points of the bumps at the top level, written by make qm-bumps from flow/qm/bumps.tcl.
[power]
sources.VDD = [["M9", 33.480, 29.520], ["M9", 33.480, 31.120], ["M9", 33.480, 32.720], ["M9", 33.480, 34.320], ["M9", 33.480, 35.920], ["M9", 33.480, 37.520], ["M9", 33.480, 39.120], ["M9", 33.480, 40.720], ["M9", 33.480, 42.320], ["M9", 33.480, 43.920], ["M9", 38.880, 29.520], ["M9", 38.880, 31.120], ["M9", 38.880, 32.720], ["M9", 38.880, 34.320], ["M9", 38.880, 35.920], ["M9", 38.880, 37.520], ["M9", 38.880, 39.120], ["M9", 38.880, 40.720], ["M9", 38.880, 42.320], ["M9", 38.880, 43.920], ["M9", 44.280, 29.520], ["M9", 44.280, 31.120], ["M9", 44.280, 32.720], ["M9", 44.280, 34.320], ["M9", 44.280, 35.920], ["M9", 44.280, 37.520], ["M9", 44.280, 39.120], ["M9", 44.280, 40.720], ["M9", 44.280, 42.320], ["M9", 44.280, 43.920], ["M9", 82.080, 29.520], ["M9", 82.080, 31.120], ["M9", 82.080, 32.720], ["M9", 82.080, 34.320], ["M9", 82.080, 35.920], ["M9", 82.080, 37.520], ["M9", 82.080, 39.120], ["M9", 82.080, 40.720], ["M9", 82.080, 42.320], ["M9", 82.080, 43.920], ["M9", 87.480, 29.520], ["M9", 87.480, 31.120], ["M9", 87.480, 32.720], ["M9", 87.480, 34.320], ["M9", 87.480, 35.920], ["M9", 87.480, 37.520], ["M9", 87.480, 39.120], ["M9", 87.480, 40.720], ["M9", 87.480, 42.320], ["M9", 87.480, 43.920], ["M9", 92.880, 29.520], ["M9", 92.880, 31.120], ["M9", 92.880, 32.720], ["M9", 92.880, 34.320], ["M9", 92.880, 35.920], ["M9", 92.880, 37.520], ["M9", 92.880, 39.120], ["M9", 92.880, 40.720], ["M9", 92.880, 42.320], ["M9", 92.880, 43.920], ["M9", 125.280, 29.520], ["M9", 125.280, 31.120], ["M9", 125.280, 32.720], ["M9", 125.280, 34.320], ["M9", 125.280, 35.920], ["M9", 125.280, 37.520], ["M9", 125.280, 39.120], ["M9", 125.280, 40.720], ["M9", 125.280, 42.320], ["M9", 125.280, 43.920], ["M9", 130.680, 29.520], ["M9", 130.680, 31.120], ["M9", 130.680, 32.720], ["M9", 130.680, 34.320], ["M9", 130.680, 35.920], ["M9", 130.680, 37.520], ["M9", 130.680, 39.120], ["M9", 130.680, 40.720], ["M9", 130.680, 42.320], ["M9", 130.680, 43.920], ["M9", 136.080, 29.520], ["M9", 136.080, 31.120], ["M9", 136.080, 32.720], ["M9", 136.080, 34.320], ["M9", 136.080, 35.920], ["M9", 136.080, 37.520], ["M9", 136.080, 39.120], ["M9", 136.080, 40.720], ["M9", 136.080, 42.320], ["M9", 136.080, 43.920], ["M9", 33.480, 74.520], ["M9", 33.480, 76.120], ["M9", 33.480, 77.720], ["M9", 33.480, 79.320], ["M9", 33.480, 80.920], ["M9", 33.480, 82.520], ["M9", 33.480, 84.120], ["M9", 33.480, 85.720], ["M9", 33.480, 87.320], ["M9", 33.480, 88.920], ["M9", 38.880, 74.520], ["M9", 38.880, 76.120], ["M9", 38.880, 77.720], ["M9", 38.880, 79.320], ["M9", 38.880, 80.920], ["M9", 38.880, 82.520], ["M9", 38.880, 84.120], ["M9", 38.880, 85.720], ["M9", 38.880, 87.320], ["M9", 38.880, 88.920], ["M9", 44.280, 74.520], ["M9", 44.280, 76.120], ["M9", 44.280, 77.720], ["M9", 44.280, 79.320], ["M9", 44.280, 80.920], ["M9", 44.280, 82.520], ["M9", 44.280, 84.120], ["M9", 44.280, 85.720], ["M9", 44.280, 87.320], ["M9", 44.280, 88.920], ["M9", 82.080, 74.520], ["M9", 82.080, 76.120], ["M9", 82.080, 77.720], ["M9", 82.080, 79.320], ["M9", 82.080, 80.920], ["M9", 82.080, 82.520], ["M9", 82.080, 84.120], ["M9", 82.080, 85.720], ["M9", 82.080, 87.320], ["M9", 82.080, 88.920], ["M9", 87.480, 74.520], ["M9", 87.480, 76.120], ["M9", 87.480, 77.720], ["M9", 87.480, 79.320], ["M9", 87.480, 80.920], ["M9", 87.480, 82.520], ["M9", 87.480, 84.120], ["M9", 87.480, 85.720], ["M9", 87.480, 87.320], ["M9", 87.480, 88.920], ["M9", 92.880, 74.520], ["M9", 92.880, 76.120], ["M9", 92.880, 77.720], ["M9", 92.880, 79.320], ["M9", 92.880, 80.920], ["M9", 92.880, 82.520], ["M9", 92.880, 84.120], ["M9", 92.880, 85.720], ["M9", 92.880, 87.320], ["M9", 92.880, 88.920], ["M9", 125.280, 74.520], ["M9", 125.280, 76.120], ["M9", 125.280, 77.720], ["M9", 125.280, 79.320], ["M9", 125.280, 80.920], ["M9", 125.280, 82.520], ["M9", 125.280, 84.120], ["M9", 125.280, 85.720], ["M9", 125.280, 87.320], ["M9", 125.280, 88.920], ["M9", 130.680, 74.520], ["M9", 130.680, 76.120], ["M9", 130.680, 77.720], ["M9", 130.680, 79.320], ["M9", 130.680, 80.920], ["M9", 130.680, 82.520], ["M9", 130.680, 84.120], ["M9", 130.680, 85.720], ["M9", 130.680, 87.320], ["M9", 130.680, 88.920], ["M9", 136.080, 74.520], ["M9", 136.080, 76.120], ["M9", 136.080, 77.720], ["M9", 136.080, 79.320], ["M9", 136.080, 80.920], ["M9", 136.080, 82.520], ["M9", 136.080, 84.120], ["M9", 136.080, 85.720], ["M9", 136.080, 87.320], ["M9", 136.080, 88.920], ["M9", 33.480, 119.520], ["M9", 33.480, 121.120], ["M9", 33.480, 122.720], ["M9", 33.480, 124.320], ["M9", 33.480, 125.920], ["M9", 33.480, 127.520], ["M9", 33.480, 129.120], ["M9", 33.480, 130.720], ["M9", 33.480, 132.320], ["M9", 33.480, 133.920], ["M9", 38.880, 119.520], ["M9", 38.880, 121.120], ["M9", 38.880, 122.720], ["M9", 38.880, 124.320], ["M9", 38.880, 125.920], ["M9", 38.880, 127.520], ["M9", 38.880, 129.120], ["M9", 38.880, 130.720], ["M9", 38.880, 132.320], ["M9", 38.880, 133.920], ["M9", 44.280, 119.520], ["M9", 44.280, 121.120], ["M9", 44.280, 122.720], ["M9", 44.280, 124.320], ["M9", 44.280, 125.920], ["M9", 44.280, 127.520], ["M9", 44.280, 129.120], ["M9", 44.280, 130.720], ["M9", 44.280, 132.320], ["M9", 44.280, 133.920], ["M9", 82.080, 119.520], ["M9", 82.080, 121.120], ["M9", 82.080, 122.720], ["M9", 82.080, 124.320], ["M9", 82.080, 125.920], ["M9", 82.080, 127.520], ["M9", 82.080, 129.120], ["M9", 82.080, 130.720], ["M9", 82.080, 132.320], ["M9", 82.080, 133.920], ["M9", 87.480, 119.520], ["M9", 87.480, 121.120], ["M9", 87.480, 122.720], ["M9", 87.480, 124.320], ["M9", 87.480, 125.920], ["M9", 87.480, 127.520], ["M9", 87.480, 129.120], ["M9", 87.480, 130.720], ["M9", 87.480, 132.320], ["M9", 87.480, 133.920], ["M9", 92.880, 119.520], ["M9", 92.880, 121.120], ["M9", 92.880, 122.720], ["M9", 92.880, 124.320], ["M9", 92.880, 125.920], ["M9", 92.880, 127.520], ["M9", 92.880, 129.120], ["M9", 92.880, 130.720], ["M9", 92.880, 132.320], ["M9", 92.880, 133.920], ["M9", 125.280, 119.520], ["M9", 125.280, 121.120], ["M9", 125.280, 122.720], ["M9", 125.280, 124.320], ["M9", 125.280, 125.920], ["M9", 125.280, 127.520], ["M9", 125.280, 129.120], ["M9", 125.280, 130.720], ["M9", 125.280, 132.320], ["M9", 125.280, 133.920], ["M9", 130.680, 119.520], ["M9", 130.680, 121.120], ["M9", 130.680, 122.720], ["M9", 130.680, 124.320], ["M9", 130.680, 125.920], ["M9", 130.680, 127.520], ["M9", 130.680, 129.120], ["M9", 130.680, 130.720], ["M9", 130.680, 132.320], ["M9", 130.680, 133.920], ["M9", 136.080, 119.520], ["M9", 136.080, 121.120], ["M9", 136.080, 122.720], ["M9", 136.080, 124.320], ["M9", 136.080, 125.920], ["M9", 136.080, 127.520], ["M9", 136.080, 129.120], ["M9", 136.080, 130.720], ["M9", 136.080, 132.320], ["M9", 136.080, 133.920], ["M9", 33.480, 164.520], ["M9", 33.480, 166.120], ["M9", 33.480, 167.720], ["M9", 33.480, 169.320], ["M9", 33.480, 170.920], ["M9", 33.480, 172.520], ["M9", 33.480, 174.120], ["M9", 33.480, 175.720], ["M9", 33.480, 177.320], ["M9", 33.480, 178.920], ["M9", 38.880, 164.520], ["M9", 38.880, 166.120], ["M9", 38.880, 167.720], ["M9", 38.880, 169.320], ["M9", 38.880, 170.920], ["M9", 38.880, 172.520], ["M9", 38.880, 174.120], ["M9", 38.880, 175.720], ["M9", 38.880, 177.320], ["M9", 38.880, 178.920], ["M9", 44.280, 164.520], ["M9", 44.280, 166.120], ["M9", 44.280, 167.720], ["M9", 44.280, 169.320], ["M9", 44.280, 170.920], ["M9", 44.280, 172.520], ["M9", 44.280, 174.120], ["M9", 44.280, 175.720], ["M9", 44.280, 177.320], ["M9", 44.280, 178.920], ["M9", 82.080, 164.520], ["M9", 82.080, 166.120], ["M9", 82.080, 167.720], ["M9", 82.080, 169.320], ["M9", 82.080, 170.920], ["M9", 82.080, 172.520], ["M9", 82.080, 174.120], ["M9", 82.080, 175.720], ["M9", 82.080, 177.320], ["M9", 82.080, 178.920], ["M9", 87.480, 164.520], ["M9", 87.480, 166.120], ["M9", 87.480, 167.720], ["M9", 87.480, 169.320], ["M9", 87.480, 170.920], ["M9", 87.480, 172.520], ["M9", 87.480, 174.120], ["M9", 87.480, 175.720], ["M9", 87.480, 177.320], ["M9", 87.480, 178.920], ["M9", 92.880, 164.520], ["M9", 92.880, 166.120], ["M9", 92.880, 167.720], ["M9", 92.880, 169.320], ["M9", 92.880, 170.920], ["M9", 92.880, 172.520], ["M9", 92.880, 174.120], ["M9", 92.880, 175.720], ["M9", 92.880, 177.320], ["M9", 92.880, 178.920], ["M9", 125.280, 164.520], ["M9", 125.280, 166.120], ["M9", 125.280, 167.720], ["M9", 125.280, 169.320], ["M9", 125.280, 170.920], ["M9", 125.280, 172.520], ["M9", 125.280, 174.120], ["M9", 125.280, 175.720], ["M9", 125.280, 177.320], ["M9", 125.280, 178.920], ["M9", 130.680, 164.520], ["M9", 130.680, 166.120], ["M9", 130.680, 167.720], ["M9", 130.680, 169.320], ["M9", 130.680, 170.920], ["M9", 130.680, 172.520], ["M9", 130.680, 174.120], ["M9", 130.680, 175.720], ["M9", 130.680, 177.320], ["M9", 130.680, 178.920], ["M9", 136.080, 164.520], ["M9", 136.080, 166.120], ["M9", 136.080, 167.720], ["M9", 136.080, 169.320], ["M9", 136.080, 170.920], ["M9", 136.080, 172.520], ["M9", 136.080, 174.120], ["M9", 136.080, 175.720], ["M9", 136.080, 177.320], ["M9", 136.080, 178.920], ["M9", 33.480, 209.520], ["M9", 33.480, 211.120], ["M9", 33.480, 212.720], ["M9", 33.480, 214.320], ["M9", 33.480, 215.920], ["M9", 33.480, 217.520], ["M9", 33.480, 219.120], ["M9", 33.480, 220.720], ["M9", 33.480, 222.320], ["M9", 33.480, 223.920], ["M9", 38.880, 209.520], ["M9", 38.880, 211.120], ["M9", 38.880, 212.720], ["M9", 38.880, 214.320], ["M9", 38.880, 215.920], ["M9", 38.880, 217.520], ["M9", 38.880, 219.120], ["M9", 38.880, 220.720], ["M9", 38.880, 222.320], ["M9", 38.880, 223.920], ["M9", 44.280, 209.520], ["M9", 44.280, 211.120], ["M9", 44.280, 212.720], ["M9", 44.280, 214.320], ["M9", 44.280, 215.920], ["M9", 44.280, 217.520], ["M9", 44.280, 219.120], ["M9", 44.280, 220.720], ["M9", 44.280, 222.320], ["M9", 44.280, 223.920], ["M9", 82.080, 209.520], ["M9", 82.080, 211.120], ["M9", 82.080, 212.720], ["M9", 82.080, 214.320], ["M9", 82.080, 215.920], ["M9", 82.080, 217.520], ["M9", 82.080, 219.120], ["M9", 82.080, 220.720], ["M9", 82.080, 222.320], ["M9", 82.080, 223.920], ["M9", 87.480, 209.520], ["M9", 87.480, 211.120], ["M9", 87.480, 212.720], ["M9", 87.480, 214.320], ["M9", 87.480, 215.920], ["M9", 87.480, 217.520], ["M9", 87.480, 219.120], ["M9", 87.480, 220.720], ["M9", 87.480, 222.320], ["M9", 87.480, 223.920], ["M9", 92.880, 209.520], ["M9", 92.880, 211.120], ["M9", 92.880, 212.720], ["M9", 92.880, 214.320], ["M9", 92.880, 215.920], ["M9", 92.880, 217.520], ["M9", 92.880, 219.120], ["M9", 92.880, 220.720], ["M9", 92.880, 222.320], ["M9", 92.880, 223.920], ["M9", 125.280, 209.520], ["M9", 125.280, 211.120], ["M9", 125.280, 212.720], ["M9", 125.280, 214.320], ["M9", 125.280, 215.920], ["M9", 125.280, 217.520], ["M9", 125.280, 219.120], ["M9", 125.280, 220.720], ["M9", 125.280, 222.320], ["M9", 125.280, 223.920], ["M9", 130.680, 209.520], ["M9", 130.680, 211.120], ["M9", 130.680, 212.720], ["M9", 130.680, 214.320], ["M9", 130.680, 215.920], ["M9", 130.680, 217.520], ["M9", 130.680, 219.120], ["M9", 130.680, 220.720], ["M9", 130.680, 222.320], ["M9", 130.680, 223.920], ["M9", 136.080, 209.520], ["M9", 136.080, 211.120], ["M9", 136.080, 212.720], ["M9", 136.080, 214.320], ["M9", 136.080, 215.920], ["M9", 136.080, 217.520], ["M9", 136.080, 219.120], ["M9", 136.080, 220.720], ["M9", 136.080, 222.320], ["M9", 136.080, 223.920], ["M9", 33.480, 254.520], ["M9", 33.480, 256.120], ["M9", 33.480, 257.720], ["M9", 33.480, 259.320], ["M9", 33.480, 260.920], ["M9", 33.480, 262.520], ["M9", 33.480, 264.120], ["M9", 33.480, 265.720], ["M9", 33.480, 267.320], ["M9", 33.480, 268.920], ["M9", 38.880, 254.520], ["M9", 38.880, 256.120], ["M9", 38.880, 257.720], ["M9", 38.880, 259.320], ["M9", 38.880, 260.920], ["M9", 38.880, 262.520], ["M9", 38.880, 264.120], ["M9", 38.880, 265.720], ["M9", 38.880, 267.320], ["M9", 38.880, 268.920], ["M9", 44.280, 254.520], ["M9", 44.280, 256.120], ["M9", 44.280, 257.720], ["M9", 44.280, 259.320], ["M9", 44.280, 260.920], ["M9", 44.280, 262.520], ["M9", 44.280, 264.120], ["M9", 44.280, 265.720], ["M9", 44.280, 267.320], ["M9", 44.280, 268.920], ["M9", 82.080, 254.520], ["M9", 82.080, 256.120], ["M9", 82.080, 257.720], ["M9", 82.080, 259.320], ["M9", 82.080, 260.920], ["M9", 82.080, 262.520], ["M9", 82.080, 264.120], ["M9", 82.080, 265.720], ["M9", 82.080, 267.320], ["M9", 82.080, 268.920], ["M9", 87.480, 254.520], ["M9", 87.480, 256.120], ["M9", 87.480, 257.720], ["M9", 87.480, 259.320], ["M9", 87.480, 260.920], ["M9", 87.480, 262.520], ["M9", 87.480, 264.120], ["M9", 87.480, 265.720], ["M9", 87.480, 267.320], ["M9", 87.480, 268.920], ["M9", 92.880, 254.520], ["M9", 92.880, 256.120], ["M9", 92.880, 257.720], ["M9", 92.880, 259.320], ["M9", 92.880, 260.920], ["M9", 92.880, 262.520], ["M9", 92.880, 264.120], ["M9", 92.880, 265.720], ["M9", 92.880, 267.320], ["M9", 92.880, 268.920], ["M9", 125.280, 254.520], ["M9", 125.280, 256.120], ["M9", 125.280, 257.720], ["M9", 125.280, 259.320], ["M9", 125.280, 260.920], ["M9", 125.280, 262.520], ["M9", 125.280, 264.120], ["M9", 125.280, 265.720], ["M9", 125.280, 267.320], ["M9", 125.280, 268.920], ["M9", 130.680, 254.520], ["M9", 130.680, 256.120], ["M9", 130.680, 257.720], ["M9", 130.680, 259.320], ["M9", 130.680, 260.920], ["M9", 130.680, 262.520], ["M9", 130.680, 264.120], ["M9", 130.680, 265.720], ["M9", 130.680, 267.320], ["M9", 130.680, 268.920], ["M9", 136.080, 254.520], ["M9", 136.080, 256.120], ["M9", 136.080, 257.720], ["M9", 136.080, 259.320], ["M9", 136.080, 260.920], ["M9", 136.080, 262.520], ["M9", 136.080, 264.120], ["M9", 136.080, 265.720], ["M9", 136.080, 267.320], ["M9", 136.080, 268.920], ["M9", 33.480, 299.520], ["M9", 33.480, 301.120], ["M9", 33.480, 302.720], ["M9", 33.480, 304.320], ["M9", 33.480, 305.920], ["M9", 33.480, 307.520], ["M9", 33.480, 309.120], ["M9", 33.480, 310.720], ["M9", 33.480, 312.320], ["M9", 33.480, 313.920], ["M9", 38.880, 299.520], ["M9", 38.880, 301.120], ["M9", 38.880, 302.720], ["M9", 38.880, 304.320], ["M9", 38.880, 305.920], ["M9", 38.880, 307.520], ["M9", 38.880, 309.120], ["M9", 38.880, 310.720], ["M9", 38.880, 312.320], ["M9", 38.880, 313.920], ["M9", 44.280, 299.520], ["M9", 44.280, 301.120], ["M9", 44.280, 302.720], ["M9", 44.280, 304.320], ["M9", 44.280, 305.920], ["M9", 44.280, 307.520], ["M9", 44.280, 309.120], ["M9", 44.280, 310.720], ["M9", 44.280, 312.320], ["M9", 44.280, 313.920], ["M9", 82.080, 299.520], ["M9", 82.080, 301.120], ["M9", 82.080, 302.720], ["M9", 82.080, 304.320], ["M9", 82.080, 305.920], ["M9", 82.080, 307.520], ["M9", 82.080, 309.120], ["M9", 82.080, 310.720], ["M9", 82.080, 312.320], ["M9", 82.080, 313.920], ["M9", 87.480, 299.520], ["M9", 87.480, 301.120], ["M9", 87.480, 302.720], ["M9", 87.480, 304.320], ["M9", 87.480, 305.920], ["M9", 87.480, 307.520], ["M9", 87.480, 309.120], ["M9", 87.480, 310.720], ["M9", 87.480, 312.320], ["M9", 87.480, 313.920], ["M9", 92.880, 299.520], ["M9", 92.880, 301.120], ["M9", 92.880, 302.720], ["M9", 92.880, 304.320], ["M9", 92.880, 305.920], ["M9", 92.880, 307.520], ["M9", 92.880, 309.120], ["M9", 92.880, 310.720], ["M9", 92.880, 312.320], ["M9", 92.880, 313.920], ["M9", 125.280, 299.520], ["M9", 125.280, 301.120], ["M9", 125.280, 302.720], ["M9", 125.280, 304.320], ["M9", 125.280, 305.920], ["M9", 125.280, 307.520], ["M9", 125.280, 309.120], ["M9", 125.280, 310.720], ["M9", 125.280, 312.320], ["M9", 125.280, 313.920], ["M9", 130.680, 299.520], ["M9", 130.680, 301.120], ["M9", 130.680, 302.720], ["M9", 130.680, 304.320], ["M9", 130.680, 305.920], ["M9", 130.680, 307.520], ["M9", 130.680, 309.120], ["M9", 130.680, 310.720], ["M9", 130.680, 312.320], ["M9", 130.680, 313.920], ["M9", 136.080, 299.520], ["M9", 136.080, 301.120], ["M9", 136.080, 302.720], ["M9", 136.080, 304.320], ["M9", 136.080, 305.920], ["M9", 136.080, 307.520], ["M9", 136.080, 309.120], ["M9", 136.080, 310.720], ["M9", 136.080, 312.320], ["M9", 136.080, 313.920]]
sources.VSS = [["M9", 57.780, 52.020], ["M9", 57.780, 53.620], ["M9", 57.780, 55.220], ["M9", 57.780, 56.820], ["M9", 57.780, 58.420], ["M9", 57.780, 60.020], ["M9", 57.780, 61.620], ["M9", 57.780, 63.220], ["M9", 57.780, 64.820], ["M9", 57.780, 66.420], ["M9", 63.180, 52.020], ["M9", 63.180, 53.620], ["M9", 63.180, 55.220], ["M9", 63.180, 56.820], ["M9", 63.180, 58.420], ["M9", 63.180, 60.020], ["M9", 63.180, 61.620], ["M9", 63.180, 63.220], ["M9", 63.180, 64.820], ["M9", 63.180, 66.420], ["M9", 68.580, 52.020], ["M9", 68.580, 53.620], ["M9", 68.580, 55.220], ["M9", 68.580, 56.820], ["M9", 68.580, 58.420], ["M9", 68.580, 60.020], ["M9", 68.580, 61.620], ["M9", 68.580, 63.220], ["M9", 68.580, 64.820], ["M9", 68.580, 66.420], ["M9", 100.980, 52.020], ["M9", 100.980, 53.620], ["M9", 100.980, 55.220], ["M9", 100.980, 56.820], ["M9", 100.980, 58.420], ["M9", 100.980, 60.020], ["M9", 100.980, 61.620], ["M9", 100.980, 63.220], ["M9", 100.980, 64.820], ["M9", 100.980, 66.420], ["M9", 106.380, 52.020], ["M9", 106.380, 53.620], ["M9", 106.380, 55.220], ["M9", 106.380, 56.820], ["M9", 106.380, 58.420], ["M9", 106.380, 60.020], ["M9", 106.380, 61.620], ["M9", 106.380, 63.220], ["M9", 106.380, 64.820], ["M9", 106.380, 66.420], ["M9", 111.780, 52.020], ["M9", 111.780, 53.620], ["M9", 111.780, 55.220], ["M9", 111.780, 56.820], ["M9", 111.780, 58.420], ["M9", 111.780, 60.020], ["M9", 111.780, 61.620], ["M9", 111.780, 63.220], ["M9", 111.780, 64.820], ["M9", 111.780, 66.420], ["M9", 149.580, 52.020], ["M9", 149.580, 53.620], ["M9", 149.580, 55.220], ["M9", 149.580, 56.820], ["M9", 149.580, 58.420], ["M9", 149.580, 60.020], ["M9", 149.580, 61.620], ["M9", 149.580, 63.220], ["M9", 149.580, 64.820], ["M9", 149.580, 66.420], ["M9", 154.980, 52.020], ["M9", 154.980, 53.620], ["M9", 154.980, 55.220], ["M9", 154.980, 56.820], ["M9", 154.980, 58.420], ["M9", 154.980, 60.020], ["M9", 154.980, 61.620], ["M9", 154.980, 63.220], ["M9", 154.980, 64.820], ["M9", 154.980, 66.420], ["M9", 160.380, 52.020], ["M9", 160.380, 53.620], ["M9", 160.380, 55.220], ["M9", 160.380, 56.820], ["M9", 160.380, 58.420], ["M9", 160.380, 60.020], ["M9", 160.380, 61.620], ["M9", 160.380, 63.220], ["M9", 160.380, 64.820], ["M9", 160.380, 66.420], ["M9", 57.780, 97.020], ["M9", 57.780, 98.620], ["M9", 57.780, 100.220], ["M9", 57.780, 101.820], ["M9", 57.780, 103.420], ["M9", 57.780, 105.020], ["M9", 57.780, 106.620], ["M9", 57.780, 108.220], ["M9", 57.780, 109.820], ["M9", 57.780, 111.420], ["M9", 63.180, 97.020], ["M9", 63.180, 98.620], ["M9", 63.180, 100.220], ["M9", 63.180, 101.820], ["M9", 63.180, 103.420], ["M9", 63.180, 105.020], ["M9", 63.180, 106.620], ["M9", 63.180, 108.220], ["M9", 63.180, 109.820], ["M9", 63.180, 111.420], ["M9", 68.580, 97.020], ["M9", 68.580, 98.620], ["M9", 68.580, 100.220], ["M9", 68.580, 101.820], ["M9", 68.580, 103.420], ["M9", 68.580, 105.020], ["M9", 68.580, 106.620], ["M9", 68.580, 108.220], ["M9", 68.580, 109.820], ["M9", 68.580, 111.420], ["M9", 100.980, 97.020], ["M9", 100.980, 98.620], ["M9", 100.980, 100.220], ["M9", 100.980, 101.820], ["M9", 100.980, 103.420], ["M9", 100.980, 105.020], ["M9", 100.980, 106.620], ["M9", 100.980, 108.220], ["M9", 100.980, 109.820], ["M9", 100.980, 111.420], ["M9", 106.380, 97.020], ["M9", 106.380, 98.620], ["M9", 106.380, 100.220], ["M9", 106.380, 101.820], ["M9", 106.380, 103.420], ["M9", 106.380, 105.020], ["M9", 106.380, 106.620], ["M9", 106.380, 108.220], ["M9", 106.380, 109.820], ["M9", 106.380, 111.420], ["M9", 111.780, 97.020], ["M9", 111.780, 98.620], ["M9", 111.780, 100.220], ["M9", 111.780, 101.820], ["M9", 111.780, 103.420], ["M9", 111.780, 105.020], ["M9", 111.780, 106.620], ["M9", 111.780, 108.220], ["M9", 111.780, 109.820], ["M9", 111.780, 111.420], ["M9", 149.580, 97.020], ["M9", 149.580, 98.620], ["M9", 149.580, 100.220], ["M9", 149.580, 101.820], ["M9", 149.580, 103.420], ["M9", 149.580, 105.020], ["M9", 149.580, 106.620], ["M9", 149.580, 108.220], ["M9", 149.580, 109.820], ["M9", 149.580, 111.420], ["M9", 154.980, 97.020], ["M9", 154.980, 98.620], ["M9", 154.980, 100.220], ["M9", 154.980, 101.820], ["M9", 154.980, 103.420], ["M9", 154.980, 105.020], ["M9", 154.980, 106.620], ["M9", 154.980, 108.220], ["M9", 154.980, 109.820], ["M9", 154.980, 111.420], ["M9", 160.380, 97.020], ["M9", 160.380, 98.620], ["M9", 160.380, 100.220], ["M9", 160.380, 101.820], ["M9", 160.380, 103.420], ["M9", 160.380, 105.020], ["M9", 160.380, 106.620], ["M9", 160.380, 108.220], ["M9", 160.380, 109.820], ["M9", 160.380, 111.420], ["M9", 57.780, 142.020], ["M9", 57.780, 143.620], ["M9", 57.780, 145.220], ["M9", 57.780, 146.820], ["M9", 57.780, 148.420], ["M9", 57.780, 150.020], ["M9", 57.780, 151.620], ["M9", 57.780, 153.220], ["M9", 57.780, 154.820], ["M9", 57.780, 156.420], ["M9", 63.180, 142.020], ["M9", 63.180, 143.620], ["M9", 63.180, 145.220], ["M9", 63.180, 146.820], ["M9", 63.180, 148.420], ["M9", 63.180, 150.020], ["M9", 63.180, 151.620], ["M9", 63.180, 153.220], ["M9", 63.180, 154.820], ["M9", 63.180, 156.420], ["M9", 68.580, 142.020], ["M9", 68.580, 143.620], ["M9", 68.580, 145.220], ["M9", 68.580, 146.820], ["M9", 68.580, 148.420], ["M9", 68.580, 150.020], ["M9", 68.580, 151.620], ["M9", 68.580, 153.220], ["M9", 68.580, 154.820], ["M9", 68.580, 156.420], ["M9", 100.980, 142.020], ["M9", 100.980, 143.620], ["M9", 100.980, 145.220], ["M9", 100.980, 146.820], ["M9", 100.980, 148.420], ["M9", 100.980, 150.020], ["M9", 100.980, 151.620], ["M9", 100.980, 153.220], ["M9", 100.980, 154.820], ["M9", 100.980, 156.420], ["M9", 106.380, 142.020], ["M9", 106.380, 143.620], ["M9", 106.380, 145.220], ["M9", 106.380, 146.820], ["M9", 106.380, 148.420], ["M9", 106.380, 150.020], ["M9", 106.380, 151.620], ["M9", 106.380, 153.220], ["M9", 106.380, 154.820], ["M9", 106.380, 156.420], ["M9", 111.780, 142.020], ["M9", 111.780, 143.620], ["M9", 111.780, 145.220], ["M9", 111.780, 146.820], ["M9", 111.780, 148.420], ["M9", 111.780, 150.020], ["M9", 111.780, 151.620], ["M9", 111.780, 153.220], ["M9", 111.780, 154.820], ["M9", 111.780, 156.420], ["M9", 149.580, 142.020], ["M9", 149.580, 143.620], ["M9", 149.580, 145.220], ["M9", 149.580, 146.820], ["M9", 149.580, 148.420], ["M9", 149.580, 150.020], ["M9", 149.580, 151.620], ["M9", 149.580, 153.220], ["M9", 149.580, 154.820], ["M9", 149.580, 156.420], ["M9", 154.980, 142.020], ["M9", 154.980, 143.620], ["M9", 154.980, 145.220], ["M9", 154.980, 146.820], ["M9", 154.980, 148.420], ["M9", 154.980, 150.020], ["M9", 154.980, 151.620], ["M9", 154.980, 153.220], ["M9", 154.980, 154.820], ["M9", 154.980, 156.420], ["M9", 160.380, 142.020], ["M9", 160.380, 143.620], ["M9", 160.380, 145.220], ["M9", 160.380, 146.820], ["M9", 160.380, 148.420], ["M9", 160.380, 150.020], ["M9", 160.380, 151.620], ["M9", 160.380, 153.220], ["M9", 160.380, 154.820], ["M9", 160.380, 156.420], ["M9", 57.780, 187.020], ["M9", 57.780, 188.620], ["M9", 57.780, 190.220], ["M9", 57.780, 191.820], ["M9", 57.780, 193.420], ["M9", 57.780, 195.020], ["M9", 57.780, 196.620], ["M9", 57.780, 198.220], ["M9", 57.780, 199.820], ["M9", 57.780, 201.420], ["M9", 63.180, 187.020], ["M9", 63.180, 188.620], ["M9", 63.180, 190.220], ["M9", 63.180, 191.820], ["M9", 63.180, 193.420], ["M9", 63.180, 195.020], ["M9", 63.180, 196.620], ["M9", 63.180, 198.220], ["M9", 63.180, 199.820], ["M9", 63.180, 201.420], ["M9", 68.580, 187.020], ["M9", 68.580, 188.620], ["M9", 68.580, 190.220], ["M9", 68.580, 191.820], ["M9", 68.580, 193.420], ["M9", 68.580, 195.020], ["M9", 68.580, 196.620], ["M9", 68.580, 198.220], ["M9", 68.580, 199.820], ["M9", 68.580, 201.420], ["M9", 100.980, 187.020], ["M9", 100.980, 188.620], ["M9", 100.980, 190.220], ["M9", 100.980, 191.820], ["M9", 100.980, 193.420], ["M9", 100.980, 195.020], ["M9", 100.980, 196.620], ["M9", 100.980, 198.220], ["M9", 100.980, 199.820], ["M9", 100.980, 201.420], ["M9", 106.380, 187.020], ["M9", 106.380, 188.620], ["M9", 106.380, 190.220], ["M9", 106.380, 191.820], ["M9", 106.380, 193.420], ["M9", 106.380, 195.020], ["M9", 106.380, 196.620], ["M9", 106.380, 198.220], ["M9", 106.380, 199.820], ["M9", 106.380, 201.420], ["M9", 111.780, 187.020], ["M9", 111.780, 188.620], ["M9", 111.780, 190.220], ["M9", 111.780, 191.820], ["M9", 111.780, 193.420], ["M9", 111.780, 195.020], ["M9", 111.780, 196.620], ["M9", 111.780, 198.220], ["M9", 111.780, 199.820], ["M9", 111.780, 201.420], ["M9", 149.580, 187.020], ["M9", 149.580, 188.620], ["M9", 149.580, 190.220], ["M9", 149.580, 191.820], ["M9", 149.580, 193.420], ["M9", 149.580, 195.020], ["M9", 149.580, 196.620], ["M9", 149.580, 198.220], ["M9", 149.580, 199.820], ["M9", 149.580, 201.420], ["M9", 154.980, 187.020], ["M9", 154.980, 188.620], ["M9", 154.980, 190.220], ["M9", 154.980, 191.820], ["M9", 154.980, 193.420], ["M9", 154.980, 195.020], ["M9", 154.980, 196.620], ["M9", 154.980, 198.220], ["M9", 154.980, 199.820], ["M9", 154.980, 201.420], ["M9", 160.380, 187.020], ["M9", 160.380, 188.620], ["M9", 160.380, 190.220], ["M9", 160.380, 191.820], ["M9", 160.380, 193.420], ["M9", 160.380, 195.020], ["M9", 160.380, 196.620], ["M9", 160.380, 198.220], ["M9", 160.380, 199.820], ["M9", 160.380, 201.420], ["M9", 57.780, 232.020], ["M9", 57.780, 233.620], ["M9", 57.780, 235.220], ["M9", 57.780, 236.820], ["M9", 57.780, 238.420], ["M9", 57.780, 240.020], ["M9", 57.780, 241.620], ["M9", 57.780, 243.220], ["M9", 57.780, 244.820], ["M9", 57.780, 246.420], ["M9", 63.180, 232.020], ["M9", 63.180, 233.620], ["M9", 63.180, 235.220], ["M9", 63.180, 236.820], ["M9", 63.180, 238.420], ["M9", 63.180, 240.020], ["M9", 63.180, 241.620], ["M9", 63.180, 243.220], ["M9", 63.180, 244.820], ["M9", 63.180, 246.420], ["M9", 68.580, 232.020], ["M9", 68.580, 233.620], ["M9", 68.580, 235.220], ["M9", 68.580, 236.820], ["M9", 68.580, 238.420], ["M9", 68.580, 240.020], ["M9", 68.580, 241.620], ["M9", 68.580, 243.220], ["M9", 68.580, 244.820], ["M9", 68.580, 246.420], ["M9", 100.980, 232.020], ["M9", 100.980, 233.620], ["M9", 100.980, 235.220], ["M9", 100.980, 236.820], ["M9", 100.980, 238.420], ["M9", 100.980, 240.020], ["M9", 100.980, 241.620], ["M9", 100.980, 243.220], ["M9", 100.980, 244.820], ["M9", 100.980, 246.420], ["M9", 106.380, 232.020], ["M9", 106.380, 233.620], ["M9", 106.380, 235.220], ["M9", 106.380, 236.820], ["M9", 106.380, 238.420], ["M9", 106.380, 240.020], ["M9", 106.380, 241.620], ["M9", 106.380, 243.220], ["M9", 106.380, 244.820], ["M9", 106.380, 246.420], ["M9", 111.780, 232.020], ["M9", 111.780, 233.620], ["M9", 111.780, 235.220], ["M9", 111.780, 236.820], ["M9", 111.780, 238.420], ["M9", 111.780, 240.020], ["M9", 111.780, 241.620], ["M9", 111.780, 243.220], ["M9", 111.780, 244.820], ["M9", 111.780, 246.420], ["M9", 149.580, 232.020], ["M9", 149.580, 233.620], ["M9", 149.580, 235.220], ["M9", 149.580, 236.820], ["M9", 149.580, 238.420], ["M9", 149.580, 240.020], ["M9", 149.580, 241.620], ["M9", 149.580, 243.220], ["M9", 149.580, 244.820], ["M9", 149.580, 246.420], ["M9", 154.980, 232.020], ["M9", 154.980, 233.620], ["M9", 154.980, 235.220], ["M9", 154.980, 236.820], ["M9", 154.980, 238.420], ["M9", 154.980, 240.020], ["M9", 154.980, 241.620], ["M9", 154.980, 243.220], ["M9", 154.980, 244.820], ["M9", 154.980, 246.420], ["M9", 160.380, 232.020], ["M9", 160.380, 233.620], ["M9", 160.380, 235.220], ["M9", 160.380, 236.820], ["M9", 160.380, 238.420], ["M9", 160.380, 240.020], ["M9", 160.380, 241.620], ["M9", 160.380, 243.220], ["M9", 160.380, 244.820], ["M9", 160.380, 246.420], ["M9", 57.780, 277.020], ["M9", 57.780, 278.620], ["M9", 57.780, 280.220], ["M9", 57.780, 281.820], ["M9", 57.780, 283.420], ["M9", 57.780, 285.020], ["M9", 57.780, 286.620], ["M9", 57.780, 288.220], ["M9", 57.780, 289.820], ["M9", 57.780, 291.420], ["M9", 63.180, 277.020], ["M9", 63.180, 278.620], ["M9", 63.180, 280.220], ["M9", 63.180, 281.820], ["M9", 63.180, 283.420], ["M9", 63.180, 285.020], ["M9", 63.180, 286.620], ["M9", 63.180, 288.220], ["M9", 63.180, 289.820], ["M9", 63.180, 291.420], ["M9", 68.580, 277.020], ["M9", 68.580, 278.620], ["M9", 68.580, 280.220], ["M9", 68.580, 281.820], ["M9", 68.580, 283.420], ["M9", 68.580, 285.020], ["M9", 68.580, 286.620], ["M9", 68.580, 288.220], ["M9", 68.580, 289.820], ["M9", 68.580, 291.420], ["M9", 100.980, 277.020], ["M9", 100.980, 278.620], ["M9", 100.980, 280.220], ["M9", 100.980, 281.820], ["M9", 100.980, 283.420], ["M9", 100.980, 285.020], ["M9", 100.980, 286.620], ["M9", 100.980, 288.220], ["M9", 100.980, 289.820], ["M9", 100.980, 291.420], ["M9", 106.380, 277.020], ["M9", 106.380, 278.620], ["M9", 106.380, 280.220], ["M9", 106.380, 281.820], ["M9", 106.380, 283.420], ["M9", 106.380, 285.020], ["M9", 106.380, 286.620], ["M9", 106.380, 288.220], ["M9", 106.380, 289.820], ["M9", 106.380, 291.420], ["M9", 111.780, 277.020], ["M9", 111.780, 278.620], ["M9", 111.780, 280.220], ["M9", 111.780, 281.820], ["M9", 111.780, 283.420], ["M9", 111.780, 285.020], ["M9", 111.780, 286.620], ["M9", 111.780, 288.220], ["M9", 111.780, 289.820], ["M9", 111.780, 291.420], ["M9", 149.580, 277.020], ["M9", 149.580, 278.620], ["M9", 149.580, 280.220], ["M9", 149.580, 281.820], ["M9", 149.580, 283.420], ["M9", 149.580, 285.020], ["M9", 149.580, 286.620], ["M9", 149.580, 288.220], ["M9", 149.580, 289.820], ["M9", 149.580, 291.420], ["M9", 154.980, 277.020], ["M9", 154.980, 278.620], ["M9", 154.980, 280.220], ["M9", 154.980, 281.820], ["M9", 154.980, 283.420], ["M9", 154.980, 285.020], ["M9", 154.980, 286.620], ["M9", 154.980, 288.220], ["M9", 154.980, 289.820], ["M9", 154.980, 291.420], ["M9", 160.380, 277.020], ["M9", 160.380, 278.620], ["M9", 160.380, 280.220], ["M9", 160.380, 281.820], ["M9", 160.380, 283.420], ["M9", 160.380, 285.020], ["M9", 160.380, 286.620], ["M9", 160.380, 288.220], ["M9", 160.380, 289.820], ["M9", 160.380, 291.420], ["M9", 57.780, 322.020], ["M9", 57.780, 323.620], ["M9", 57.780, 325.220], ["M9", 57.780, 326.820], ["M9", 57.780, 328.420], ["M9", 57.780, 330.020], ["M9", 57.780, 331.620], ["M9", 57.780, 333.220], ["M9", 57.780, 334.820], ["M9", 57.780, 336.420], ["M9", 63.180, 322.020], ["M9", 63.180, 323.620], ["M9", 63.180, 325.220], ["M9", 63.180, 326.820], ["M9", 63.180, 328.420], ["M9", 63.180, 330.020], ["M9", 63.180, 331.620], ["M9", 63.180, 333.220], ["M9", 63.180, 334.820], ["M9", 63.180, 336.420], ["M9", 68.580, 322.020], ["M9", 68.580, 323.620], ["M9", 68.580, 325.220], ["M9", 68.580, 326.820], ["M9", 68.580, 328.420], ["M9", 68.580, 330.020], ["M9", 68.580, 331.620], ["M9", 68.580, 333.220], ["M9", 68.580, 334.820], ["M9", 68.580, 336.420], ["M9", 100.980, 322.020], ["M9", 100.980, 323.620], ["M9", 100.980, 325.220], ["M9", 100.980, 326.820], ["M9", 100.980, 328.420], ["M9", 100.980, 330.020], ["M9", 100.980, 331.620], ["M9", 100.980, 333.220], ["M9", 100.980, 334.820], ["M9", 100.980, 336.420], ["M9", 106.380, 322.020], ["M9", 106.380, 323.620], ["M9", 106.380, 325.220], ["M9", 106.380, 326.820], ["M9", 106.380, 328.420], ["M9", 106.380, 330.020], ["M9", 106.380, 331.620], ["M9", 106.380, 333.220], ["M9", 106.380, 334.820], ["M9", 106.380, 336.420], ["M9", 111.780, 322.020], ["M9", 111.780, 323.620], ["M9", 111.780, 325.220], ["M9", 111.780, 326.820], ["M9", 111.780, 328.420], ["M9", 111.780, 330.020], ["M9", 111.780, 331.620], ["M9", 111.780, 333.220], ["M9", 111.780, 334.820], ["M9", 111.780, 336.420], ["M9", 149.580, 322.020], ["M9", 149.580, 323.620], ["M9", 149.580, 325.220], ["M9", 149.580, 326.820], ["M9", 149.580, 328.420], ["M9", 149.580, 330.020], ["M9", 149.580, 331.620], ["M9", 149.580, 333.220], ["M9", 149.580, 334.820], ["M9", 149.580, 336.420], ["M9", 154.980, 322.020], ["M9", 154.980, 323.620], ["M9", 154.980, 325.220], ["M9", 154.980, 326.820], ["M9", 154.980, 328.420], ["M9", 154.980, 330.020], ["M9", 154.980, 331.620], ["M9", 154.980, 333.220], ["M9", 154.980, 334.820], ["M9", 154.980, 336.420], ["M9", 160.380, 322.020], ["M9", 160.380, 323.620], ["M9", 160.380, 325.220], ["M9", 160.380, 326.820], ["M9", 160.380, 328.420], ["M9", 160.380, 330.020], ["M9", 160.380, 331.620], ["M9", 160.380, 333.220], ["M9", 160.380, 334.820], ["M9", 160.380, 336.420]]
