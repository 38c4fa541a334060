# =============================================================================
# mju_bumps.toml - M9 feed points, written by flow/mju/bumps.tcl
# =============================================================================

[power]
sources.VDD = [
    ["M9", 9.950, 24.000],
    ["M9", 9.950, 30.000],
    ["M9", 9.950, 36.000],
    ["M9", 15.950, 24.000],
    ["M9", 15.950, 30.000],
    ["M9", 15.950, 36.000],
    ["M9", 51.950, 24.000],
    ["M9", 51.950, 30.000],
    ["M9", 51.950, 36.000],
    ["M9", 57.950, 24.000],
    ["M9", 57.950, 30.000],
    ["M9", 57.950, 36.000],
    ["M9", 63.950, 24.000],
    ["M9", 63.950, 30.000],
    ["M9", 63.950, 36.000],
    ["M9", 99.950, 24.000],
    ["M9", 99.950, 30.000],
    ["M9", 99.950, 36.000],
    ["M9", 105.950, 24.000],
    ["M9", 105.950, 30.000],
    ["M9", 105.950, 36.000],
    ["M9", 111.950, 24.000],
    ["M9", 111.950, 30.000],
    ["M9", 111.950, 36.000],
    ["M9", 147.950, 24.000],
    ["M9", 147.950, 30.000],
    ["M9", 147.950, 36.000],
    ["M9", 153.950, 24.000],
    ["M9", 153.950, 30.000],
    ["M9", 153.950, 36.000],
    ["M9", 159.950, 24.000],
    ["M9", 159.950, 30.000],
    ["M9", 159.950, 36.000],
    ["M9", 195.950, 24.000],
    ["M9", 195.950, 30.000],
    ["M9", 195.950, 36.000],
    ["M9", 201.950, 24.000],
    ["M9", 201.950, 30.000],
    ["M9", 201.950, 36.000],
    ["M9", 207.950, 24.000],
    ["M9", 207.950, 30.000],
    ["M9", 207.950, 36.000],
    ["M9", 243.950, 24.000],
    ["M9", 243.950, 30.000],
    ["M9", 243.950, 36.000],
    ["M9", 249.950, 24.000],
    ["M9", 249.950, 30.000],
    ["M9", 249.950, 36.000],
    ["M9", 255.950, 24.000],
    ["M9", 255.950, 30.000],
    ["M9", 255.950, 36.000],
    ["M9", 291.950, 24.000],
    ["M9", 291.950, 30.000],
    ["M9", 291.950, 36.000],
    ["M9", 297.950, 24.000],
    ["M9", 297.950, 30.000],
    ["M9", 297.950, 36.000],
    ["M9", 303.950, 24.000],
    ["M9", 303.950, 30.000],
    ["M9", 303.950, 36.000],
    ["M9", 339.950, 24.000],
    ["M9", 339.950, 30.000],
    ["M9", 339.950, 36.000],
    ["M9", 345.950, 24.000],
    ["M9", 345.950, 30.000],
    ["M9", 345.950, 36.000],
    ["M9", 351.950, 24.000],
    ["M9", 351.950, 30.000],
    ["M9", 351.950, 36.000],
    ["M9", 387.950, 24.000],
    ["M9", 387.950, 30.000],
    ["M9", 387.950, 36.000],
    ["M9", 393.950, 24.000],
    ["M9", 393.950, 30.000],
    ["M9", 393.950, 36.000],
    ["M9", 399.950, 24.000],
    ["M9", 399.950, 30.000],
    ["M9", 399.950, 36.000],
    ["M9", 435.950, 24.000],
    ["M9", 435.950, 30.000],
    ["M9", 435.950, 36.000],
    ["M9", 441.950, 24.000],
    ["M9", 441.950, 30.000],
    ["M9", 441.950, 36.000],
    ["M9", 447.950, 24.000],
    ["M9", 447.950, 30.000],
    ["M9", 447.950, 36.000],
    ["M9", 27.950, 72.000],
    ["M9", 27.950, 78.000],
    ["M9", 27.950, 84.000],
    ["M9", 33.950, 72.000],
    ["M9", 33.950, 78.000],
    ["M9", 33.950, 84.000],
    ["M9", 39.950, 72.000],
    ["M9", 39.950, 78.000],
    ["M9", 39.950, 84.000],
    ["M9", 75.950, 72.000],
    ["M9", 75.950, 78.000],
    ["M9", 75.950, 84.000],
    ["M9", 81.950, 72.000],
    ["M9", 81.950, 78.000],
    ["M9", 81.950, 84.000],
    ["M9", 87.950, 72.000],
    ["M9", 87.950, 78.000],
    ["M9", 87.950, 84.000],
    ["M9", 123.950, 72.000],
    ["M9", 123.950, 78.000],
    ["M9", 123.950, 84.000],
    ["M9", 129.950, 72.000],
    ["M9", 129.950, 78.000],
    ["M9", 129.950, 84.000],
    ["M9", 135.950, 72.000],
    ["M9", 135.950, 78.000],
    ["M9", 135.950, 84.000],
    ["M9", 171.950, 72.000],
    ["M9", 171.950, 78.000],
    ["M9", 171.950, 84.000],
    ["M9", 177.950, 72.000],
    ["M9", 177.950, 78.000],
    ["M9", 177.950, 84.000],
    ["M9", 183.950, 72.000],
    ["M9", 183.950, 78.000],
    ["M9", 183.950, 84.000],
    ["M9", 219.950, 72.000],
    ["M9", 219.950, 78.000],
    ["M9", 219.950, 84.000],
    ["M9", 225.950, 72.000],
    ["M9", 225.950, 78.000],
    ["M9", 225.950, 84.000],
    ["M9", 231.950, 72.000],
    ["M9", 231.950, 78.000],
    ["M9", 231.950, 84.000],
    ["M9", 267.950, 72.000],
    ["M9", 267.950, 78.000],
    ["M9", 267.950, 84.000],
    ["M9", 273.950, 72.000],
    ["M9", 273.950, 78.000],
    ["M9", 273.950, 84.000],
    ["M9", 279.950, 72.000],
    ["M9", 279.950, 78.000],
    ["M9", 279.950, 84.000],
    ["M9", 315.950, 72.000],
    ["M9", 315.950, 78.000],
    ["M9", 315.950, 84.000],
    ["M9", 321.950, 72.000],
    ["M9", 321.950, 78.000],
    ["M9", 321.950, 84.000],
    ["M9", 327.950, 72.000],
    ["M9", 327.950, 78.000],
    ["M9", 327.950, 84.000],
    ["M9", 363.950, 72.000],
    ["M9", 363.950, 78.000],
    ["M9", 363.950, 84.000],
    ["M9", 369.950, 72.000],
    ["M9", 369.950, 78.000],
    ["M9", 369.950, 84.000],
    ["M9", 375.950, 72.000],
    ["M9", 375.950, 78.000],
    ["M9", 375.950, 84.000],
    ["M9", 411.950, 72.000],
    ["M9", 411.950, 78.000],
    ["M9", 411.950, 84.000],
    ["M9", 417.950, 72.000],
    ["M9", 417.950, 78.000],
    ["M9", 417.950, 84.000],
    ["M9", 423.950, 72.000],
    ["M9", 423.950, 78.000],
    ["M9", 423.950, 84.000],
    ["M9", 9.950, 120.000],
    ["M9", 9.950, 126.000],
    ["M9", 9.950, 132.000],
    ["M9", 15.950, 120.000],
    ["M9", 15.950, 126.000],
    ["M9", 15.950, 132.000],
    ["M9", 51.950, 120.000],
    ["M9", 51.950, 126.000],
    ["M9", 51.950, 132.000],
    ["M9", 57.950, 120.000],
    ["M9", 57.950, 126.000],
    ["M9", 57.950, 132.000],
    ["M9", 63.950, 120.000],
    ["M9", 63.950, 126.000],
    ["M9", 63.950, 132.000],
    ["M9", 99.950, 120.000],
    ["M9", 99.950, 126.000],
    ["M9", 99.950, 132.000],
    ["M9", 105.950, 120.000],
    ["M9", 105.950, 126.000],
    ["M9", 105.950, 132.000],
    ["M9", 111.950, 120.000],
    ["M9", 111.950, 126.000],
    ["M9", 111.950, 132.000],
    ["M9", 147.950, 120.000],
    ["M9", 147.950, 126.000],
    ["M9", 147.950, 132.000],
    ["M9", 153.950, 120.000],
    ["M9", 153.950, 126.000],
    ["M9", 153.950, 132.000],
    ["M9", 159.950, 120.000],
    ["M9", 159.950, 126.000],
    ["M9", 159.950, 132.000],
    ["M9", 195.950, 120.000],
    ["M9", 195.950, 126.000],
    ["M9", 195.950, 132.000],
    ["M9", 201.950, 120.000],
    ["M9", 201.950, 126.000],
    ["M9", 201.950, 132.000],
    ["M9", 207.950, 120.000],
    ["M9", 207.950, 126.000],
    ["M9", 207.950, 132.000],
    ["M9", 243.950, 120.000],
    ["M9", 243.950, 126.000],
    ["M9", 243.950, 132.000],
    ["M9", 249.950, 120.000],
    ["M9", 249.950, 126.000],
    ["M9", 249.950, 132.000],
    ["M9", 255.950, 120.000],
    ["M9", 255.950, 126.000],
    ["M9", 255.950, 132.000],
    ["M9", 291.950, 120.000],
    ["M9", 291.950, 126.000],
    ["M9", 291.950, 132.000],
    ["M9", 297.950, 120.000],
    ["M9", 297.950, 126.000],
    ["M9", 297.950, 132.000],
    ["M9", 303.950, 120.000],
    ["M9", 303.950, 126.000],
    ["M9", 303.950, 132.000],
    ["M9", 339.950, 120.000],
    ["M9", 339.950, 126.000],
    ["M9", 339.950, 132.000],
    ["M9", 345.950, 120.000],
    ["M9", 345.950, 126.000],
    ["M9", 345.950, 132.000],
    ["M9", 351.950, 120.000],
    ["M9", 351.950, 126.000],
    ["M9", 351.950, 132.000],
    ["M9", 387.950, 120.000],
    ["M9", 387.950, 126.000],
    ["M9", 387.950, 132.000],
    ["M9", 393.950, 120.000],
    ["M9", 393.950, 126.000],
    ["M9", 393.950, 132.000],
    ["M9", 399.950, 120.000],
    ["M9", 399.950, 126.000],
    ["M9", 399.950, 132.000],
    ["M9", 435.950, 120.000],
    ["M9", 435.950, 126.000],
    ["M9", 435.950, 132.000],
    ["M9", 441.950, 120.000],
    ["M9", 441.950, 126.000],
    ["M9", 441.950, 132.000],
    ["M9", 447.950, 120.000],
    ["M9", 447.950, 126.000],
    ["M9", 447.950, 132.000],
    ["M9", 27.950, 168.000],
    ["M9", 27.950, 174.000],
    ["M9", 27.950, 180.000],
    ["M9", 33.950, 168.000],
    ["M9", 33.950, 174.000],
    ["M9", 33.950, 180.000],
    ["M9", 39.950, 168.000],
    ["M9", 39.950, 174.000],
    ["M9", 39.950, 180.000],
    ["M9", 75.950, 168.000],
    ["M9", 75.950, 174.000],
    ["M9", 75.950, 180.000],
    ["M9", 81.950, 168.000],
    ["M9", 81.950, 174.000],
    ["M9", 81.950, 180.000],
    ["M9", 87.950, 168.000],
    ["M9", 87.950, 174.000],
    ["M9", 87.950, 180.000],
    ["M9", 123.950, 168.000],
    ["M9", 123.950, 174.000],
    ["M9", 123.950, 180.000],
    ["M9", 129.950, 168.000],
    ["M9", 129.950, 174.000],
    ["M9", 129.950, 180.000],
    ["M9", 135.950, 168.000],
    ["M9", 135.950, 174.000],
    ["M9", 135.950, 180.000],
    ["M9", 171.950, 168.000],
    ["M9", 171.950, 174.000],
    ["M9", 171.950, 180.000],
    ["M9", 177.950, 168.000],
    ["M9", 177.950, 174.000],
    ["M9", 177.950, 180.000],
    ["M9", 183.950, 168.000],
    ["M9", 183.950, 174.000],
    ["M9", 183.950, 180.000],
    ["M9", 219.950, 168.000],
    ["M9", 219.950, 174.000],
    ["M9", 219.950, 180.000],
    ["M9", 225.950, 168.000],
    ["M9", 225.950, 174.000],
    ["M9", 225.950, 180.000],
    ["M9", 231.950, 168.000],
    ["M9", 231.950, 174.000],
    ["M9", 231.950, 180.000],
    ["M9", 267.950, 168.000],
    ["M9", 267.950, 174.000],
    ["M9", 267.950, 180.000],
    ["M9", 273.950, 168.000],
    ["M9", 273.950, 174.000],
    ["M9", 273.950, 180.000],
    ["M9", 279.950, 168.000],
    ["M9", 279.950, 174.000],
    ["M9", 279.950, 180.000],
    ["M9", 315.950, 168.000],
    ["M9", 315.950, 174.000],
    ["M9", 315.950, 180.000],
    ["M9", 321.950, 168.000],
    ["M9", 321.950, 174.000],
    ["M9", 321.950, 180.000],
    ["M9", 327.950, 168.000],
    ["M9", 327.950, 174.000],
    ["M9", 327.950, 180.000],
    ["M9", 363.950, 168.000],
    ["M9", 363.950, 174.000],
    ["M9", 363.950, 180.000],
    ["M9", 369.950, 168.000],
    ["M9", 369.950, 174.000],
    ["M9", 369.950, 180.000],
    ["M9", 375.950, 168.000],
    ["M9", 375.950, 174.000],
    ["M9", 375.950, 180.000],
    ["M9", 411.950, 168.000],
    ["M9", 411.950, 174.000],
    ["M9", 411.950, 180.000],
    ["M9", 417.950, 168.000],
    ["M9", 417.950, 174.000],
    ["M9", 417.950, 180.000],
    ["M9", 423.950, 168.000],
    ["M9", 423.950, 174.000],
    ["M9", 423.950, 180.000],
    ["M9", 9.950, 216.000],
    ["M9", 9.950, 222.000],
    ["M9", 9.950, 228.000],
    ["M9", 15.950, 216.000],
    ["M9", 15.950, 222.000],
    ["M9", 15.950, 228.000],
    ["M9", 51.950, 216.000],
    ["M9", 51.950, 222.000],
    ["M9", 51.950, 228.000],
    ["M9", 57.950, 216.000],
    ["M9", 57.950, 222.000],
    ["M9", 57.950, 228.000],
    ["M9", 63.950, 216.000],
    ["M9", 63.950, 222.000],
    ["M9", 63.950, 228.000],
    ["M9", 99.950, 216.000],
    ["M9", 99.950, 222.000],
    ["M9", 99.950, 228.000],
    ["M9", 105.950, 216.000],
    ["M9", 105.950, 222.000],
    ["M9", 105.950, 228.000],
    ["M9", 111.950, 216.000],
    ["M9", 111.950, 222.000],
    ["M9", 111.950, 228.000],
    ["M9", 147.950, 216.000],
    ["M9", 147.950, 222.000],
    ["M9", 147.950, 228.000],
    ["M9", 153.950, 216.000],
    ["M9", 153.950, 222.000],
    ["M9", 153.950, 228.000],
    ["M9", 159.950, 216.000],
    ["M9", 159.950, 222.000],
    ["M9", 159.950, 228.000],
    ["M9", 195.950, 216.000],
    ["M9", 195.950, 222.000],
    ["M9", 195.950, 228.000],
    ["M9", 201.950, 216.000],
    ["M9", 201.950, 222.000],
    ["M9", 201.950, 228.000],
    ["M9", 207.950, 216.000],
    ["M9", 207.950, 222.000],
    ["M9", 207.950, 228.000],
    ["M9", 243.950, 216.000],
    ["M9", 243.950, 222.000],
    ["M9", 243.950, 228.000],
    ["M9", 249.950, 216.000],
    ["M9", 249.950, 222.000],
    ["M9", 249.950, 228.000],
    ["M9", 255.950, 216.000],
    ["M9", 255.950, 222.000],
    ["M9", 255.950, 228.000],
    ["M9", 291.950, 216.000],
    ["M9", 291.950, 222.000],
    ["M9", 291.950, 228.000],
    ["M9", 297.950, 216.000],
    ["M9", 297.950, 222.000],
    ["M9", 297.950, 228.000],
    ["M9", 303.950, 216.000],
    ["M9", 303.950, 222.000],
    ["M9", 303.950, 228.000],
    ["M9", 339.950, 216.000],
    ["M9", 339.950, 222.000],
    ["M9", 339.950, 228.000],
    ["M9", 345.950, 216.000],
    ["M9", 345.950, 222.000],
    ["M9", 345.950, 228.000],
    ["M9", 351.950, 216.000],
    ["M9", 351.950, 222.000],
    ["M9", 351.950, 228.000],
    ["M9", 387.950, 216.000],
    ["M9", 387.950, 222.000],
    ["M9", 387.950, 228.000],
    ["M9", 393.950, 216.000],
    ["M9", 393.950, 222.000],
    ["M9", 393.950, 228.000],
    ["M9", 399.950, 216.000],
    ["M9", 399.950, 222.000],
    ["M9", 399.950, 228.000],
    ["M9", 435.950, 216.000],
    ["M9", 435.950, 222.000],
    ["M9", 435.950, 228.000],
    ["M9", 441.950, 216.000],
    ["M9", 441.950, 222.000],
    ["M9", 441.950, 228.000],
    ["M9", 447.950, 216.000],
    ["M9", 447.950, 222.000],
    ["M9", 447.950, 228.000],
]
sources.VSS = [
    ["M9", 24.950, 24.000],
    ["M9", 24.950, 30.000],
    ["M9", 24.950, 36.000],
    ["M9", 30.950, 24.000],
    ["M9", 30.950, 30.000],
    ["M9", 30.950, 36.000],
    ["M9", 36.950, 24.000],
    ["M9", 36.950, 30.000],
    ["M9", 36.950, 36.000],
    ["M9", 72.950, 24.000],
    ["M9", 72.950, 30.000],
    ["M9", 72.950, 36.000],
    ["M9", 78.950, 24.000],
    ["M9", 78.950, 30.000],
    ["M9", 78.950, 36.000],
    ["M9", 84.950, 24.000],
    ["M9", 84.950, 30.000],
    ["M9", 84.950, 36.000],
    ["M9", 120.950, 24.000],
    ["M9", 120.950, 30.000],
    ["M9", 120.950, 36.000],
    ["M9", 126.950, 24.000],
    ["M9", 126.950, 30.000],
    ["M9", 126.950, 36.000],
    ["M9", 132.950, 24.000],
    ["M9", 132.950, 30.000],
    ["M9", 132.950, 36.000],
    ["M9", 168.950, 24.000],
    ["M9", 168.950, 30.000],
    ["M9", 168.950, 36.000],
    ["M9", 174.950, 24.000],
    ["M9", 174.950, 30.000],
    ["M9", 174.950, 36.000],
    ["M9", 180.950, 24.000],
    ["M9", 180.950, 30.000],
    ["M9", 180.950, 36.000],
    ["M9", 216.950, 24.000],
    ["M9", 216.950, 30.000],
    ["M9", 216.950, 36.000],
    ["M9", 222.950, 24.000],
    ["M9", 222.950, 30.000],
    ["M9", 222.950, 36.000],
    ["M9", 228.950, 24.000],
    ["M9", 228.950, 30.000],
    ["M9", 228.950, 36.000],
    ["M9", 264.950, 24.000],
    ["M9", 264.950, 30.000],
    ["M9", 264.950, 36.000],
    ["M9", 270.950, 24.000],
    ["M9", 270.950, 30.000],
    ["M9", 270.950, 36.000],
    ["M9", 276.950, 24.000],
    ["M9", 276.950, 30.000],
    ["M9", 276.950, 36.000],
    ["M9", 312.950, 24.000],
    ["M9", 312.950, 30.000],
    ["M9", 312.950, 36.000],
    ["M9", 318.950, 24.000],
    ["M9", 318.950, 30.000],
    ["M9", 318.950, 36.000],
    ["M9", 324.950, 24.000],
    ["M9", 324.950, 30.000],
    ["M9", 324.950, 36.000],
    ["M9", 360.950, 24.000],
    ["M9", 360.950, 30.000],
    ["M9", 360.950, 36.000],
    ["M9", 366.950, 24.000],
    ["M9", 366.950, 30.000],
    ["M9", 366.950, 36.000],
    ["M9", 372.950, 24.000],
    ["M9", 372.950, 30.000],
    ["M9", 372.950, 36.000],
    ["M9", 408.950, 24.000],
    ["M9", 408.950, 30.000],
    ["M9", 408.950, 36.000],
    ["M9", 414.950, 24.000],
    ["M9", 414.950, 30.000],
    ["M9", 414.950, 36.000],
    ["M9", 420.950, 24.000],
    ["M9", 420.950, 30.000],
    ["M9", 420.950, 36.000],
    ["M9", 6.950, 72.000],
    ["M9", 6.950, 78.000],
    ["M9", 6.950, 84.000],
    ["M9", 12.950, 72.000],
    ["M9", 12.950, 78.000],
    ["M9", 12.950, 84.000],
    ["M9", 48.950, 72.000],
    ["M9", 48.950, 78.000],
    ["M9", 48.950, 84.000],
    ["M9", 54.950, 72.000],
    ["M9", 54.950, 78.000],
    ["M9", 54.950, 84.000],
    ["M9", 60.950, 72.000],
    ["M9", 60.950, 78.000],
    ["M9", 60.950, 84.000],
    ["M9", 96.950, 72.000],
    ["M9", 96.950, 78.000],
    ["M9", 96.950, 84.000],
    ["M9", 102.950, 72.000],
    ["M9", 102.950, 78.000],
    ["M9", 102.950, 84.000],
    ["M9", 108.950, 72.000],
    ["M9", 108.950, 78.000],
    ["M9", 108.950, 84.000],
    ["M9", 144.950, 72.000],
    ["M9", 144.950, 78.000],
    ["M9", 144.950, 84.000],
    ["M9", 150.950, 72.000],
    ["M9", 150.950, 78.000],
    ["M9", 150.950, 84.000],
    ["M9", 156.950, 72.000],
    ["M9", 156.950, 78.000],
    ["M9", 156.950, 84.000],
    ["M9", 192.950, 72.000],
    ["M9", 192.950, 78.000],
    ["M9", 192.950, 84.000],
    ["M9", 198.950, 72.000],
    ["M9", 198.950, 78.000],
    ["M9", 198.950, 84.000],
    ["M9", 204.950, 72.000],
    ["M9", 204.950, 78.000],
    ["M9", 204.950, 84.000],
    ["M9", 240.950, 72.000],
    ["M9", 240.950, 78.000],
    ["M9", 240.950, 84.000],
    ["M9", 246.950, 72.000],
    ["M9", 246.950, 78.000],
    ["M9", 246.950, 84.000],
    ["M9", 252.950, 72.000],
    ["M9", 252.950, 78.000],
    ["M9", 252.950, 84.000],
    ["M9", 288.950, 72.000],
    ["M9", 288.950, 78.000],
    ["M9", 288.950, 84.000],
    ["M9", 294.950, 72.000],
    ["M9", 294.950, 78.000],
    ["M9", 294.950, 84.000],
    ["M9", 300.950, 72.000],
    ["M9", 300.950, 78.000],
    ["M9", 300.950, 84.000],
    ["M9", 336.950, 72.000],
    ["M9", 336.950, 78.000],
    ["M9", 336.950, 84.000],
    ["M9", 342.950, 72.000],
    ["M9", 342.950, 78.000],
    ["M9", 342.950, 84.000],
    ["M9", 348.950, 72.000],
    ["M9", 348.950, 78.000],
    ["M9", 348.950, 84.000],
    ["M9", 384.950, 72.000],
    ["M9", 384.950, 78.000],
    ["M9", 384.950, 84.000],
    ["M9", 390.950, 72.000],
    ["M9", 390.950, 78.000],
    ["M9", 390.950, 84.000],
    ["M9", 396.950, 72.000],
    ["M9", 396.950, 78.000],
    ["M9", 396.950, 84.000],
    ["M9", 432.950, 72.000],
    ["M9", 432.950, 78.000],
    ["M9", 432.950, 84.000],
    ["M9", 438.950, 72.000],
    ["M9", 438.950, 78.000],
    ["M9", 438.950, 84.000],
    ["M9", 444.950, 72.000],
    ["M9", 444.950, 78.000],
    ["M9", 444.950, 84.000],
    ["M9", 24.950, 120.000],
    ["M9", 24.950, 126.000],
    ["M9", 24.950, 132.000],
    ["M9", 30.950, 120.000],
    ["M9", 30.950, 126.000],
    ["M9", 30.950, 132.000],
    ["M9", 36.950, 120.000],
    ["M9", 36.950, 126.000],
    ["M9", 36.950, 132.000],
    ["M9", 72.950, 120.000],
    ["M9", 72.950, 126.000],
    ["M9", 72.950, 132.000],
    ["M9", 78.950, 120.000],
    ["M9", 78.950, 126.000],
    ["M9", 78.950, 132.000],
    ["M9", 84.950, 120.000],
    ["M9", 84.950, 126.000],
    ["M9", 84.950, 132.000],
    ["M9", 120.950, 120.000],
    ["M9", 120.950, 126.000],
    ["M9", 120.950, 132.000],
    ["M9", 126.950, 120.000],
    ["M9", 126.950, 126.000],
    ["M9", 126.950, 132.000],
    ["M9", 132.950, 120.000],
    ["M9", 132.950, 126.000],
    ["M9", 132.950, 132.000],
    ["M9", 168.950, 120.000],
    ["M9", 168.950, 126.000],
    ["M9", 168.950, 132.000],
    ["M9", 174.950, 120.000],
    ["M9", 174.950, 126.000],
    ["M9", 174.950, 132.000],
    ["M9", 180.950, 120.000],
    ["M9", 180.950, 126.000],
    ["M9", 180.950, 132.000],
    ["M9", 216.950, 120.000],
    ["M9", 216.950, 126.000],
    ["M9", 216.950, 132.000],
    ["M9", 222.950, 120.000],
    ["M9", 222.950, 126.000],
    ["M9", 222.950, 132.000],
    ["M9", 228.950, 120.000],
    ["M9", 228.950, 126.000],
    ["M9", 228.950, 132.000],
    ["M9", 264.950, 120.000],
    ["M9", 264.950, 126.000],
    ["M9", 264.950, 132.000],
    ["M9", 270.950, 120.000],
    ["M9", 270.950, 126.000],
    ["M9", 270.950, 132.000],
    ["M9", 276.950, 120.000],
    ["M9", 276.950, 126.000],
    ["M9", 276.950, 132.000],
    ["M9", 312.950, 120.000],
    ["M9", 312.950, 126.000],
    ["M9", 312.950, 132.000],
    ["M9", 318.950, 120.000],
    ["M9", 318.950, 126.000],
    ["M9", 318.950, 132.000],
    ["M9", 324.950, 120.000],
    ["M9", 324.950, 126.000],
    ["M9", 324.950, 132.000],
    ["M9", 360.950, 120.000],
    ["M9", 360.950, 126.000],
    ["M9", 360.950, 132.000],
    ["M9", 366.950, 120.000],
    ["M9", 366.950, 126.000],
    ["M9", 366.950, 132.000],
    ["M9", 372.950, 120.000],
    ["M9", 372.950, 126.000],
    ["M9", 372.950, 132.000],
    ["M9", 408.950, 120.000],
    ["M9", 408.950, 126.000],
    ["M9", 408.950, 132.000],
    ["M9", 414.950, 120.000],
    ["M9", 414.950, 126.000],
    ["M9", 414.950, 132.000],
    ["M9", 420.950, 120.000],
    ["M9", 420.950, 126.000],
    ["M9", 420.950, 132.000],
    ["M9", 6.950, 168.000],
    ["M9", 6.950, 174.000],
    ["M9", 6.950, 180.000],
    ["M9", 12.950, 168.000],
    ["M9", 12.950, 174.000],
    ["M9", 12.950, 180.000],
    ["M9", 48.950, 168.000],
    ["M9", 48.950, 174.000],
    ["M9", 48.950, 180.000],
    ["M9", 54.950, 168.000],
    ["M9", 54.950, 174.000],
    ["M9", 54.950, 180.000],
    ["M9", 60.950, 168.000],
    ["M9", 60.950, 174.000],
    ["M9", 60.950, 180.000],
    ["M9", 96.950, 168.000],
    ["M9", 96.950, 174.000],
    ["M9", 96.950, 180.000],
    ["M9", 102.950, 168.000],
    ["M9", 102.950, 174.000],
    ["M9", 102.950, 180.000],
    ["M9", 108.950, 168.000],
    ["M9", 108.950, 174.000],
    ["M9", 108.950, 180.000],
    ["M9", 144.950, 168.000],
    ["M9", 144.950, 174.000],
    ["M9", 144.950, 180.000],
    ["M9", 150.950, 168.000],
    ["M9", 150.950, 174.000],
    ["M9", 150.950, 180.000],
    ["M9", 156.950, 168.000],
    ["M9", 156.950, 174.000],
    ["M9", 156.950, 180.000],
    ["M9", 192.950, 168.000],
    ["M9", 192.950, 174.000],
    ["M9", 192.950, 180.000],
    ["M9", 198.950, 168.000],
    ["M9", 198.950, 174.000],
    ["M9", 198.950, 180.000],
    ["M9", 204.950, 168.000],
    ["M9", 204.950, 174.000],
    ["M9", 204.950, 180.000],
    ["M9", 240.950, 168.000],
    ["M9", 240.950, 174.000],
    ["M9", 240.950, 180.000],
    ["M9", 246.950, 168.000],
    ["M9", 246.950, 174.000],
    ["M9", 246.950, 180.000],
    ["M9", 252.950, 168.000],
    ["M9", 252.950, 174.000],
    ["M9", 252.950, 180.000],
    ["M9", 288.950, 168.000],
    ["M9", 288.950, 174.000],
    ["M9", 288.950, 180.000],
    ["M9", 294.950, 168.000],
    ["M9", 294.950, 174.000],
    ["M9", 294.950, 180.000],
    ["M9", 300.950, 168.000],
    ["M9", 300.950, 174.000],
    ["M9", 300.950, 180.000],
    ["M9", 336.950, 168.000],
    ["M9", 336.950, 174.000],
    ["M9", 336.950, 180.000],
    ["M9", 342.950, 168.000],
    ["M9", 342.950, 174.000],
    ["M9", 342.950, 180.000],
    ["M9", 348.950, 168.000],
    ["M9", 348.950, 174.000],
    ["M9", 348.950, 180.000],
    ["M9", 384.950, 168.000],
    ["M9", 384.950, 174.000],
    ["M9", 384.950, 180.000],
    ["M9", 390.950, 168.000],
    ["M9", 390.950, 174.000],
    ["M9", 390.950, 180.000],
    ["M9", 396.950, 168.000],
    ["M9", 396.950, 174.000],
    ["M9", 396.950, 180.000],
    ["M9", 432.950, 168.000],
    ["M9", 432.950, 174.000],
    ["M9", 432.950, 180.000],
    ["M9", 438.950, 168.000],
    ["M9", 438.950, 174.000],
    ["M9", 438.950, 180.000],
    ["M9", 444.950, 168.000],
    ["M9", 444.950, 174.000],
    ["M9", 444.950, 180.000],
    ["M9", 24.950, 216.000],
    ["M9", 24.950, 222.000],
    ["M9", 24.950, 228.000],
    ["M9", 30.950, 216.000],
    ["M9", 30.950, 222.000],
    ["M9", 30.950, 228.000],
    ["M9", 36.950, 216.000],
    ["M9", 36.950, 222.000],
    ["M9", 36.950, 228.000],
    ["M9", 72.950, 216.000],
    ["M9", 72.950, 222.000],
    ["M9", 72.950, 228.000],
    ["M9", 78.950, 216.000],
    ["M9", 78.950, 222.000],
    ["M9", 78.950, 228.000],
    ["M9", 84.950, 216.000],
    ["M9", 84.950, 222.000],
    ["M9", 84.950, 228.000],
    ["M9", 120.950, 216.000],
    ["M9", 120.950, 222.000],
    ["M9", 120.950, 228.000],
    ["M9", 126.950, 216.000],
    ["M9", 126.950, 222.000],
    ["M9", 126.950, 228.000],
    ["M9", 132.950, 216.000],
    ["M9", 132.950, 222.000],
    ["M9", 132.950, 228.000],
    ["M9", 168.950, 216.000],
    ["M9", 168.950, 222.000],
    ["M9", 168.950, 228.000],
    ["M9", 174.950, 216.000],
    ["M9", 174.950, 222.000],
    ["M9", 174.950, 228.000],
    ["M9", 180.950, 216.000],
    ["M9", 180.950, 222.000],
    ["M9", 180.950, 228.000],
    ["M9", 216.950, 216.000],
    ["M9", 216.950, 222.000],
    ["M9", 216.950, 228.000],
    ["M9", 222.950, 216.000],
    ["M9", 222.950, 222.000],
    ["M9", 222.950, 228.000],
    ["M9", 228.950, 216.000],
    ["M9", 228.950, 222.000],
    ["M9", 228.950, 228.000],
    ["M9", 264.950, 216.000],
    ["M9", 264.950, 222.000],
    ["M9", 264.950, 228.000],
    ["M9", 270.950, 216.000],
    ["M9", 270.950, 222.000],
    ["M9", 270.950, 228.000],
    ["M9", 276.950, 216.000],
    ["M9", 276.950, 222.000],
    ["M9", 276.950, 228.000],
    ["M9", 312.950, 216.000],
    ["M9", 312.950, 222.000],
    ["M9", 312.950, 228.000],
    ["M9", 318.950, 216.000],
    ["M9", 318.950, 222.000],
    ["M9", 318.950, 228.000],
    ["M9", 324.950, 216.000],
    ["M9", 324.950, 222.000],
    ["M9", 324.950, 228.000],
    ["M9", 360.950, 216.000],
    ["M9", 360.950, 222.000],
    ["M9", 360.950, 228.000],
    ["M9", 366.950, 216.000],
    ["M9", 366.950, 222.000],
    ["M9", 366.950, 228.000],
    ["M9", 372.950, 216.000],
    ["M9", 372.950, 222.000],
    ["M9", 372.950, 228.000],
    ["M9", 408.950, 216.000],
    ["M9", 408.950, 222.000],
    ["M9", 408.950, 228.000],
    ["M9", 414.950, 216.000],
    ["M9", 414.950, 222.000],
    ["M9", 414.950, 228.000],
    ["M9", 420.950, 216.000],
    ["M9", 420.950, 222.000],
    ["M9", 420.950, 228.000],
]
