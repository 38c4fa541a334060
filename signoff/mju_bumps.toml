# =============================================================================
# mju_bumps.toml - M9 feed points, written by flow/mju/bumps.tcl
# =============================================================================

[power]
sources.VDD = [
    ["M9", 10.080, 24.000],
    ["M9", 10.080, 30.000],
    ["M9", 10.080, 36.000],
    ["M9", 16.080, 24.000],
    ["M9", 16.080, 30.000],
    ["M9", 16.080, 36.000],
    ["M9", 10.080, 72.000],
    ["M9", 10.080, 78.000],
    ["M9", 10.080, 84.000],
    ["M9", 16.080, 72.000],
    ["M9", 16.080, 78.000],
    ["M9", 16.080, 84.000],
    ["M9", 10.080, 120.000],
    ["M9", 10.080, 126.000],
    ["M9", 10.080, 132.000],
    ["M9", 16.080, 120.000],
    ["M9", 16.080, 126.000],
    ["M9", 16.080, 132.000],
    ["M9", 10.080, 168.000],
    ["M9", 10.080, 174.000],
    ["M9", 10.080, 180.000],
    ["M9", 16.080, 168.000],
    ["M9", 16.080, 174.000],
    ["M9", 16.080, 180.000],
    ["M9", 10.080, 216.000],
    ["M9", 10.080, 222.000],
    ["M9", 10.080, 228.000],
    ["M9", 16.080, 216.000],
    ["M9", 16.080, 222.000],
    ["M9", 16.080, 228.000],
    ["M9", 52.080, 24.000],
    ["M9", 52.080, 30.000],
    ["M9", 52.080, 36.000],
    ["M9", 58.080, 24.000],
    ["M9", 58.080, 30.000],
    ["M9", 58.080, 36.000],
    ["M9", 64.080, 24.000],
    ["M9", 64.080, 30.000],
    ["M9", 64.080, 36.000],
    ["M9", 52.080, 72.000],
    ["M9", 52.080, 78.000],
    ["M9", 52.080, 84.000],
    ["M9", 58.080, 72.000],
    ["M9", 58.080, 78.000],
    ["M9", 58.080, 84.000],
    ["M9", 64.080, 72.000],
    ["M9", 64.080, 78.000],
    ["M9", 64.080, 84.000],
    ["M9", 52.080, 120.000],
    ["M9", 52.080, 126.000],
    ["M9", 52.080, 132.000],
    ["M9", 58.080, 120.000],
    ["M9", 58.080, 126.000],
    ["M9", 58.080, 132.000],
    ["M9", 64.080, 120.000],
    ["M9", 64.080, 126.000],
    ["M9", 64.080, 132.000],
    ["M9", 52.080, 168.000],
    ["M9", 52.080, 174.000],
    ["M9", 52.080, 180.000],
    ["M9", 58.080, 168.000],
    ["M9", 58.080, 174.000],
    ["M9", 58.080, 180.000],
    ["M9", 64.080, 168.000],
    ["M9", 64.080, 174.000],
    ["M9", 64.080, 180.000],
    ["M9", 52.080, 216.000],
    ["M9", 52.080, 222.000],
    ["M9", 52.080, 228.000],
    ["M9", 58.080, 216.000],
    ["M9", 58.080, 222.000],
    ["M9", 58.080, 228.000],
    ["M9", 64.080, 216.000],
    ["M9", 64.080, 222.000],
    ["M9", 64.080, 228.000],
    ["M9", 100.080, 24.000],
    ["M9", 100.080, 30.000],
    ["M9", 100.080, 36.000],
    ["M9", 106.080, 24.000],
    ["M9", 106.080, 30.000],
    ["M9", 106.080, 36.000],
    ["M9", 112.080, 24.000],
    ["M9", 112.080, 30.000],
    ["M9", 112.080, 36.000],
    ["M9", 100.080, 72.000],
    ["M9", 100.080, 78.000],
    ["M9", 100.080, 84.000],
    ["M9", 106.080, 72.000],
    ["M9", 106.080, 78.000],
    ["M9", 106.080, 84.000],
    ["M9", 112.080, 72.000],
    ["M9", 112.080, 78.000],
    ["M9", 112.080, 84.000],
    ["M9", 100.080, 120.000],
    ["M9", 100.080, 126.000],
    ["M9", 100.080, 132.000],
    ["M9", 106.080, 120.000],
    ["M9", 106.080, 126.000],
    ["M9", 106.080, 132.000],
    ["M9", 112.080, 120.000],
    ["M9", 112.080, 126.000],
    ["M9", 112.080, 132.000],
    ["M9", 100.080, 168.000],
    ["M9", 100.080, 174.000],
    ["M9", 100.080, 180.000],
    ["M9", 106.080, 168.000],
    ["M9", 106.080, 174.000],
    ["M9", 106.080, 180.000],
    ["M9", 112.080, 168.000],
    ["M9", 112.080, 174.000],
    ["M9", 112.080, 180.000],
    ["M9", 100.080, 216.000],
    ["M9", 100.080, 222.000],
    ["M9", 100.080, 228.000],
    ["M9", 106.080, 216.000],
    ["M9", 106.080, 222.000],
    ["M9", 106.080, 228.000],
    ["M9", 112.080, 216.000],
    ["M9", 112.080, 222.000],
    ["M9", 112.080, 228.000],
    ["M9", 148.080, 24.000],
    ["M9", 148.080, 30.000],
    ["M9", 148.080, 36.000],
    ["M9", 154.080, 24.000],
    ["M9", 154.080, 30.000],
    ["M9", 154.080, 36.000],
    ["M9", 160.080, 24.000],
    ["M9", 160.080, 30.000],
    ["M9", 160.080, 36.000],
    ["M9", 148.080, 72.000],
    ["M9", 148.080, 78.000],
    ["M9", 148.080, 84.000],
    ["M9", 154.080, 72.000],
    ["M9", 154.080, 78.000],
    ["M9", 154.080, 84.000],
    ["M9", 160.080, 72.000],
    ["M9", 160.080, 78.000],
    ["M9", 160.080, 84.000],
    ["M9", 148.080, 120.000],
    ["M9", 148.080, 126.000],
    ["M9", 148.080, 132.000],
    ["M9", 154.080, 120.000],
    ["M9", 154.080, 126.000],
    ["M9", 154.080, 132.000],
    ["M9", 160.080, 120.000],
    ["M9", 160.080, 126.000],
    ["M9", 160.080, 132.000],
    ["M9", 148.080, 168.000],
    ["M9", 148.080, 174.000],
    ["M9", 148.080, 180.000],
    ["M9", 154.080, 168.000],
    ["M9", 154.080, 174.000],
    ["M9", 154.080, 180.000],
    ["M9", 160.080, 168.000],
    ["M9", 160.080, 174.000],
    ["M9", 160.080, 180.000],
    ["M9", 148.080, 216.000],
    ["M9", 148.080, 222.000],
    ["M9", 148.080, 228.000],
    ["M9", 154.080, 216.000],
    ["M9", 154.080, 222.000],
    ["M9", 154.080, 228.000],
    ["M9", 160.080, 216.000],
    ["M9", 160.080, 222.000],
    ["M9", 160.080, 228.000],
    ["M9", 196.080, 24.000],
    ["M9", 196.080, 30.000],
    ["M9", 196.080, 36.000],
    ["M9", 202.080, 24.000],
    ["M9", 202.080, 30.000],
    ["M9", 202.080, 36.000],
    ["M9", 208.080, 24.000],
    ["M9", 208.080, 30.000],
    ["M9", 208.080, 36.000],
    ["M9", 196.080, 72.000],
    ["M9", 196.080, 78.000],
    ["M9", 196.080, 84.000],
    ["M9", 202.080, 72.000],
    ["M9", 202.080, 78.000],
    ["M9", 202.080, 84.000],
    ["M9", 208.080, 72.000],
    ["M9", 208.080, 78.000],
    ["M9", 208.080, 84.000],
    ["M9", 196.080, 120.000],
    ["M9", 196.080, 126.000],
    ["M9", 196.080, 132.000],
    ["M9", 202.080, 120.000],
    ["M9", 202.080, 126.000],
    ["M9", 202.080, 132.000],
    ["M9", 208.080, 120.000],
    ["M9", 208.080, 126.000],
    ["M9", 208.080, 132.000],
    ["M9", 196.080, 168.000],
    ["M9", 196.080, 174.000],
    ["M9", 196.080, 180.000],
    ["M9", 202.080, 168.000],
    ["M9", 202.080, 174.000],
    ["M9", 202.080, 180.000],
    ["M9", 208.080, 168.000],
    ["M9", 208.080, 174.000],
    ["M9", 208.080, 180.000],
    ["M9", 196.080, 216.000],
    ["M9", 196.080, 222.000],
    ["M9", 196.080, 228.000],
    ["M9", 202.080, 216.000],
    ["M9", 202.080, 222.000],
    ["M9", 202.080, 228.000],
    ["M9", 208.080, 216.000],
    ["M9", 208.080, 222.000],
    ["M9", 208.080, 228.000],
    ["M9", 244.080, 24.000],
    ["M9", 244.080, 30.000],
    ["M9", 244.080, 36.000],
    ["M9", 250.080, 24.000],
    ["M9", 250.080, 30.000],
    ["M9", 250.080, 36.000],
    ["M9", 256.080, 24.000],
    ["M9", 256.080, 30.000],
    ["M9", 256.080, 36.000],
    ["M9", 244.080, 72.000],
    ["M9", 244.080, 78.000],
    ["M9", 244.080, 84.000],
    ["M9", 250.080, 72.000],
    ["M9", 250.080, 78.000],
    ["M9", 250.080, 84.000],
    ["M9", 256.080, 72.000],
    ["M9", 256.080, 78.000],
    ["M9", 256.080, 84.000],
    ["M9", 244.080, 120.000],
    ["M9", 244.080, 126.000],
    ["M9", 244.080, 132.000],
    ["M9", 250.080, 120.000],
    ["M9", 250.080, 126.000],
    ["M9", 250.080, 132.000],
    ["M9", 256.080, 120.000],
    ["M9", 256.080, 126.000],
    ["M9", 256.080, 132.000],
    ["M9", 244.080, 168.000],
    ["M9", 244.080, 174.000],
    ["M9", 244.080, 180.000],
    ["M9", 250.080, 168.000],
    ["M9", 250.080, 174.000],
    ["M9", 250.080, 180.000],
    ["M9", 256.080, 168.000],
    ["M9", 256.080, 174.000],
    ["M9", 256.080, 180.000],
    ["M9", 244.080, 216.000],
    ["M9", 244.080, 222.000],
    ["M9", 244.080, 228.000],
    ["M9", 250.080, 216.000],
    ["M9", 250.080, 222.000],
    ["M9", 250.080, 228.000],
    ["M9", 256.080, 216.000],
    ["M9", 256.080, 222.000],
    ["M9", 256.080, 228.000],
    ["M9", 292.080, 24.000],
    ["M9", 292.080, 30.000],
    ["M9", 292.080, 36.000],
    ["M9", 298.080, 24.000],
    ["M9", 298.080, 30.000],
    ["M9", 298.080, 36.000],
    ["M9", 304.080, 24.000],
    ["M9", 304.080, 30.000],
    ["M9", 304.080, 36.000],
    ["M9", 292.080, 72.000],
    ["M9", 292.080, 78.000],
    ["M9", 292.080, 84.000],
    ["M9", 298.080, 72.000],
    ["M9", 298.080, 78.000],
    ["M9", 298.080, 84.000],
    ["M9", 304.080, 72.000],
    ["M9", 304.080, 78.000],
    ["M9", 304.080, 84.000],
    ["M9", 292.080, 120.000],
    ["M9", 292.080, 126.000],
    ["M9", 292.080, 132.000],
    ["M9", 298.080, 120.000],
    ["M9", 298.080, 126.000],
    ["M9", 298.080, 132.000],
    ["M9", 304.080, 120.000],
    ["M9", 304.080, 126.000],
    ["M9", 304.080, 132.000],
    ["M9", 292.080, 168.000],
    ["M9", 292.080, 174.000],
    ["M9", 292.080, 180.000],
    ["M9", 298.080, 168.000],
    ["M9", 298.080, 174.000],
    ["M9", 298.080, 180.000],
    ["M9", 304.080, 168.000],
    ["M9", 304.080, 174.000],
    ["M9", 304.080, 180.000],
    ["M9", 292.080, 216.000],
    ["M9", 292.080, 222.000],
    ["M9", 292.080, 228.000],
    ["M9", 298.080, 216.000],
    ["M9", 298.080, 222.000],
    ["M9", 298.080, 228.000],
    ["M9", 304.080, 216.000],
    ["M9", 304.080, 222.000],
    ["M9", 304.080, 228.000],
    ["M9", 340.080, 24.000],
    ["M9", 340.080, 30.000],
    ["M9", 340.080, 36.000],
    ["M9", 346.080, 24.000],
    ["M9", 346.080, 30.000],
    ["M9", 346.080, 36.000],
    ["M9", 352.080, 24.000],
    ["M9", 352.080, 30.000],
    ["M9", 352.080, 36.000],
    ["M9", 340.080, 72.000],
    ["M9", 340.080, 78.000],
    ["M9", 340.080, 84.000],
    ["M9", 346.080, 72.000],
    ["M9", 346.080, 78.000],
    ["M9", 346.080, 84.000],
    ["M9", 352.080, 72.000],
    ["M9", 352.080, 78.000],
    ["M9", 352.080, 84.000],
    ["M9", 340.080, 120.000],
    ["M9", 340.080, 126.000],
    ["M9", 340.080, 132.000],
    ["M9", 346.080, 120.000],
    ["M9", 346.080, 126.000],
    ["M9", 346.080, 132.000],
    ["M9", 352.080, 120.000],
    ["M9", 352.080, 126.000],
    ["M9", 352.080, 132.000],
    ["M9", 340.080, 168.000],
    ["M9", 340.080, 174.000],
    ["M9", 340.080, 180.000],
    ["M9", 346.080, 168.000],
    ["M9", 346.080, 174.000],
    ["M9", 346.080, 180.000],
    ["M9", 352.080, 168.000],
    ["M9", 352.080, 174.000],
    ["M9", 352.080, 180.000],
    ["M9", 340.080, 216.000],
    ["M9", 340.080, 222.000],
    ["M9", 340.080, 228.000],
    ["M9", 346.080, 216.000],
    ["M9", 346.080, 222.000],
    ["M9", 346.080, 228.000],
    ["M9", 352.080, 216.000],
    ["M9", 352.080, 222.000],
    ["M9", 352.080, 228.000],
    ["M9", 388.080, 24.000],
    ["M9", 388.080, 30.000],
    ["M9", 388.080, 36.000],
    ["M9", 394.080, 24.000],
    ["M9", 394.080, 30.000],
    ["M9", 394.080, 36.000],
    ["M9", 400.080, 24.000],
    ["M9", 400.080, 30.000],
    ["M9", 400.080, 36.000],
    ["M9", 388.080, 72.000],
    ["M9", 388.080, 78.000],
    ["M9", 388.080, 84.000],
    ["M9", 394.080, 72.000],
    ["M9", 394.080, 78.000],
    ["M9", 394.080, 84.000],
    ["M9", 400.080, 72.000],
    ["M9", 400.080, 78.000],
    ["M9", 400.080, 84.000],
    ["M9", 388.080, 120.000],
    ["M9", 388.080, 126.000],
    ["M9", 388.080, 132.000],
    ["M9", 394.080, 120.000],
    ["M9", 394.080, 126.000],
    ["M9", 394.080, 132.000],
    ["M9", 400.080, 120.000],
    ["M9", 400.080, 126.000],
    ["M9", 400.080, 132.000],
    ["M9", 388.080, 168.000],
    ["M9", 388.080, 174.000],
    ["M9", 388.080, 180.000],
    ["M9", 394.080, 168.000],
    ["M9", 394.080, 174.000],
    ["M9", 394.080, 180.000],
    ["M9", 400.080, 168.000],
    ["M9", 400.080, 174.000],
    ["M9", 400.080, 180.000],
    ["M9", 388.080, 216.000],
    ["M9", 388.080, 222.000],
    ["M9", 388.080, 228.000],
    ["M9", 394.080, 216.000],
    ["M9", 394.080, 222.000],
    ["M9", 394.080, 228.000],
    ["M9", 400.080, 216.000],
    ["M9", 400.080, 222.000],
    ["M9", 400.080, 228.000],
    ["M9", 436.080, 24.000],
    ["M9", 436.080, 30.000],
    ["M9", 436.080, 36.000],
    ["M9", 442.080, 24.000],
    ["M9", 442.080, 30.000],
    ["M9", 442.080, 36.000],
    ["M9", 448.080, 24.000],
    ["M9", 448.080, 30.000],
    ["M9", 448.080, 36.000],
    ["M9", 436.080, 72.000],
    ["M9", 436.080, 78.000],
    ["M9", 436.080, 84.000],
    ["M9", 442.080, 72.000],
    ["M9", 442.080, 78.000],
    ["M9", 442.080, 84.000],
    ["M9", 448.080, 72.000],
    ["M9", 448.080, 78.000],
    ["M9", 448.080, 84.000],
    ["M9", 436.080, 120.000],
    ["M9", 436.080, 126.000],
    ["M9", 436.080, 132.000],
    ["M9", 442.080, 120.000],
    ["M9", 442.080, 126.000],
    ["M9", 442.080, 132.000],
    ["M9", 448.080, 120.000],
    ["M9", 448.080, 126.000],
    ["M9", 448.080, 132.000],
    ["M9", 436.080, 168.000],
    ["M9", 436.080, 174.000],
    ["M9", 436.080, 180.000],
    ["M9", 442.080, 168.000],
    ["M9", 442.080, 174.000],
    ["M9", 442.080, 180.000],
    ["M9", 448.080, 168.000],
    ["M9", 448.080, 174.000],
    ["M9", 448.080, 180.000],
    ["M9", 436.080, 216.000],
    ["M9", 436.080, 222.000],
    ["M9", 436.080, 228.000],
    ["M9", 442.080, 216.000],
    ["M9", 442.080, 222.000],
    ["M9", 442.080, 228.000],
    ["M9", 448.080, 216.000],
    ["M9", 448.080, 222.000],
    ["M9", 448.080, 228.000],
]
sources.VSS = [
    ["M9", 25.080, 24.000],
    ["M9", 25.080, 30.000],
    ["M9", 25.080, 36.000],
    ["M9", 31.080, 24.000],
    ["M9", 31.080, 30.000],
    ["M9", 31.080, 36.000],
    ["M9", 37.080, 24.000],
    ["M9", 37.080, 30.000],
    ["M9", 37.080, 36.000],
    ["M9", 25.080, 72.000],
    ["M9", 25.080, 78.000],
    ["M9", 25.080, 84.000],
    ["M9", 31.080, 72.000],
    ["M9", 31.080, 78.000],
    ["M9", 31.080, 84.000],
    ["M9", 37.080, 72.000],
    ["M9", 37.080, 78.000],
    ["M9", 37.080, 84.000],
    ["M9", 25.080, 120.000],
    ["M9", 25.080, 126.000],
    ["M9", 25.080, 132.000],
    ["M9", 31.080, 120.000],
    ["M9", 31.080, 126.000],
    ["M9", 31.080, 132.000],
    ["M9", 37.080, 120.000],
    ["M9", 37.080, 126.000],
    ["M9", 37.080, 132.000],
    ["M9", 25.080, 168.000],
    ["M9", 25.080, 174.000],
    ["M9", 25.080, 180.000],
    ["M9", 31.080, 168.000],
    ["M9", 31.080, 174.000],
    ["M9", 31.080, 180.000],
    ["M9", 37.080, 168.000],
    ["M9", 37.080, 174.000],
    ["M9", 37.080, 180.000],
    ["M9", 25.080, 216.000],
    ["M9", 25.080, 222.000],
    ["M9", 25.080, 228.000],
    ["M9", 31.080, 216.000],
    ["M9", 31.080, 222.000],
    ["M9", 31.080, 228.000],
    ["M9", 37.080, 216.000],
    ["M9", 37.080, 222.000],
    ["M9", 37.080, 228.000],
    ["M9", 73.080, 24.000],
    ["M9", 73.080, 30.000],
    ["M9", 73.080, 36.000],
    ["M9", 79.080, 24.000],
    ["M9", 79.080, 30.000],
    ["M9", 79.080, 36.000],
    ["M9", 85.080, 24.000],
    ["M9", 85.080, 30.000],
    ["M9", 85.080, 36.000],
    ["M9", 73.080, 72.000],
    ["M9", 73.080, 78.000],
    ["M9", 73.080, 84.000],
    ["M9", 79.080, 72.000],
    ["M9", 79.080, 78.000],
    ["M9", 79.080, 84.000],
    ["M9", 85.080, 72.000],
    ["M9", 85.080, 78.000],
    ["M9", 85.080, 84.000],
    ["M9", 73.080, 120.000],
    ["M9", 73.080, 126.000],
    ["M9", 73.080, 132.000],
    ["M9", 79.080, 120.000],
    ["M9", 79.080, 126.000],
    ["M9", 79.080, 132.000],
    ["M9", 85.080, 120.000],
    ["M9", 85.080, 126.000],
    ["M9", 85.080, 132.000],
    ["M9", 73.080, 168.000],
    ["M9", 73.080, 174.000],
    ["M9", 73.080, 180.000],
    ["M9", 79.080, 168.000],
    ["M9", 79.080, 174.000],
    ["M9", 79.080, 180.000],
    ["M9", 85.080, 168.000],
    ["M9", 85.080, 174.000],
    ["M9", 85.080, 180.000],
    ["M9", 73.080, 216.000],
    ["M9", 73.080, 222.000],
    ["M9", 73.080, 228.000],
    ["M9", 79.080, 216.000],
    ["M9", 79.080, 222.000],
    ["M9", 79.080, 228.000],
    ["M9", 85.080, 216.000],
    ["M9", 85.080, 222.000],
    ["M9", 85.080, 228.000],
    ["M9", 121.080, 24.000],
    ["M9", 121.080, 30.000],
    ["M9", 121.080, 36.000],
    ["M9", 127.080, 24.000],
    ["M9", 127.080, 30.000],
    ["M9", 127.080, 36.000],
    ["M9", 133.080, 24.000],
    ["M9", 133.080, 30.000],
    ["M9", 133.080, 36.000],
    ["M9", 121.080, 72.000],
    ["M9", 121.080, 78.000],
    ["M9", 121.080, 84.000],
    ["M9", 127.080, 72.000],
    ["M9", 127.080, 78.000],
    ["M9", 127.080, 84.000],
    ["M9", 133.080, 72.000],
    ["M9", 133.080, 78.000],
    ["M9", 133.080, 84.000],
    ["M9", 121.080, 120.000],
    ["M9", 121.080, 126.000],
    ["M9", 121.080, 132.000],
    ["M9", 127.080, 120.000],
    ["M9", 127.080, 126.000],
    ["M9", 127.080, 132.000],
    ["M9", 133.080, 120.000],
    ["M9", 133.080, 126.000],
    ["M9", 133.080, 132.000],
    ["M9", 121.080, 168.000],
    ["M9", 121.080, 174.000],
    ["M9", 121.080, 180.000],
    ["M9", 127.080, 168.000],
    ["M9", 127.080, 174.000],
    ["M9", 127.080, 180.000],
    ["M9", 133.080, 168.000],
    ["M9", 133.080, 174.000],
    ["M9", 133.080, 180.000],
    ["M9", 121.080, 216.000],
    ["M9", 121.080, 222.000],
    ["M9", 121.080, 228.000],
    ["M9", 127.080, 216.000],
    ["M9", 127.080, 222.000],
    ["M9", 127.080, 228.000],
    ["M9", 133.080, 216.000],
    ["M9", 133.080, 222.000],
    ["M9", 133.080, 228.000],
    ["M9", 169.080, 24.000],
    ["M9", 169.080, 30.000],
    ["M9", 169.080, 36.000],
    ["M9", 175.080, 24.000],
    ["M9", 175.080, 30.000],
    ["M9", 175.080, 36.000],
    ["M9", 181.080, 24.000],
    ["M9", 181.080, 30.000],
    ["M9", 181.080, 36.000],
    ["M9", 169.080, 72.000],
    ["M9", 169.080, 78.000],
    ["M9", 169.080, 84.000],
    ["M9", 175.080, 72.000],
    ["M9", 175.080, 78.000],
    ["M9", 175.080, 84.000],
    ["M9", 181.080, 72.000],
    ["M9", 181.080, 78.000],
    ["M9", 181.080, 84.000],
    ["M9", 169.080, 120.000],
    ["M9", 169.080, 126.000],
    ["M9", 169.080, 132.000],
    ["M9", 175.080, 120.000],
    ["M9", 175.080, 126.000],
    ["M9", 175.080, 132.000],
    ["M9", 181.080, 120.000],
    ["M9", 181.080, 126.000],
    ["M9", 181.080, 132.000],
    ["M9", 169.080, 168.000],
    ["M9", 169.080, 174.000],
    ["M9", 169.080, 180.000],
    ["M9", 175.080, 168.000],
    ["M9", 175.080, 174.000],
    ["M9", 175.080, 180.000],
    ["M9", 181.080, 168.000],
    ["M9", 181.080, 174.000],
    ["M9", 181.080, 180.000],
    ["M9", 169.080, 216.000],
    ["M9", 169.080, 222.000],
    ["M9", 169.080, 228.000],
    ["M9", 175.080, 216.000],
    ["M9", 175.080, 222.000],
    ["M9", 175.080, 228.000],
    ["M9", 181.080, 216.000],
    ["M9", 181.080, 222.000],
    ["M9", 181.080, 228.000],
    ["M9", 217.080, 24.000],
    ["M9", 217.080, 30.000],
    ["M9", 217.080, 36.000],
    ["M9", 223.080, 24.000],
    ["M9", 223.080, 30.000],
    ["M9", 223.080, 36.000],
    ["M9", 229.080, 24.000],
    ["M9", 229.080, 30.000],
    ["M9", 229.080, 36.000],
    ["M9", 217.080, 72.000],
    ["M9", 217.080, 78.000],
    ["M9", 217.080, 84.000],
    ["M9", 223.080, 72.000],
    ["M9", 223.080, 78.000],
    ["M9", 223.080, 84.000],
    ["M9", 229.080, 72.000],
    ["M9", 229.080, 78.000],
    ["M9", 229.080, 84.000],
    ["M9", 217.080, 120.000],
    ["M9", 217.080, 126.000],
    ["M9", 217.080, 132.000],
    ["M9", 223.080, 120.000],
    ["M9", 223.080, 126.000],
    ["M9", 223.080, 132.000],
    ["M9", 229.080, 120.000],
    ["M9", 229.080, 126.000],
    ["M9", 229.080, 132.000],
    ["M9", 217.080, 168.000],
    ["M9", 217.080, 174.000],
    ["M9", 217.080, 180.000],
    ["M9", 223.080, 168.000],
    ["M9", 223.080, 174.000],
    ["M9", 223.080, 180.000],
    ["M9", 229.080, 168.000],
    ["M9", 229.080, 174.000],
    ["M9", 229.080, 180.000],
    ["M9", 217.080, 216.000],
    ["M9", 217.080, 222.000],
    ["M9", 217.080, 228.000],
    ["M9", 223.080, 216.000],
    ["M9", 223.080, 222.000],
    ["M9", 223.080, 228.000],
    ["M9", 229.080, 216.000],
    ["M9", 229.080, 222.000],
    ["M9", 229.080, 228.000],
    ["M9", 265.080, 24.000],
    ["M9", 265.080, 30.000],
    ["M9", 265.080, 36.000],
    ["M9", 271.080, 24.000],
    ["M9", 271.080, 30.000],
    ["M9", 271.080, 36.000],
    ["M9", 277.080, 24.000],
    ["M9", 277.080, 30.000],
    ["M9", 277.080, 36.000],
    ["M9", 265.080, 72.000],
    ["M9", 265.080, 78.000],
    ["M9", 265.080, 84.000],
    ["M9", 271.080, 72.000],
    ["M9", 271.080, 78.000],
    ["M9", 271.080, 84.000],
    ["M9", 277.080, 72.000],
    ["M9", 277.080, 78.000],
    ["M9", 277.080, 84.000],
    ["M9", 265.080, 120.000],
    ["M9", 265.080, 126.000],
    ["M9", 265.080, 132.000],
    ["M9", 271.080, 120.000],
    ["M9", 271.080, 126.000],
    ["M9", 271.080, 132.000],
    ["M9", 277.080, 120.000],
    ["M9", 277.080, 126.000],
    ["M9", 277.080, 132.000],
    ["M9", 265.080, 168.000],
    ["M9", 265.080, 174.000],
    ["M9", 265.080, 180.000],
    ["M9", 271.080, 168.000],
    ["M9", 271.080, 174.000],
    ["M9", 271.080, 180.000],
    ["M9", 277.080, 168.000],
    ["M9", 277.080, 174.000],
    ["M9", 277.080, 180.000],
    ["M9", 265.080, 216.000],
    ["M9", 265.080, 222.000],
    ["M9", 265.080, 228.000],
    ["M9", 271.080, 216.000],
    ["M9", 271.080, 222.000],
    ["M9", 271.080, 228.000],
    ["M9", 277.080, 216.000],
    ["M9", 277.080, 222.000],
    ["M9", 277.080, 228.000],
    ["M9", 313.080, 24.000],
    ["M9", 313.080, 30.000],
    ["M9", 313.080, 36.000],
    ["M9", 319.080, 24.000],
    ["M9", 319.080, 30.000],
    ["M9", 319.080, 36.000],
    ["M9", 325.080, 24.000],
    ["M9", 325.080, 30.000],
    ["M9", 325.080, 36.000],
    ["M9", 313.080, 72.000],
    ["M9", 313.080, 78.000],
    ["M9", 313.080, 84.000],
    ["M9", 319.080, 72.000],
    ["M9", 319.080, 78.000],
    ["M9", 319.080, 84.000],
    ["M9", 325.080, 72.000],
    ["M9", 325.080, 78.000],
    ["M9", 325.080, 84.000],
    ["M9", 313.080, 120.000],
    ["M9", 313.080, 126.000],
    ["M9", 313.080, 132.000],
    ["M9", 319.080, 120.000],
    ["M9", 319.080, 126.000],
    ["M9", 319.080, 132.000],
    ["M9", 325.080, 120.000],
    ["M9", 325.080, 126.000],
    ["M9", 325.080, 132.000],
    ["M9", 313.080, 168.000],
    ["M9", 313.080, 174.000],
    ["M9", 313.080, 180.000],
    ["M9", 319.080, 168.000],
    ["M9", 319.080, 174.000],
    ["M9", 319.080, 180.000],
    ["M9", 325.080, 168.000],
    ["M9", 325.080, 174.000],
    ["M9", 325.080, 180.000],
    ["M9", 313.080, 216.000],
    ["M9", 313.080, 222.000],
    ["M9", 313.080, 228.000],
    ["M9", 319.080, 216.000],
    ["M9", 319.080, 222.000],
    ["M9", 319.080, 228.000],
    ["M9", 325.080, 216.000],
    ["M9", 325.080, 222.000],
    ["M9", 325.080, 228.000],
    ["M9", 361.080, 24.000],
    ["M9", 361.080, 30.000],
    ["M9", 361.080, 36.000],
    ["M9", 367.080, 24.000],
    ["M9", 367.080, 30.000],
    ["M9", 367.080, 36.000],
    ["M9", 373.080, 24.000],
    ["M9", 373.080, 30.000],
    ["M9", 373.080, 36.000],
    ["M9", 361.080, 72.000],
    ["M9", 361.080, 78.000],
    ["M9", 361.080, 84.000],
    ["M9", 367.080, 72.000],
    ["M9", 367.080, 78.000],
    ["M9", 367.080, 84.000],
    ["M9", 373.080, 72.000],
    ["M9", 373.080, 78.000],
    ["M9", 373.080, 84.000],
    ["M9", 361.080, 120.000],
    ["M9", 361.080, 126.000],
    ["M9", 361.080, 132.000],
    ["M9", 367.080, 120.000],
    ["M9", 367.080, 126.000],
    ["M9", 367.080, 132.000],
    ["M9", 373.080, 120.000],
    ["M9", 373.080, 126.000],
    ["M9", 373.080, 132.000],
    ["M9", 361.080, 168.000],
    ["M9", 361.080, 174.000],
    ["M9", 361.080, 180.000],
    ["M9", 367.080, 168.000],
    ["M9", 367.080, 174.000],
    ["M9", 367.080, 180.000],
    ["M9", 373.080, 168.000],
    ["M9", 373.080, 174.000],
    ["M9", 373.080, 180.000],
    ["M9", 361.080, 216.000],
    ["M9", 361.080, 222.000],
    ["M9", 361.080, 228.000],
    ["M9", 367.080, 216.000],
    ["M9", 367.080, 222.000],
    ["M9", 367.080, 228.000],
    ["M9", 373.080, 216.000],
    ["M9", 373.080, 222.000],
    ["M9", 373.080, 228.000],
    ["M9", 409.080, 24.000],
    ["M9", 409.080, 30.000],
    ["M9", 409.080, 36.000],
    ["M9", 415.080, 24.000],
    ["M9", 415.080, 30.000],
    ["M9", 415.080, 36.000],
    ["M9", 421.080, 24.000],
    ["M9", 421.080, 30.000],
    ["M9", 421.080, 36.000],
    ["M9", 409.080, 72.000],
    ["M9", 409.080, 78.000],
    ["M9", 409.080, 84.000],
    ["M9", 415.080, 72.000],
    ["M9", 415.080, 78.000],
    ["M9", 415.080, 84.000],
    ["M9", 421.080, 72.000],
    ["M9", 421.080, 78.000],
    ["M9", 421.080, 84.000],
    ["M9", 409.080, 120.000],
    ["M9", 409.080, 126.000],
    ["M9", 409.080, 132.000],
    ["M9", 415.080, 120.000],
    ["M9", 415.080, 126.000],
    ["M9", 415.080, 132.000],
    ["M9", 421.080, 120.000],
    ["M9", 421.080, 126.000],
    ["M9", 421.080, 132.000],
    ["M9", 409.080, 168.000],
    ["M9", 409.080, 174.000],
    ["M9", 409.080, 180.000],
    ["M9", 415.080, 168.000],
    ["M9", 415.080, 174.000],
    ["M9", 415.080, 180.000],
    ["M9", 421.080, 168.000],
    ["M9", 421.080, 174.000],
    ["M9", 421.080, 180.000],
    ["M9", 409.080, 216.000],
    ["M9", 409.080, 222.000],
    ["M9", 409.080, 228.000],
    ["M9", 415.080, 216.000],
    ["M9", 415.080, 222.000],
    ["M9", 415.080, 228.000],
    ["M9", 421.080, 216.000],
    ["M9", 421.080, 222.000],
    ["M9", 421.080, 228.000],
]
