..
   ===========================================================================
   runs.rst - table of implementation runs
   ===========================================================================

#################################
Flegetonte-MJU Run Table
#################################

Each row is one run of the flow in build/, at SS with 5% OCV, 25 ps setup
uncertainty and scan flops in place. Placement figures use ideal clocks, so
hold is only an estimate before the clock tree. The DRC column counts the
detailed router's violations at its end, for runs that routed in detail. The commit is the last one before
the run started; runs made from a working tree with changes not yet committed
say so.

=====  ==========  ========  =====================  ========  ==========  =========  ========  ======  ========
Run    Level       Stage     Commit                 WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC     Cells
=====  ==========  ========  =====================  ========  ==========  =========  ========  ======  ========
P1     mju_slice   place     ``f266611`` + changes  -2,087.7  -68,874.5   -13.1      n/a       n/a     27,859
P2     mju_ingest  place     ``a134e21`` + changes  -551.1    -491,977.1  -6.9       n/a       n/a     34,153
P3     mju_ingest  place     ``6b15638`` + changes  -195.6    -138,789.8  -5.2       n/a       n/a     33,944
P4     mju_slice   place     ``0f43430`` + changes  0.0       0.0         -12.9      n/a       n/a     28,259
P5     mju_ingest  place     ``4b4c825`` + changes  -0.1      -0.1        -2.3       n/a       n/a     34,802
P6     mju         place     ``6c07d33`` + changes  +16.6     0.0         +5.6       n/a       n/a     15,722
C1     mju_slice   gpl (CI)  ``6c07d33``            n/a       n/a         n/a        n/a       n/a     n/a
C2     all         CI        ``a81af73``            n/a       n/a         n/a        n/a       n/a     n/a
R1     mju_slice   place     ``3a9956a``            0.0       0.0         -12.9      n/a       n/a     28,259
R2     mju_ingest  place     ``3a9956a``            -2.7      -2.7        -2.3       n/a       n/a     34,479
R3     mju         place     ``3a9956a``            -35.8     -87.8       +7.0       n/a       n/a     16,716
F1     flat        place     ``bc1db52``            -6.8      -12.6       -12.9      n/a       n/a     188,223
T1     mju_slice   cts       ``28b5123`` + changes  n/a       n/a         -73.8      n/a       n/a     stopped
T4     mju_slice   cts       ``944a09b``            -61.9     -4,599.2    -1.1       n/a       n/a     n/a
T6     mju_ingest  cts       ``944a09b``            -27.5     -60.0       +4.9       n/a       n/a     n/a
T7     mju_slice   cts       ``bd91c4a``            -25.4     -25.4       +4.5       n/a       n/a     n/a
G1     mju_ingest  grt       ``fcf9dc1``            -33.8     -41.7       +5.0       0         n/a     n/a
D1     mju_ingest  route     ``e99f70f``            n/a       n/a         n/a        n/a       failed  n/a
G3     mju_slice   grt       ``bd91c4a``            n/a       n/a         n/a        stopped   n/a     n/a
G4     mju_slice   grt (2)   ``bd91c4a``            n/a       n/a         n/a        28,502    n/a     n/a
G6     mju_slice   grt (2)   ``b333011``            n/a       n/a         n/a        3,619     n/a     n/a
P8     mju_slice   place     ``b333011``            -19.1     -19.1       n/a        n/a       n/a     n/a
P9     mju_ingest  place     ``30594ae``            +3.0      0.0         n/a        n/a       n/a     n/a
G7     mju_ingest  grt       ``30594ae``            -23.9     -77.8       +4.2       0         n/a     n/a
P10    mju_slice   place     ``5039823``            -13.2     -13.2       -13.4      n/a       n/a     27,941
P11    mju_ingest  place     ``5039823``            +0.2      0.0         -2.3       n/a       n/a     34,355
T9     mju_slice   cts       ``5039823``            -30.1     -81.1       +3.6       n/a       n/a     n/a
T10    mju_ingest  cts       ``5039823``            -27.5     -89.9       +4.9       n/a       n/a     n/a
D2     mju_ingest  route     ``30594ae``            n/a       n/a         n/a        n/a       failed  n/a
G8     mju_ingest  grt       ``5039823``            -27.2     -111.7      +5.1       0         n/a     n/a
G9     mju_slice   grt       ``5039823``            n/a       n/a         n/a        stopped   n/a     n/a
C3     all         CI        ``5039823``            n/a       n/a         n/a        n/a       n/a     n/a
C4     all         CI        ``f55c24f``            n/a       n/a         n/a        n/a       n/a     n/a
F2     flat        cts       ``7585f16``            -84.4     -5,531.5    -80.4      n/a       n/a     215,364
K1     mju         place     ``524d3ab`` + changes  -4.6      -28.9       n/a        n/a       n/a     16,297
K2     mju         place     ``ddd9f93`` + changes  +21.6     0.0         n/a        n/a       n/a     n/a
K3     mju         cts, grt  ``ddd9f93`` + changes  -25.3     -599.8      -57.0      GRT-0232  n/a     n/a
K4     mju         place     ``ff1f950`` + changes  -1.3      -1.3        n/a        n/a       n/a     15,677
K5     mju         cts       ``ff1f950`` + changes  -42.3     -282.3      -43.1      n/a       n/a     n/a
K6     mju         grt       ``ff1f950`` + changes  n/a       n/a         n/a        1,159     n/a     n/a
G10a   mju_slice   grt (15)  ``49aaf15`` + changes  n/a       n/a         n/a        3,275     n/a     n/a
G10b   mju_slice   grt (15)  ``49aaf15`` + changes  n/a       n/a         n/a        867       n/a     n/a
G10c   mju_slice   grt (15)  ``49aaf15`` + changes  n/a       n/a         n/a        6         n/a     n/a
T11    mju_slice   cts       ``49aaf15`` + changes  -38.8     -296.0      -1.4       n/a       n/a     n/a
G11    mju_slice   grt       ``49aaf15`` + changes  n/a       n/a         n/a        stopped   n/a     n/a
P12    mju_slice   place     ``49aaf15`` + changes  -29.1     -64.0       n/a        n/a       n/a     n/a
T12    mju_slice   cts       ``49aaf15`` + changes  -39.8     -1,338.3    +1.5       n/a       n/a     n/a
D3     mju_ingest  route     ``5039823``            -12.0     n/a         -14.3      0         0       n/a
E1     mju_ingest  eco       ``7b3011e``            n/a       n/a         n/a        n/a       failed  n/a
E2     mju_ingest  eco       ``49aaf15`` + changes  n/a       n/a         n/a        n/a       n/a     n/a
K7     mju         grt       ``b2da41e`` + changes  n/a       n/a         n/a        GRT-0232  n/a     n/a
K8     mju         cts       ``b2da41e`` + changes  n/a       n/a         -144.1     n/a       n/a     n/a
K9     mju         cts       ``49aaf15`` + changes  n/a       n/a         -144.1     n/a       n/a     n/a
K10    mju         cts       ``aff4ba8`` + changes  -1.1      n/a         +4.7       n/a       n/a     n/a
T13    mju_slice   cts       ``b42ca44``            -39.8     -1,338.3    +1.5       n/a       n/a     n/a
G13    mju_slice   grt       ``b42ca44``            n/a       n/a         n/a        422       n/a     n/a
K11    mju         grt       ``b5805cd`` + changes  -306.5    n/a         -139.4     0         n/a     n/a
D4     mju_ingest  route     ``9a58334``            n/a       n/a         n/a        0         n/a     n/a
T14    mju_ingest  cts       ``efee224``            -14.3     -50.0       +6.4       n/a       n/a     n/a
D5     mju_ingest  route     ``efee224``            -9.7      -80.1       +6.9       0         0       n/a
K12    mju         route     ``efee224``            -275.9    -2,974.5    -150.0     0         0       n/a
D6     mju_slice   route     ``4d99b58``            -559.8    n/a         -50.6      422       0       n/a
D7     mju_slice   route     ``ffe6c89``            -559.7    n/a         -78.3      422       0       n/a
D8     mju_slice   route     ``8a11627``            -559.7    n/a         -78.3      422       0       n/a
D9     mju_ingest  eco       ``8911cd0``            -4.0      n/a         +6.8       0         0       n/a
K15    mju         route     ``8911cd0``            -208.1    n/a         -194.6     0         0       n/a
F3     flat        route     ``510d362`` + changes  -559.7    -289,208.1  -194.6     n/a       n/a     192,638
T15    mju_slice   cts       ``194666e`` + changes  -14.4     -34.8       +4.3       n/a       n/a     n/a
G14    mju_slice   grt       ``194666e`` + changes  n/a       n/a         n/a        0         n/a     n/a
G15    mju_slice   grt       ``194666e`` + changes  -27.2     -27.2       +1.2       0         n/a     n/a
G16    mju_ingest  grt       ``194666e`` + changes  -45.0     -123.0      +2.1       0         n/a     n/a
K16    mju         place     ``b242b4a`` + changes  +4.6      0.0         n/a        n/a       n/a     n/a
D10    mju_slice   eco       ``fe23726``            -97.0     n/a         +4.2       0         0       n/a
D11    mju_ingest  eco       ``ac91ab6``            +9.6      n/a         +7.0       0         0       n/a
K17    mju         cts       ``5eee5d2`` + changes  -24.3     -477.9      +5.0       n/a       n/a     n/a
K18    mju         grt       ``5eee5d2`` + changes  -12.0     -228.8      +2.2       stopped   n/a     n/a
K19    mju         grt       ``5eee5d2`` + changes  -2.5      -6.9        +4.7       3,593     n/a     n/a
K20    mju         grt       ``5eee5d2`` + changes  -2.5      -6.9        +4.7       3,353     n/a     n/a
K21    mju         grt       ``5eee5d2`` + changes  -13.8     -41.7       +3.1       3,776     n/a     n/a
D12    mju_slice   eco       ``a0b3a32``            +2.6      n/a         +5.1       0         0       n/a
D13    mju_ingest  eco       ``1fdaf4d``            +10.2     n/a         +6.8       0         0       n/a
D14    mju_slice   eco       ``1fdaf4d`` + changes  -4.9      n/a         +5.0       0         0       n/a
D12b   mju_slice   eco       ``5473a89``            +3.6      n/a         +5.1       0         0       n/a
K22    mju         cts       ``5c04a09`` + changes  -10.5     -120.1      +4.8       1,823     n/a     n/a
K23    mju         cts       ``5c04a09`` + changes  -14.5     -82.1       +5.2       308       n/a     n/a
K24    mju         grt       ``5c04a09`` + changes  -16.9     -573.3      -2.6       0         n/a     n/a
K24c   mju         route     ``5c04a09`` + changes  -112.1    -16,516.5   -4.3       0         25,269  n/a
K25    mju         route     ``0581001``            -55.8     -5,571.3    +1.6       0         1       n/a
K25e   mju         eco       ``0581001`` + changes  -21.4     -384.0      +1.7       0         1       18,349
F4     flat        route     ``72b9e71``            -109.2    -6,410.7    -21.5      n/a       n/a     195,781
F5     flat        eco       ``f836b24``            -102.3    -1,167.6    -21.4      n/a       n/a     n/a
D15    mju_slice   eco       ``0581001``            +1.2      n/a         +5.0       0         0       n/a
D16    mju_ingest  eco       ``0581001``            +10.1     n/a         +7.1       0         0       n/a
K26a   mju         grt       ``53fc17f``            -37.5     -52.9       +4.9       0         n/a     n/a
K26b   mju         grt       ``5af9a18``            +12.9     0.0         +5.1       0         n/a     n/a
K26b   mju         route     ``5af9a18``            n/a       n/a         n/a        0         5       n/a
K27    mju         grt       ``6578dac``            +25.6     0.0         +5.0       0         n/a     n/a
K27    mju         route     ``6578dac``            -50.8     n/a         -0.1       0         0       n/a
K27    mju         eco       ``6578dac``            -121.0    n/a         +2.0       0         n/a     n/a
K27b   mju         grt       ``e06238d`` (code)     +20.7     0.0         +2.5       0         n/a     n/a
K27b   mju         route     ``e06238d`` (code)     -49.1     n/a         -16.6      0         0       n/a
K27b   mju         eco       ``e06238d`` (code)     -57.0     -6,089.0    0.0        0         0       n/a
F6     flat        eco       ``e06238d`` (code)     -57.0     -6,089.3    0.0        n/a       n/a     197,553
K27c   mju         eco       ``ec28212`` + stamps   -29.7     n/a         +1.1       0         0       n/a
D17    mju_slice   eco       ``186c722``            +1.8      n/a         +5.1       0         0       n/a
D18    mju_ingest  eco       ``186c722``            +10.4     n/a         +7.2       0         0       n/a
K28    mju         grt       ``475e978``            +30.8     0.0         +5.1       0         n/a     n/a
K28    mju         route     ``475e978``            -32.6     n/a         -7.7       0         0       n/a
K28    mju         eco       ``475e978``            -32.1     n/a         +1.3       0         10      n/a
K28r1  mju         eco       ``475e978`` + resume   +0.6      n/a         +3.1       0         0       n/a
F6b    flat        eco       ``3be4212``            -57.0     -6,089.3    0.0        n/a       n/a     197,553
K29    mju         grt       ``5ad50d8``            +21.3     0.0         +5.0       0         n/a     n/a
K29    mju         route     ``5ad50d8``            -29.9     n/a         -9.4       0         0       n/a
K29b   mju         eco       ``cf0e4e0`` + K29      -66.3     n/a         -1.9       0         0       n/a
K30    mju         grt       ``21ab0b0``            +23.8     0.0         +5.0       0         n/a     n/a
K30    mju         route     ``21ab0b0``            -38.7     n/a         -22.8      0         0       n/a
K30    mju         eco       ``21ab0b0``            -70.0     -6,397.6    -0.2       0         0       n/a
D19    mju_slice   eco       ``23b58f7``            +1.8      n/a         +5.1       0         0       n/a
D20    mju_ingest  eco       ``23b58f7``            +10.4     n/a         +7.2       0         0       n/a
K31    mju         grt       ``23b58f7``            +29.4     0.0         +5.1       0         n/a     n/a
K31    mju         route     ``23b58f7``            -34.0     n/a         -19.1      0         0       n/a
K31    mju         eco       ``23b58f7``            -27.1     n/a         +1.7       0         0       n/a
F7     flat        eco       ``23b58f7``            -27.1     -1,707.3    +0.8       n/a       n/a     197,794
D21    mju_slice   grt       ``089b287``            n/a       n/a         n/a        0         n/a     n/a
D22    mju_slice   grt       ``7ffdd90``            n/a       n/a         n/a        300       n/a     n/a
D23    mju_ingest  grt       ``089b287``            -34.5     n/a         -3.4       0         n/a     n/a
D23    mju_ingest  route     ``089b287``            -34.9     n/a         +3.2       0         0       n/a
D23    mju_ingest  eco       ``089b287``            -80.6     n/a         +3.8       0         n/a     n/a
D24    mju_slice   grt       ``14e2b84``            n/a       n/a         n/a        n/a       n/a     n/a
T17    mju_ingest  grt       ``14e2b84`` + changes  +0.3      n/a         +3.8       0         n/a     n/a
D25    mju_slice   grt       ``304242b``            n/a       n/a         n/a        n/a       n/a     n/a
T17    mju_ingest  route     ``14e2b84`` + changes  -23.7     n/a         +5.1       0         n/a     n/a
T18    mju_slice   grt       ``06175ab`` + changes  n/a       n/a         n/a        n/a       n/a     n/a
T19    mju_slice   grt       ``06175ab`` + changes  n/a       n/a         n/a        0         n/a     n/a
D26    mju_slice   grt       ``57248eb``            -7.7      n/a         -56.2      0         n/a     n/a
D26    mju_slice   route     ``57248eb``            -186.9    -20,680.1   -120.4     0         0       n/a
D27    mju_slice   grt       ``57248eb`` + changes  -228.3    n/a         -56.7      441       n/a     n/a
D28    mju_ingest  grt       ``57248eb``            +0.3      n/a         +3.8       0         n/a     n/a
D28    mju_ingest  route     ``57248eb``            -23.7     n/a         +5.1       0         0       n/a
D28    mju_ingest  eco       ``57248eb``            -35.6     n/a         +3.9       0         0       n/a
K32    mju         cts       ``57248eb``            +24.8     0.0         +3.0       n/a       n/a     n/a
K32    mju         grt       ``57248eb``            +30.9     0.0         +5.0       0         n/a     n/a
T20    mju_slice   grt       ``233332a`` + changes  -15.8     n/a         -5.2       2,424     n/a     n/a
D28b   mju_ingest  eco       ``91eb6ce``            +4.4      n/a         +3.0       0         0       n/a
D28c   mju_ingest  eco       ``be7c5d5`` + resume   +6.5      n/a         +5.2       0         0       n/a
D29    mju_slice   cts       ``be7c5d5`` + changes  -27.1     n/a         +4.6       n/a       n/a     n/a
D29    mju_slice   grt       ``be7c5d5`` + changes  -30.7     n/a         +5.0       0         n/a     n/a
D29    mju_slice   route     ``be7c5d5`` + changes  -74.7     n/a         -9.4       0         0       n/a
D29    mju_slice   eco       ``be7c5d5`` + changes  -83.4     n/a         +4.6       0         0       n/a
T21    mju_slice   grt       ``be7c5d5`` + changes  -37.2     n/a         -10.1      0         n/a     n/a
D30    mju_slice   cts       ``7a7ba6b`` + changes  -7.7      n/a         +4.9       n/a       n/a     n/a
D30    mju_slice   grt       ``7a7ba6b`` + changes  -5.3      n/a         -13.4      0         n/a     n/a
D30    mju_slice   route     ``7a7ba6b`` + changes  -109.9    n/a         -5.3       0         0       n/a
D30    mju_slice   eco       ``7a7ba6b`` + changes  -25.1     n/a         +2.6       0         0       n/a
D31    mju_slice   grt       ``8e8dd7c`` + changes  +5.2      n/a         +5.1       0         n/a     n/a
D31    mju_slice   route     ``8e8dd7c`` + changes  -46.9     n/a         -0.5       0         0       n/a
D31    mju_slice   eco       ``8e8dd7c`` + changes  -36.5     n/a         +4.6       0         0       n/a
T22    mju_slice   eco       ``bf63781`` + changes  -23.2     n/a         +5.1       0         0       n/a
K33    mju         cts       ``32fd1b7``            +1.7      0.0         +3.1       n/a       n/a     n/a
K33    mju         grt       ``32fd1b7``            +31.2     0.0         +2.4       0         n/a     n/a
D31e   mju_slice   eco       ``c65da6d``            -29.2     n/a         +2.0       0         0       n/a
D32    mju_slice   cts       ``c65da6d`` + changes  -3.9      n/a         +4.4       n/a       n/a     n/a
D32    mju_slice   grt       ``c65da6d`` + changes  -6.9      n/a         +5.1       0         n/a     n/a
D31f   mju_slice   eco       ``b2c3e7b``            +15.3     n/a         +5.1       0         0       n/a
K34    mju         cts       ``c65da6d``            +2.4      0.0         +4.3       n/a       n/a     n/a
K34    mju         grt       ``c65da6d``            +26.9     0.0         +5.0       0         n/a     n/a
K34    mju         route     ``c65da6d``            -6.9      n/a         -4.0       0         0       n/a
K35    mju         cts       ``b2c3e7b``            +2.4      0.0         +4.3       n/a       n/a     n/a
K35    mju         grt       ``b2c3e7b``            +28.9     0.0         +5.0       0         n/a     n/a
K35    mju         route     ``b2c3e7b``            -3.4      n/a         -2.5       0         0       n/a
K35    mju         eco       ``b2c3e7b``            +4.1      n/a         +2.0       0         0       n/a
K36    mju         eco       ``16fe10e`` + changes  +0.5      n/a         -1.3       0         0       n/a
K36b   mju         eco       ``16fe10e`` + changes  +0.7      n/a         +2.0       0         0       n/a
K37    mju         route     ``b4200d8``            -3.4      n/a         -2.5       0         0       n/a
K37    mju         eco       ``b4200d8``            +0.7      n/a         +2.0       0         0       n/a
D33    mju_slice   route     ``f065eb6``            -46.9     n/a         -0.5       0         0       n/a
D33    mju_slice   eco       ``f065eb6``            +15.3     n/a         +5.1       0         0       n/a
D34    mju_ingest  route     ``f065eb6``            -23.7     n/a         +5.1       0         0       n/a
D34    mju_ingest  eco       ``f065eb6``            +6.5      n/a         +5.2       0         0       n/a
K38    mju         route     ``f065eb6``            -3.4      n/a         -2.5       0         0       n/a
K38    mju         eco       ``f065eb6``            +0.7      n/a         +2.0       0         0       n/a
=====  ==========  ========  =====================  ========  ==========  =========  ========  ======  ========

