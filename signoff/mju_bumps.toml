# =============================================================================
# mju_bumps.toml - M9 feed points, written by flow/mju/bumps.tcl
# =============================================================================

[power]
sources.VDD = [
    ["M9", 10.080, 24.000],
    ["M9", 10.080, 30.000],
    ["M9", 10.080, 36.000],
    ["M9", 10.080, 72.000],
    ["M9", 10.080, 78.000],
    ["M9", 10.080, 84.000],
    ["M9", 10.080, 120.000],
    ["M9", 10.080, 126.000],
    ["M9", 10.080, 132.000],
    ["M9", 10.080, 168.000],
    ["M9", 10.080, 174.000],
    ["M9", 10.080, 180.000],
    ["M9", 10.080, 216.000],
    ["M9", 10.080, 222.000],
    ["M9", 10.080, 228.000],
    ["M9", 58.080, 24.000],
    ["M9", 58.080, 30.000],
    ["M9", 58.080, 36.000],
    ["M9", 58.080, 72.000],
    ["M9", 58.080, 78.000],
    ["M9", 58.080, 84.000],
    ["M9", 58.080, 120.000],
    ["M9", 58.080, 126.000],
    ["M9", 58.080, 132.000],
    ["M9", 58.080, 168.000],
    ["M9", 58.080, 174.000],
    ["M9", 58.080, 180.000],
    ["M9", 58.080, 216.000],
    ["M9", 58.080, 222.000],
    ["M9", 58.080, 228.000],
    ["M9", 106.080, 24.000],
    ["M9", 106.080, 30.000],
    ["M9", 106.080, 36.000],
    ["M9", 106.080, 72.000],
    ["M9", 106.080, 78.000],
    ["M9", 106.080, 84.000],
    ["M9", 106.080, 120.000],
    ["M9", 106.080, 126.000],
    ["M9", 106.080, 132.000],
    ["M9", 106.080, 168.000],
    ["M9", 106.080, 174.000],
    ["M9", 106.080, 180.000],
    ["M9", 106.080, 216.000],
    ["M9", 106.080, 222.000],
    ["M9", 106.080, 228.000],
    ["M9", 154.080, 24.000],
    ["M9", 154.080, 30.000],
    ["M9", 154.080, 36.000],
    ["M9", 154.080, 72.000],
    ["M9", 154.080, 78.000],
    ["M9", 154.080, 84.000],
    ["M9", 154.080, 120.000],
    ["M9", 154.080, 126.000],
    ["M9", 154.080, 132.000],
    ["M9", 154.080, 168.000],
    ["M9", 154.080, 174.000],
    ["M9", 154.080, 180.000],
    ["M9", 154.080, 216.000],
    ["M9", 154.080, 222.000],
    ["M9", 154.080, 228.000],
    ["M9", 202.080, 24.000],
    ["M9", 202.080, 30.000],
    ["M9", 202.080, 36.000],
    ["M9", 202.080, 72.000],
    ["M9", 202.080, 78.000],
    ["M9", 202.080, 84.000],
    ["M9", 202.080, 120.000],
    ["M9", 202.080, 126.000],
    ["M9", 202.080, 132.000],
    ["M9", 202.080, 168.000],
    ["M9", 202.080, 174.000],
    ["M9", 202.080, 180.000],
    ["M9", 202.080, 216.000],
    ["M9", 202.080, 222.000],
    ["M9", 202.080, 228.000],
    ["M9", 250.080, 24.000],
    ["M9", 250.080, 30.000],
    ["M9", 250.080, 36.000],
    ["M9", 250.080, 72.000],
    ["M9", 250.080, 78.000],
    ["M9", 250.080, 84.000],
    ["M9", 250.080, 120.000],
    ["M9", 250.080, 126.000],
    ["M9", 250.080, 132.000],
    ["M9", 250.080, 168.000],
    ["M9", 250.080, 174.000],
    ["M9", 250.080, 180.000],
    ["M9", 250.080, 216.000],
    ["M9", 250.080, 222.000],
    ["M9", 250.080, 228.000],
    ["M9", 298.080, 24.000],
    ["M9", 298.080, 30.000],
    ["M9", 298.080, 36.000],
    ["M9", 298.080, 72.000],
    ["M9", 298.080, 78.000],
    ["M9", 298.080, 84.000],
    ["M9", 298.080, 120.000],
    ["M9", 298.080, 126.000],
    ["M9", 298.080, 132.000],
    ["M9", 298.080, 168.000],
    ["M9", 298.080, 174.000],
    ["M9", 298.080, 180.000],
    ["M9", 298.080, 216.000],
    ["M9", 298.080, 222.000],
    ["M9", 298.080, 228.000],
    ["M9", 346.080, 24.000],
    ["M9", 346.080, 30.000],
    ["M9", 346.080, 36.000],
    ["M9", 346.080, 72.000],
    ["M9", 346.080, 78.000],
    ["M9", 346.080, 84.000],
    ["M9", 346.080, 120.000],
    ["M9", 346.080, 126.000],
    ["M9", 346.080, 132.000],
    ["M9", 346.080, 168.000],
    ["M9", 346.080, 174.000],
    ["M9", 346.080, 180.000],
    ["M9", 346.080, 216.000],
    ["M9", 346.080, 222.000],
    ["M9", 346.080, 228.000],
    ["M9", 394.080, 24.000],
    ["M9", 394.080, 30.000],
    ["M9", 394.080, 36.000],
    ["M9", 394.080, 72.000],
    ["M9", 394.080, 78.000],
    ["M9", 394.080, 84.000],
    ["M9", 394.080, 120.000],
    ["M9", 394.080, 126.000],
    ["M9", 394.080, 132.000],
    ["M9", 394.080, 168.000],
    ["M9", 394.080, 174.000],
    ["M9", 394.080, 180.000],
    ["M9", 394.080, 216.000],
    ["M9", 394.080, 222.000],
    ["M9", 394.080, 228.000],
    ["M9", 442.080, 24.000],
    ["M9", 442.080, 30.000],
    ["M9", 442.080, 36.000],
    ["M9", 442.080, 72.000],
    ["M9", 442.080, 78.000],
    ["M9", 442.080, 84.000],
    ["M9", 442.080, 120.000],
    ["M9", 442.080, 126.000],
    ["M9", 442.080, 132.000],
    ["M9", 442.080, 168.000],
    ["M9", 442.080, 174.000],
    ["M9", 442.080, 180.000],
    ["M9", 442.080, 216.000],
    ["M9", 442.080, 222.000],
    ["M9", 442.080, 228.000],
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
    ["M9", 31.080, 216.000],
    ["M9", 31.080, 222.000],
    ["M9", 31.080, 228.000],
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
    ["M9", 79.080, 216.000],
    ["M9", 79.080, 222.000],
    ["M9", 79.080, 228.000],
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
    ["M9", 127.080, 216.000],
    ["M9", 127.080, 222.000],
    ["M9", 127.080, 228.000],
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
    ["M9", 175.080, 216.000],
    ["M9", 175.080, 222.000],
    ["M9", 175.080, 228.000],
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
    ["M9", 223.080, 216.000],
    ["M9", 223.080, 222.000],
    ["M9", 223.080, 228.000],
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
    ["M9", 271.080, 216.000],
    ["M9", 271.080, 222.000],
    ["M9", 271.080, 228.000],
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
    ["M9", 319.080, 216.000],
    ["M9", 319.080, 222.000],
    ["M9", 319.080, 228.000],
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
    ["M9", 367.080, 216.000],
    ["M9", 367.080, 222.000],
    ["M9", 367.080, 228.000],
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
    ["M9", 415.080, 216.000],
    ["M9", 415.080, 222.000],
    ["M9", 415.080, 228.000],
]
