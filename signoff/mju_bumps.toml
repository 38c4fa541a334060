# =============================================================================
# mju_bumps.toml - M9 feed points, written by flow/mju/bumps.tcl
# =============================================================================

[power]
sources.VDD = [
    ["M9", 10.280, 24.000],
    ["M9", 10.280, 30.000],
    ["M9", 10.280, 36.000],
    ["M9", 10.280, 72.000],
    ["M9", 10.280, 78.000],
    ["M9", 10.280, 84.000],
    ["M9", 10.280, 120.000],
    ["M9", 10.280, 126.000],
    ["M9", 10.280, 132.000],
    ["M9", 10.280, 168.000],
    ["M9", 10.280, 174.000],
    ["M9", 10.280, 180.000],
    ["M9", 58.280, 24.000],
    ["M9", 58.280, 30.000],
    ["M9", 58.280, 36.000],
    ["M9", 58.280, 72.000],
    ["M9", 58.280, 78.000],
    ["M9", 58.280, 84.000],
    ["M9", 58.280, 120.000],
    ["M9", 58.280, 126.000],
    ["M9", 58.280, 132.000],
    ["M9", 58.280, 168.000],
    ["M9", 58.280, 174.000],
    ["M9", 58.280, 180.000],
    ["M9", 106.280, 24.000],
    ["M9", 106.280, 30.000],
    ["M9", 106.280, 36.000],
    ["M9", 106.280, 72.000],
    ["M9", 106.280, 78.000],
    ["M9", 106.280, 84.000],
    ["M9", 106.280, 120.000],
    ["M9", 106.280, 126.000],
    ["M9", 106.280, 132.000],
    ["M9", 106.280, 168.000],
    ["M9", 106.280, 174.000],
    ["M9", 106.280, 180.000],
    ["M9", 154.280, 24.000],
    ["M9", 154.280, 30.000],
    ["M9", 154.280, 36.000],
    ["M9", 154.280, 72.000],
    ["M9", 154.280, 78.000],
    ["M9", 154.280, 84.000],
    ["M9", 154.280, 120.000],
    ["M9", 154.280, 126.000],
    ["M9", 154.280, 132.000],
    ["M9", 154.280, 168.000],
    ["M9", 154.280, 174.000],
    ["M9", 154.280, 180.000],
    ["M9", 202.280, 24.000],
    ["M9", 202.280, 30.000],
    ["M9", 202.280, 36.000],
    ["M9", 202.280, 72.000],
    ["M9", 202.280, 78.000],
    ["M9", 202.280, 84.000],
    ["M9", 202.280, 120.000],
    ["M9", 202.280, 126.000],
    ["M9", 202.280, 132.000],
    ["M9", 202.280, 168.000],
    ["M9", 202.280, 174.000],
    ["M9", 202.280, 180.000],
    ["M9", 250.280, 24.000],
    ["M9", 250.280, 30.000],
    ["M9", 250.280, 36.000],
    ["M9", 250.280, 72.000],
    ["M9", 250.280, 78.000],
    ["M9", 250.280, 84.000],
    ["M9", 250.280, 120.000],
    ["M9", 250.280, 126.000],
    ["M9", 250.280, 132.000],
    ["M9", 250.280, 168.000],
    ["M9", 250.280, 174.000],
    ["M9", 250.280, 180.000],
    ["M9", 298.280, 24.000],
    ["M9", 298.280, 30.000],
    ["M9", 298.280, 36.000],
    ["M9", 298.280, 72.000],
    ["M9", 298.280, 78.000],
    ["M9", 298.280, 84.000],
    ["M9", 298.280, 120.000],
    ["M9", 298.280, 126.000],
    ["M9", 298.280, 132.000],
    ["M9", 298.280, 168.000],
    ["M9", 298.280, 174.000],
    ["M9", 298.280, 180.000],
    ["M9", 346.280, 24.000],
    ["M9", 346.280, 30.000],
    ["M9", 346.280, 36.000],
    ["M9", 346.280, 72.000],
    ["M9", 346.280, 78.000],
    ["M9", 346.280, 84.000],
    ["M9", 346.280, 120.000],
    ["M9", 346.280, 126.000],
    ["M9", 346.280, 132.000],
    ["M9", 346.280, 168.000],
    ["M9", 346.280, 174.000],
    ["M9", 346.280, 180.000],
    ["M9", 394.280, 24.000],
    ["M9", 394.280, 30.000],
    ["M9", 394.280, 36.000],
    ["M9", 394.280, 72.000],
    ["M9", 394.280, 78.000],
    ["M9", 394.280, 84.000],
    ["M9", 394.280, 120.000],
    ["M9", 394.280, 126.000],
    ["M9", 394.280, 132.000],
    ["M9", 394.280, 168.000],
    ["M9", 394.280, 174.000],
    ["M9", 394.280, 180.000],
    ["M9", 442.280, 24.000],
    ["M9", 442.280, 30.000],
    ["M9", 442.280, 36.000],
    ["M9", 442.280, 72.000],
    ["M9", 442.280, 78.000],
    ["M9", 442.280, 84.000],
    ["M9", 442.280, 120.000],
    ["M9", 442.280, 126.000],
    ["M9", 442.280, 132.000],
    ["M9", 442.280, 168.000],
    ["M9", 442.280, 174.000],
    ["M9", 442.280, 180.000],
    ["M9", 490.280, 24.000],
    ["M9", 490.280, 30.000],
    ["M9", 490.280, 36.000],
    ["M9", 490.280, 72.000],
    ["M9", 490.280, 78.000],
    ["M9", 490.280, 84.000],
    ["M9", 490.280, 120.000],
    ["M9", 490.280, 126.000],
    ["M9", 490.280, 132.000],
    ["M9", 490.280, 168.000],
    ["M9", 490.280, 174.000],
    ["M9", 490.280, 180.000],
]
sources.VSS = [
    ["M9", 31.080, 24.000],
    ["M9", 31.080, 30.000],
    ["M9", 31.080, 36.000],
    ["M9", 31.080, 72.000],
    ["M9", 31.080, 78.000],
    ["M9", 31.080, 84.000],
    ["M9", 31.080, 120.000],
    ["M9", 31.080, 126.000],
    ["M9", 31.080, 132.000],
    ["M9", 31.080, 168.000],
    ["M9", 31.080, 174.000],
    ["M9", 31.080, 180.000],
    ["M9", 79.080, 24.000],
    ["M9", 79.080, 30.000],
    ["M9", 79.080, 36.000],
    ["M9", 79.080, 72.000],
    ["M9", 79.080, 78.000],
    ["M9", 79.080, 84.000],
    ["M9", 79.080, 120.000],
    ["M9", 79.080, 126.000],
    ["M9", 79.080, 132.000],
    ["M9", 79.080, 168.000],
    ["M9", 79.080, 174.000],
    ["M9", 79.080, 180.000],
    ["M9", 127.080, 24.000],
    ["M9", 127.080, 30.000],
    ["M9", 127.080, 36.000],
    ["M9", 127.080, 72.000],
    ["M9", 127.080, 78.000],
    ["M9", 127.080, 84.000],
    ["M9", 127.080, 120.000],
    ["M9", 127.080, 126.000],
    ["M9", 127.080, 132.000],
    ["M9", 127.080, 168.000],
    ["M9", 127.080, 174.000],
    ["M9", 127.080, 180.000],
    ["M9", 175.080, 24.000],
    ["M9", 175.080, 30.000],
    ["M9", 175.080, 36.000],
    ["M9", 175.080, 72.000],
    ["M9", 175.080, 78.000],
    ["M9", 175.080, 84.000],
    ["M9", 175.080, 120.000],
    ["M9", 175.080, 126.000],
    ["M9", 175.080, 132.000],
    ["M9", 175.080, 168.000],
    ["M9", 175.080, 174.000],
    ["M9", 175.080, 180.000],
    ["M9", 223.080, 24.000],
    ["M9", 223.080, 30.000],
    ["M9", 223.080, 36.000],
    ["M9", 223.080, 72.000],
    ["M9", 223.080, 78.000],
    ["M9", 223.080, 84.000],
    ["M9", 223.080, 120.000],
    ["M9", 223.080, 126.000],
    ["M9", 223.080, 132.000],
    ["M9", 223.080, 168.000],
    ["M9", 223.080, 174.000],
    ["M9", 223.080, 180.000],
    ["M9", 271.080, 24.000],
    ["M9", 271.080, 30.000],
    ["M9", 271.080, 36.000],
    ["M9", 271.080, 72.000],
    ["M9", 271.080, 78.000],
    ["M9", 271.080, 84.000],
    ["M9", 271.080, 120.000],
    ["M9", 271.080, 126.000],
    ["M9", 271.080, 132.000],
    ["M9", 271.080, 168.000],
    ["M9", 271.080, 174.000],
    ["M9", 271.080, 180.000],
    ["M9", 319.080, 24.000],
    ["M9", 319.080, 30.000],
    ["M9", 319.080, 36.000],
    ["M9", 319.080, 72.000],
    ["M9", 319.080, 78.000],
    ["M9", 319.080, 84.000],
    ["M9", 319.080, 120.000],
    ["M9", 319.080, 126.000],
    ["M9", 319.080, 132.000],
    ["M9", 319.080, 168.000],
    ["M9", 319.080, 174.000],
    ["M9", 319.080, 180.000],
    ["M9", 367.080, 24.000],
    ["M9", 367.080, 30.000],
    ["M9", 367.080, 36.000],
    ["M9", 367.080, 72.000],
    ["M9", 367.080, 78.000],
    ["M9", 367.080, 84.000],
    ["M9", 367.080, 120.000],
    ["M9", 367.080, 126.000],
    ["M9", 367.080, 132.000],
    ["M9", 367.080, 168.000],
    ["M9", 367.080, 174.000],
    ["M9", 367.080, 180.000],
    ["M9", 415.080, 24.000],
    ["M9", 415.080, 30.000],
    ["M9", 415.080, 36.000],
    ["M9", 415.080, 72.000],
    ["M9", 415.080, 78.000],
    ["M9", 415.080, 84.000],
    ["M9", 415.080, 120.000],
    ["M9", 415.080, 126.000],
    ["M9", 415.080, 132.000],
    ["M9", 415.080, 168.000],
    ["M9", 415.080, 174.000],
    ["M9", 415.080, 180.000],
    ["M9", 463.080, 24.000],
    ["M9", 463.080, 30.000],
    ["M9", 463.080, 36.000],
    ["M9", 463.080, 72.000],
    ["M9", 463.080, 78.000],
    ["M9", 463.080, 84.000],
    ["M9", 463.080, 120.000],
    ["M9", 463.080, 126.000],
    ["M9", 463.080, 132.000],
    ["M9", 463.080, 168.000],
    ["M9", 463.080, 174.000],
    ["M9", 463.080, 180.000],
    ["M9", 511.080, 24.000],
    ["M9", 511.080, 30.000],
    ["M9", 511.080, 36.000],
    ["M9", 511.080, 72.000],
    ["M9", 511.080, 78.000],
    ["M9", 511.080, 84.000],
    ["M9", 511.080, 120.000],
    ["M9", 511.080, 126.000],
    ["M9", 511.080, 132.000],
    ["M9", 511.080, 168.000],
    ["M9", 511.080, 174.000],
    ["M9", 511.080, 180.000],
]