Cell area at placement was 5,916 um2 (P4), 5,522 um2 (P5) and 2,987 um2 of
the top's own cells (P6). The SLVT share was 7.9% (P4), 11.1% (P5) and 6.1%
(P6), against the ceiling of 35%. Run C2 is the whole of ``make ci`` on a clean checkout with an empty HOME,
13 checks passed and none failed in about 26 minutes. Run C1 is the CI lane of a clean checkout,
which placed the slice globally in 1,040 s on a loaded machine and passed the
floorplan, stage, scan shift and early sign-off checks.

Runs R1 to R3 rebuilt every level from a clean checkout of ``3a9956a`` with
``make slice-place``, ``make ingest-place`` and ``make mju-place``, so they
are the reference figures of this state. The layout pictures in runs/images/
are drawn by flow/scripts/layout_image.py from their placed databases.

The bench's coverage at ``128dbc5`` is 99.68% of lines and 99.27% of
branches at the top, 99.12% and 99.13% in the slice and 100% and 99.21% in
the ingest, and its mutant score is 27 of 30 and 19 of 20 in control
(runs/coverage.rst). The function lane of CI with coverage took 6 min 31 s.

Runs F1 and F2 time the assembled unit flat with placement-estimated
parasitics, F1 from the placed levels with ideal clocks and F2 from the
levels after the clock tree with clocks propagated. Their hold figures are
at FF (runs/own_checks.rst).

Runs P10, P11, T9 and T10 are the partitions with the bank pairs back to
back in the slice, the register file keep-outs in the ingest and every SRAM
on the M4 track grid, the state of ``5039823``. Their global and detailed
routes had not finished when this table was written. Run D2 stopped like D1, with DRT-0255 on the same 14 nets at the register
files' pin edge, although the keep-outs were in place. Those pins stood
32 nm off the M4 track grid. From ``5039823`` every SRAM is placed so that
its pins lie on the tracks, and the ingest's next detailed route (D3) passed
its first round's 70% point with no DRT-0255 when this table was written.
Run G9, the slice with its pairs back to back, did not converge either: it
dropped the non-default rule of two clock nets and was stopped in its third
set of 30 extra rounds. Run C3 is ``make ci``
in a clean clone of ``5039823`` with an empty HOME: 13 passed, 0 failed, in
22 minutes. Run C4 repeated it at ``f55c24f``, after the top's and the
documents' last changes: 13 passed, 0 failed, in 20 minutes.

Runs T1 to T7 are the clock tree stage of the partitions (runs/clock_tree.rst).
Runs G3 to G6 are the global routes of the slice, where "grt (2)" is a
global route of two rounds only that measures the overflow
(runs/slice_congestion.rst). Run D1 is the ingest's first detailed route,
which stopped with DRT-0255 at the register file pins, and which the
ingest's pin keep-outs of ``850d87b`` and ``30594ae`` answer. Hold figures
of the tree and route stages are at FF with the 5 ps repair margin, from the
flow's own estimate of parasitics.

Runs K1 to K6 take the top from placement to global route over views of the
partitions' ``4_cts`` databases, so their figures are estimates. K3 stopped
in global route with GRT-0232 after repair, and K6 ended with 1,159 overflow
(GRT-0116) in the ingest channel (runs/top.rst).

Runs G10a to G10c are global routes of 15 rounds on the slice's global
placement with its lane registers held beside the banks, T11 and G11 the
clock tree and global route of that placement at 202.93 um, and P12 and T12
the slice at 205.09 um (runs/slice_congestion.rst). G11 was stopped after 25
extra rounds with 1,437 units of overflow over bank 2. Run D3, the ingest's
detailed route of ``5039823``, ended with no violation after 1 h 18 min on 8
threads; its setup and hold are from the ECO stage's own extraction
(OpenRCX, both corners), at SS and FF. The ECO stage then crashed in
repair_timing's buffer removal (E1, signal 11), and with buffer removal left
out its detailed route stood at 817,716 violations at 70% of its first round
and was stopped (E2). The stage now keeps the routed database unless
ECO_REPAIR=1. Runs K7 to K9 are the top over views from the partitions'
``4_cts`` databases: K7 stopped after repair with GRT-0232 on scan nets over
``u_slice1``, K8 and K9 stopped in the tree's hold repair with RSZ-0060
after 4,694 buffers (runs/top.rst).

Runs T14, D5, K12, D6 and D7 are the first full pass of every level to GDS
(runs/full_pass.rst). The D5 and D7 figures come from the ECO stage's
extraction and K12's from the top's final report. D6 is the slice whose bank
clocks had taken a gated clock, and D7 the slice after that fix. The top's
rebuild over the views of the routed partitions (K14) met +0.2 ps setup and
+5.0 ps hold at its clock tree stage and was in detailed routing when this
table was written.

Runs D8, D9 and K15 are the second full pass, rebuilt in an empty build
folder, and S3, S4 and S5 their whole sign-off runs (runs/second_pass.rst).
D8 and D9 figures come from the ECO stage's extraction (D9 after its
repair), K15's from the same stage's measurement with the repair off. F3 is
flat timing of those three levels from the sign-off runs' netlists and
extractions; its changes are the extraction file names of
scripts/flat_timing, committed after the run.

Runs T15 to D11 are the third pass, with the slice at 108 um and the ingest
at 228 um (runs/slice_floorplan.rst, runs/third_pass.rst). D10's figures
before its ECO repair were -51.2 ps setup and -14.0 ps hold, D11's -3.2 ps
and +7.1 ps, each by the ECO stage's extraction. K16 is the top's placement
over views of the two partitions' placed databases, a trial of the new
outline, and no top was routed over them.

Runs D12 and D13 are the fourth pass, rebuilt from the floorplan with the
clock leaf repair, the slice's output registers at their pins, its repair
margins and the ECO stage's repair rounds (runs/fourth_pass.rst). D12's
figures are the ECO stage's extraction after its second round; before its
ECO it stood at -32.5 ps and -3.4 ps. K17 to K21 took the top to its tree
stage and global route over the new partitions, and their WNS, TNS and hold
are the tree stage's (runs/top_outline.rst).

Runs D13, D14 and D12b are the fifth pass (runs/fifth_pass.rst). D13 is
the ingest after its third ECO round, which sign-off run S9 passed. D14
rebuilt the slice with its port registers on clock buffers of their own,
from a worktree of ``1fdaf4d`` with the shift budget of ``702c4e7``. D12b is
D12 after a third and a fourth ECO round and the ECO stage's swaps, judged
by sign-off run S10. Their figures are the ECO stage's extraction. D12b's
was read with the constraints taken again after the extraction
(``5b2e6ec``), as sign-off reads them, and D13's and D14's before that.

Runs K22 to K24 took the top to global route with no overflow, each bus
along a channel of its own (runs/top_route.rst). Their WNS, TNS and hold
are the tree stage's, K24's the global route stage's; K22's overflow comes
from a global route of its tree stage outside the stage. K24c is a detailed
route of K24 stopped after two rounds, whose final report reads a database
with the violations that remain, so its figures are estimates.

K25 rebuilt the top from ``0581001`` over the views of D12b and D13, with
the east column's cells spread across its rows in both directions before
legalization, and routed it to one violation. K25e is K25 after one ECO
repair round and the stage's swaps, made with the settings of ``72b9e71``
on a copy of K25's results. Their figures are the final report's. Run F4
timed K25's sign-off layout flat with the partitions' sign-off runs S10 and
S9, and F5 that of K25e. D15 and D16 rebuilt the slice and the ingest from a clean clone of
``0581001``, and their figures are the ECO stage's; their sign-off runs S14
and S15 pass (runs/clean_rebuild.rst).

K26a and K26b are the top in clones of the commits named, over views
written again from D15 and D16 with their wires (runs/top_closure.rst).
Their figures are the global route stage's, after its repairs. K26b's
detailed route was stopped at round 57 with 5 violations and wrote no
database. K27 and K27b are the top in clones, K27 at ``6578dac`` and K27b
from a branch commit with the code of ``e06238d`` (the column spread) and
without its comment; their route rows are the routed extraction before the
ECO, their eco rows the ECO stage's result, and K27b's eco row is sign-off
S16's (runs/top_closure.rst, section 7). Run F6 timed S16 flat with S14
and S15 in K27b's clone; its hold figure is
the worst of the FF sessions (doc/budgets.rst). K27c is K27b's routed
database through the ECO stage of ``ec28212`` in two rounds, in K27b's
clone with its stage stamps rewritten (runs/top_closure.rst, section 8);
its figures are the stage's own extraction after the threshold swaps.
D17 is D15's ECO and final stages run again under the ECO of ``5bf5f75``
(threshold swaps keep their wires) in D15's clone at ``186c722``, and
D18 likewise D16's; their sign-off runs S18 and S19 pass
(runs/clean_rebuild.rst, section 4). K28 is the top from synthesis in a clone of
``475e978`` over the views of D15 and D16 (the slice's views of D17 from
its ECO stage on), with useful skew at the tree stage and two ECO rounds;
its eco row is the second round's extraction, with the router's 10
violations left. K28r1 is K28's first round resumed with no further round
and taken through the threshold swaps and the final stage
(runs/top_closure.rst, section 9). F6b is F6's layouts timed flat again
with the budget figures of ``3be4212`` (doc/integration.rst, section
9.2); its hold figure is the worst of the FF sessions, and every
budget row passes. K29 is the top from synthesis in a clone of
``5ad50d8`` over the slice's views of D17 and the ingest's of D16; its
ECO stage stopped at the hold repair's buffer limit, and K29b is that
stage run again at ``cf0e4e0`` on K29's routed database, its figures
the stage's extraction after the threshold swaps (runs/top_closure.rst,
section 10). K30 is K29's clone from the tree stage on at ``21ab0b0``,
which puts hold delay on branches with setup room ahead of the stock hold
repair; the trial was taken back (runs/top_closure.rst, section 11).
D19, D20 and K31 are the levels of the release run, one ``make signoff``
in a clean clone of ``23b58f7`` (runs/release_1_0.rst), and F7 its flat
timing on their sign-off runs S21, S22 and S23.
D21 to D25, T17 and T18 are the layout pass of the four defects of release 1.0
(runs/defect_pass.rst). D21 and D22 were stopped in the incremental route
of their global route stage, D22 with its first route's overflow; D24 and
D25 stopped with EST-0005. D23's grt row is the estimate after the stage's repair, and
its eco row the extraction after the first repair round, whose second round
stopped with RSZ-0074. T17 is D23's tree stage and global route again with
the clock nets and their estimate on M4, given on the command line, and
its route row the ECO stage's extraction before repair. T18 is D21's global
route stage with a 20 ps setup margin in its repair, stopped at the end of
the session in the incremental route after that repair.

T19, D26 to D28, D28b, K32 and T20 are the second set of runs of that pass
(runs/defect_pass.rst, sections 5 to 8). T19 was stopped after the timing
repair of its global route stage, which D26 repeats. D26's grt row is the
estimate after the stage's timing repair and its route row the ECO stage's
extraction before repair, with its setup TNS read on that extraction; its ECO
was stopped. D27 stopped with EST-0005 at the end of its global route
stage, and its row is the estimate after the timing repair, with the
overflow of the route after it. D28's eco row is the extraction after its
first repair round; its second round stopped with RSZ-0074. K32 is the
top over the tree-stage views of D26 and D28. T20 is D26 with its clock
nets routed from M4, given on the make command line in a clone; its row is
the estimate after the timing repair, with the overflow of the route after
it, and the stage stopped with EST-0005. D28b is D28's routed database
through the ECO stage of ``91eb6ce``; its row is the extraction after its
first round.

D28c, D29 to D31, T21, T22 and K33 are the third set of runs of that pass
(runs/defect_pass.rst, sections 9 and 10). D28c is D28b's ECO stage
resumed at its second round; its row is the extraction after its last
round, and its final database passed the whole sign-off run S25. D29 and
D30 ran in the repository's checkout with the floorplan of ``8e8dd7c``
(D29 without the port registers held at the east edge), D29's detailed
route and ECO stage, T21 and D31 in clones. The grt rows are the estimate
after the stage's timing repair, the route rows the ECO stage's extraction
before repair, and the eco rows its extraction after the last round that
ran. D29's ECO was stopped after its first round, and T21 in its detailed
route. D31 is D30's tree with the slice's global routes given
``-critical_nets_percentage 10 -resistance_aware``. T22 is a second
round of D31's ECO stage with its incremental global route given the same
arguments; its row is the extraction after that round. K33 is the top at
``32fd1b7`` over the tree-stage views of D30 and D28.

D31e, D32, D31f, K34 and K35 are the fourth set of that pass (runs/defect_pass.rst,
sections 13 to 16). D31e and D31f are the ECO stage of the commit named on D31's
routed database, in clones; their rows are the extraction after the
threshold swaps (D31e) and after the last round (D31f, whose swaps changed
no function-mode figure). D32 is a trial of useful skew in the slice's tree
stage, from the floorplan in a clone, stopped after its global route
stage; its rows are the stages' estimates after their repairs. K34 and K35
are the top over the final views of D31e and D31f, in clones
(runs/defect_pass.rst, section 15); K34's ECO was stopped.

K36 and K36b are the fifth set (runs/defect_pass.rst, section 18): the
top's ECO stage on K35's routed database in K35's clone, with the top's
ECO hook of ``86c4543`` (K36b) and of a working copy that moved port
registers from 30 ps before the mean (K36). Their rows are the extraction
after the round and the threshold swaps. K37 is the top built from
synthesis in a clean clone over copies of D31f's and D28c's folders; its
route and final databases equal K35's and K36b's byte for byte.

D33, D34 and K38 are the levels of the release 1.1 run, one ``make signoff``
in a clean clone of ``f065eb6`` (runs/release_1_1.rst), with S31, S32 and
S33 their sign-off runs and F10 their flat timing. The route rows are the
ECO stage's extraction before repair, the eco rows its extraction after
the last round and the threshold swaps. D33's and D34's netlists, DEF and
SPEF equal D31f's and D28c's, and K38's databases equal K37's byte for
byte.

The records of the runs that decided something are runs/release_1_1.rst,
runs/defect_pass.rst,
runs/release_1_0.rst,
runs/top_closure.rst,
runs/top_route.rst,
runs/clean_rebuild.rst,
runs/fifth_pass.rst,
runs/fourth_pass.rst,
runs/top_outline.rst, runs/third_pass.rst,
runs/slice_floorplan.rst, runs/second_pass.rst, runs/partitions.rst,
runs/clock_tree.rst, runs/slice_congestion.rst,
runs/top.rst, runs/lanes.rst, runs/mutants.rst, runs/coverage.rst and
runs/own_checks.rst.
