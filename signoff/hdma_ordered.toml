# Queluz-HDMA sign-off, ordered base revision (requests ordered behind the APB reset, on the base's layout)

include = "signoff/hdma.limits.toml"
design = "build/ordered/src/design.json"

[[mode]]
name = "func"
sdc = ["constraints/hdma_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hdma_shift.sdc"]

# Committed abstract and timing models equal the rebuilt ones
[[rebuilt]]
committed = "views/ordered/*.lib"
built = "build/ordered/flow/views/hdma_*.lib"

[[rebuilt]]
committed = "views/ordered/*.lef"
built = "build/ordered/flow/views/hdma.lef"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the eight chains stitched by placement, after synthesis"

# The chip feeds each rail where its TopMetal2 straps cross the block's TopMetal1 straps
[power]
mode = "func"
workload = "test=workload"
# Feed points, written by scripts/power_sources.py from the final DEF
sources.VDD = [["TopMetal1", 61.48, 40.00], ["TopMetal1", 137.08, 40.00], ["TopMetal1", 212.68, 40.00], ["TopMetal1", 288.28, 40.00], ["TopMetal1", 363.88, 40.00], ["TopMetal1", 439.48, 40.00], ["TopMetal1", 515.08, 40.00], ["TopMetal1", 590.68, 40.00], ["TopMetal1", 666.28, 40.00], ["TopMetal1", 741.88, 40.00], ["TopMetal1", 817.48, 40.00], ["TopMetal1", 893.08, 40.00], ["TopMetal1", 968.68, 40.00], ["TopMetal1", 1044.28, 40.00], ["TopMetal1", 1119.88, 40.00], ["TopMetal1", 1195.48, 40.00], ["TopMetal1", 1271.08, 40.00], ["TopMetal1", 1346.68, 40.00], ["TopMetal1", 1422.28, 40.00], ["TopMetal1", 1497.88, 40.00], ["TopMetal1", 1573.48, 40.00], ["TopMetal1", 1649.08, 40.00], ["TopMetal1", 1724.68, 40.00], ["TopMetal1", 1800.28, 40.00], ["TopMetal1", 1875.88, 40.00], ["TopMetal1", 1951.48, 40.00], ["TopMetal1", 2027.08, 40.00], ["TopMetal1", 2102.68, 40.00], ["TopMetal1", 2178.28, 40.00], ["TopMetal1", 2253.88, 40.00], ["TopMetal1", 2329.48, 40.00], ["TopMetal1", 2405.08, 40.00], ["TopMetal1", 2480.68, 40.00], ["TopMetal1", 61.48, 190.00], ["TopMetal1", 137.08, 190.00], ["TopMetal1", 212.68, 190.00], ["TopMetal1", 288.28, 190.00], ["TopMetal1", 363.88, 190.00], ["TopMetal1", 439.48, 190.00], ["TopMetal1", 515.08, 190.00], ["TopMetal1", 590.68, 190.00], ["TopMetal1", 666.28, 190.00], ["TopMetal1", 708.44, 190.00], ["TopMetal1", 741.88, 190.00], ["TopMetal1", 817.48, 190.00], ["TopMetal1", 893.08, 190.00], ["TopMetal1", 968.68, 190.00], ["TopMetal1", 1044.28, 190.00], ["TopMetal1", 1119.88, 190.00], ["TopMetal1", 1195.48, 190.00], ["TopMetal1", 1271.08, 190.00], ["TopMetal1", 1346.68, 190.00], ["TopMetal1", 1422.28, 190.00], ["TopMetal1", 1497.88, 190.00], ["TopMetal1", 1573.48, 190.00], ["TopMetal1", 1649.08, 190.00], ["TopMetal1", 1724.68, 190.00], ["TopMetal1", 1800.28, 190.00], ["TopMetal1", 1875.88, 190.00], ["TopMetal1", 1951.48, 190.00], ["TopMetal1", 2027.08, 190.00], ["TopMetal1", 2102.68, 190.00], ["TopMetal1", 2178.28, 190.00], ["TopMetal1", 2253.88, 190.00], ["TopMetal1", 2329.48, 190.00], ["TopMetal1", 2405.08, 190.00], ["TopMetal1", 2480.68, 190.00], ["TopMetal1", 61.48, 340.00], ["TopMetal1", 137.08, 340.00], ["TopMetal1", 212.68, 340.00], ["TopMetal1", 288.28, 340.00], ["TopMetal1", 363.88, 340.00], ["TopMetal1", 439.48, 340.00], ["TopMetal1", 515.08, 340.00], ["TopMetal1", 590.68, 340.00], ["TopMetal1", 666.28, 340.00], ["TopMetal1", 708.44, 340.00], ["TopMetal1", 741.88, 340.00], ["TopMetal1", 817.48, 340.00], ["TopMetal1", 893.08, 340.00], ["TopMetal1", 968.68, 340.00], ["TopMetal1", 1044.28, 340.00], ["TopMetal1", 1119.88, 340.00], ["TopMetal1", 1195.48, 340.00], ["TopMetal1", 1271.08, 340.00], ["TopMetal1", 1346.68, 340.00], ["TopMetal1", 1422.28, 340.00], ["TopMetal1", 1497.88, 340.00], ["TopMetal1", 1573.48, 340.00], ["TopMetal1", 1649.08, 340.00], ["TopMetal1", 1724.68, 340.00], ["TopMetal1", 1800.28, 340.00], ["TopMetal1", 1875.88, 340.00], ["TopMetal1", 1951.48, 340.00], ["TopMetal1", 2027.08, 340.00], ["TopMetal1", 2102.68, 340.00], ["TopMetal1", 2178.28, 340.00], ["TopMetal1", 2253.88, 340.00], ["TopMetal1", 2329.48, 340.00], ["TopMetal1", 2405.08, 340.00], ["TopMetal1", 2480.68, 340.00], ["TopMetal1", 61.48, 490.00], ["TopMetal1", 137.08, 490.00], ["TopMetal1", 212.68, 490.00], ["TopMetal1", 288.28, 490.00], ["TopMetal1", 363.88, 490.00], ["TopMetal1", 439.48, 490.00], ["TopMetal1", 515.08, 490.00], ["TopMetal1", 590.68, 490.00], ["TopMetal1", 666.28, 490.00], ["TopMetal1", 741.88, 490.00], ["TopMetal1", 817.48, 490.00], ["TopMetal1", 893.08, 490.00], ["TopMetal1", 968.68, 490.00], ["TopMetal1", 1044.28, 490.00], ["TopMetal1", 1119.88, 490.00], ["TopMetal1", 1195.48, 490.00], ["TopMetal1", 1271.08, 490.00], ["TopMetal1", 1346.68, 490.00], ["TopMetal1", 1422.28, 490.00], ["TopMetal1", 1497.88, 490.00], ["TopMetal1", 1573.48, 490.00], ["TopMetal1", 1649.08, 490.00], ["TopMetal1", 1724.68, 490.00], ["TopMetal1", 1800.28, 490.00], ["TopMetal1", 1875.88, 490.00], ["TopMetal1", 1951.48, 490.00], ["TopMetal1", 2027.08, 490.00], ["TopMetal1", 2102.68, 490.00], ["TopMetal1", 2178.28, 490.00], ["TopMetal1", 2253.88, 490.00], ["TopMetal1", 2329.48, 490.00], ["TopMetal1", 2405.08, 490.00], ["TopMetal1", 2480.68, 490.00], ["TopMetal1", 61.48, 640.00], ["TopMetal1", 137.08, 640.00], ["TopMetal1", 212.68, 640.00], ["TopMetal1", 288.28, 640.00], ["TopMetal1", 363.88, 640.00], ["TopMetal1", 439.48, 640.00], ["TopMetal1", 515.08, 640.00], ["TopMetal1", 590.68, 640.00], ["TopMetal1", 666.28, 640.00], ["TopMetal1", 713.00, 640.00], ["TopMetal1", 741.88, 640.00], ["TopMetal1", 817.48, 640.00], ["TopMetal1", 893.08, 640.00], ["TopMetal1", 968.68, 640.00], ["TopMetal1", 1044.28, 640.00], ["TopMetal1", 1119.88, 640.00], ["TopMetal1", 1195.48, 640.00], ["TopMetal1", 1271.08, 640.00], ["TopMetal1", 1346.68, 640.00], ["TopMetal1", 1422.28, 640.00], ["TopMetal1", 1497.88, 640.00], ["TopMetal1", 1573.48, 640.00], ["TopMetal1", 1649.08, 640.00], ["TopMetal1", 1724.68, 640.00], ["TopMetal1", 1800.28, 640.00], ["TopMetal1", 1875.88, 640.00], ["TopMetal1", 1951.48, 640.00], ["TopMetal1", 2027.08, 640.00], ["TopMetal1", 2102.68, 640.00], ["TopMetal1", 2178.28, 640.00], ["TopMetal1", 2253.88, 640.00], ["TopMetal1", 2329.48, 640.00], ["TopMetal1", 2405.08, 640.00], ["TopMetal1", 2480.68, 640.00], ["TopMetal1", 61.48, 790.00], ["TopMetal1", 137.08, 790.00], ["TopMetal1", 212.68, 790.00], ["TopMetal1", 288.28, 790.00], ["TopMetal1", 363.88, 790.00], ["TopMetal1", 439.48, 790.00], ["TopMetal1", 515.08, 790.00], ["TopMetal1", 590.68, 790.00], ["TopMetal1", 666.28, 790.00], ["TopMetal1", 713.00, 790.00], ["TopMetal1", 741.88, 790.00], ["TopMetal1", 817.48, 790.00], ["TopMetal1", 893.08, 790.00], ["TopMetal1", 968.68, 790.00], ["TopMetal1", 1044.28, 790.00], ["TopMetal1", 1119.88, 790.00], ["TopMetal1", 1195.48, 790.00], ["TopMetal1", 1271.08, 790.00], ["TopMetal1", 1346.68, 790.00], ["TopMetal1", 1422.28, 790.00], ["TopMetal1", 1497.88, 790.00], ["TopMetal1", 1573.48, 790.00], ["TopMetal1", 1649.08, 790.00], ["TopMetal1", 1724.68, 790.00], ["TopMetal1", 1800.28, 790.00], ["TopMetal1", 1875.88, 790.00], ["TopMetal1", 1951.48, 790.00], ["TopMetal1", 2027.08, 790.00], ["TopMetal1", 2102.68, 790.00], ["TopMetal1", 2178.28, 790.00], ["TopMetal1", 2253.88, 790.00], ["TopMetal1", 2329.48, 790.00], ["TopMetal1", 2405.08, 790.00], ["TopMetal1", 2480.68, 790.00], ["TopMetal1", 61.48, 940.00], ["TopMetal1", 137.08, 940.00], ["TopMetal1", 212.68, 940.00], ["TopMetal1", 288.28, 940.00], ["TopMetal1", 363.88, 940.00], ["TopMetal1", 439.48, 940.00], ["TopMetal1", 515.08, 940.00], ["TopMetal1", 590.68, 940.00], ["TopMetal1", 666.28, 940.00], ["TopMetal1", 741.88, 940.00], ["TopMetal1", 817.48, 940.00], ["TopMetal1", 893.08, 940.00], ["TopMetal1", 968.68, 940.00], ["TopMetal1", 1044.28, 940.00], ["TopMetal1", 1119.88, 940.00], ["TopMetal1", 1195.48, 940.00], ["TopMetal1", 1271.08, 940.00], ["TopMetal1", 1346.68, 940.00], ["TopMetal1", 1422.28, 940.00], ["TopMetal1", 1497.88, 940.00], ["TopMetal1", 1573.48, 940.00], ["TopMetal1", 1649.08, 940.00], ["TopMetal1", 1724.68, 940.00], ["TopMetal1", 1800.28, 940.00], ["TopMetal1", 1875.88, 940.00], ["TopMetal1", 1951.48, 940.00], ["TopMetal1", 2027.08, 940.00], ["TopMetal1", 2102.68, 940.00], ["TopMetal1", 2178.28, 940.00], ["TopMetal1", 2253.88, 940.00], ["TopMetal1", 2329.48, 940.00], ["TopMetal1", 2405.08, 940.00], ["TopMetal1", 2480.68, 940.00], ["TopMetal1", 61.48, 1090.00], ["TopMetal1", 137.08, 1090.00], ["TopMetal1", 212.68, 1090.00], ["TopMetal1", 288.28, 1090.00], ["TopMetal1", 363.88, 1090.00], ["TopMetal1", 439.48, 1090.00], ["TopMetal1", 515.08, 1090.00], ["TopMetal1", 590.68, 1090.00], ["TopMetal1", 666.28, 1090.00], ["TopMetal1", 708.44, 1090.00], ["TopMetal1", 741.88, 1090.00], ["TopMetal1", 817.48, 1090.00], ["TopMetal1", 893.08, 1090.00], ["TopMetal1", 968.68, 1090.00], ["TopMetal1", 1044.28, 1090.00], ["TopMetal1", 1119.88, 1090.00], ["TopMetal1", 1195.48, 1090.00], ["TopMetal1", 1271.08, 1090.00], ["TopMetal1", 1346.68, 1090.00], ["TopMetal1", 1422.28, 1090.00], ["TopMetal1", 1497.88, 1090.00], ["TopMetal1", 1573.48, 1090.00], ["TopMetal1", 1649.08, 1090.00], ["TopMetal1", 1724.68, 1090.00], ["TopMetal1", 1800.28, 1090.00], ["TopMetal1", 1875.88, 1090.00], ["TopMetal1", 1951.48, 1090.00], ["TopMetal1", 2027.08, 1090.00], ["TopMetal1", 2102.68, 1090.00], ["TopMetal1", 2178.28, 1090.00], ["TopMetal1", 2253.88, 1090.00], ["TopMetal1", 2329.48, 1090.00], ["TopMetal1", 2405.08, 1090.00], ["TopMetal1", 2480.68, 1090.00], ["TopMetal1", 61.48, 1240.00], ["TopMetal1", 137.08, 1240.00], ["TopMetal1", 212.68, 1240.00], ["TopMetal1", 288.28, 1240.00], ["TopMetal1", 363.88, 1240.00], ["TopMetal1", 439.48, 1240.00], ["TopMetal1", 515.08, 1240.00], ["TopMetal1", 590.68, 1240.00], ["TopMetal1", 666.28, 1240.00], ["TopMetal1", 708.44, 1240.00], ["TopMetal1", 741.88, 1240.00], ["TopMetal1", 817.48, 1240.00], ["TopMetal1", 893.08, 1240.00], ["TopMetal1", 968.68, 1240.00], ["TopMetal1", 1044.28, 1240.00], ["TopMetal1", 1119.88, 1240.00], ["TopMetal1", 1195.48, 1240.00], ["TopMetal1", 1271.08, 1240.00], ["TopMetal1", 1346.68, 1240.00], ["TopMetal1", 1422.28, 1240.00], ["TopMetal1", 1497.88, 1240.00], ["TopMetal1", 1573.48, 1240.00], ["TopMetal1", 1649.08, 1240.00], ["TopMetal1", 1724.68, 1240.00], ["TopMetal1", 1800.28, 1240.00], ["TopMetal1", 1875.88, 1240.00], ["TopMetal1", 1951.48, 1240.00], ["TopMetal1", 2027.08, 1240.00], ["TopMetal1", 2102.68, 1240.00], ["TopMetal1", 2178.28, 1240.00], ["TopMetal1", 2253.88, 1240.00], ["TopMetal1", 2329.48, 1240.00], ["TopMetal1", 2405.08, 1240.00], ["TopMetal1", 2480.68, 1240.00], ["TopMetal1", 61.48, 1390.00], ["TopMetal1", 137.08, 1390.00], ["TopMetal1", 212.68, 1390.00], ["TopMetal1", 288.28, 1390.00], ["TopMetal1", 363.88, 1390.00], ["TopMetal1", 439.48, 1390.00], ["TopMetal1", 515.08, 1390.00], ["TopMetal1", 590.68, 1390.00], ["TopMetal1", 666.28, 1390.00], ["TopMetal1", 741.88, 1390.00], ["TopMetal1", 817.48, 1390.00], ["TopMetal1", 893.08, 1390.00], ["TopMetal1", 968.68, 1390.00], ["TopMetal1", 1044.28, 1390.00], ["TopMetal1", 1119.88, 1390.00], ["TopMetal1", 1195.48, 1390.00], ["TopMetal1", 1271.08, 1390.00], ["TopMetal1", 1346.68, 1390.00], ["TopMetal1", 1422.28, 1390.00], ["TopMetal1", 1497.88, 1390.00], ["TopMetal1", 1573.48, 1390.00], ["TopMetal1", 1649.08, 1390.00], ["TopMetal1", 1724.68, 1390.00], ["TopMetal1", 1800.28, 1390.00], ["TopMetal1", 1875.88, 1390.00], ["TopMetal1", 1951.48, 1390.00], ["TopMetal1", 2027.08, 1390.00], ["TopMetal1", 2102.68, 1390.00], ["TopMetal1", 2178.28, 1390.00], ["TopMetal1", 2253.88, 1390.00], ["TopMetal1", 2329.48, 1390.00], ["TopMetal1", 2405.08, 1390.00], ["TopMetal1", 2480.68, 1390.00], ["TopMetal1", 61.48, 1540.00], ["TopMetal1", 137.08, 1540.00], ["TopMetal1", 212.68, 1540.00], ["TopMetal1", 288.28, 1540.00], ["TopMetal1", 363.88, 1540.00], ["TopMetal1", 439.48, 1540.00], ["TopMetal1", 515.08, 1540.00], ["TopMetal1", 590.68, 1540.00], ["TopMetal1", 666.28, 1540.00], ["TopMetal1", 713.00, 1540.00], ["TopMetal1", 741.88, 1540.00], ["TopMetal1", 817.48, 1540.00], ["TopMetal1", 893.08, 1540.00], ["TopMetal1", 968.68, 1540.00], ["TopMetal1", 1044.28, 1540.00], ["TopMetal1", 1119.88, 1540.00], ["TopMetal1", 1195.48, 1540.00], ["TopMetal1", 1271.08, 1540.00], ["TopMetal1", 1346.68, 1540.00], ["TopMetal1", 1422.28, 1540.00], ["TopMetal1", 1497.88, 1540.00], ["TopMetal1", 1573.48, 1540.00], ["TopMetal1", 1649.08, 1540.00], ["TopMetal1", 1724.68, 1540.00], ["TopMetal1", 1800.28, 1540.00], ["TopMetal1", 1875.88, 1540.00], ["TopMetal1", 1951.48, 1540.00], ["TopMetal1", 2027.08, 1540.00], ["TopMetal1", 2102.68, 1540.00], ["TopMetal1", 2178.28, 1540.00], ["TopMetal1", 2253.88, 1540.00], ["TopMetal1", 2329.48, 1540.00], ["TopMetal1", 2405.08, 1540.00], ["TopMetal1", 2480.68, 1540.00]]
sources.VSS = [["TopMetal1", 23.68, 115.00], ["TopMetal1", 99.28, 115.00], ["TopMetal1", 174.88, 115.00], ["TopMetal1", 250.48, 115.00], ["TopMetal1", 326.08, 115.00], ["TopMetal1", 401.68, 115.00], ["TopMetal1", 477.28, 115.00], ["TopMetal1", 552.88, 115.00], ["TopMetal1", 628.48, 115.00], ["TopMetal1", 704.08, 115.00], ["TopMetal1", 779.68, 115.00], ["TopMetal1", 855.28, 115.00], ["TopMetal1", 930.88, 115.00], ["TopMetal1", 1006.48, 115.00], ["TopMetal1", 1082.08, 115.00], ["TopMetal1", 1157.68, 115.00], ["TopMetal1", 1233.28, 115.00], ["TopMetal1", 1308.88, 115.00], ["TopMetal1", 1384.48, 115.00], ["TopMetal1", 1460.08, 115.00], ["TopMetal1", 1535.68, 115.00], ["TopMetal1", 1611.28, 115.00], ["TopMetal1", 1686.88, 115.00], ["TopMetal1", 1762.48, 115.00], ["TopMetal1", 1838.08, 115.00], ["TopMetal1", 1913.68, 115.00], ["TopMetal1", 1989.28, 115.00], ["TopMetal1", 2064.88, 115.00], ["TopMetal1", 2140.48, 115.00], ["TopMetal1", 2216.08, 115.00], ["TopMetal1", 2291.68, 115.00], ["TopMetal1", 2367.28, 115.00], ["TopMetal1", 2442.88, 115.00], ["TopMetal1", 23.68, 265.00], ["TopMetal1", 99.28, 265.00], ["TopMetal1", 174.88, 265.00], ["TopMetal1", 250.48, 265.00], ["TopMetal1", 326.08, 265.00], ["TopMetal1", 401.68, 265.00], ["TopMetal1", 477.28, 265.00], ["TopMetal1", 552.88, 265.00], ["TopMetal1", 628.48, 265.00], ["TopMetal1", 704.08, 265.00], ["TopMetal1", 713.00, 265.00], ["TopMetal1", 779.68, 265.00], ["TopMetal1", 855.28, 265.00], ["TopMetal1", 930.88, 265.00], ["TopMetal1", 1006.48, 265.00], ["TopMetal1", 1082.08, 265.00], ["TopMetal1", 1157.68, 265.00], ["TopMetal1", 1233.28, 265.00], ["TopMetal1", 1308.88, 265.00], ["TopMetal1", 1384.48, 265.00], ["TopMetal1", 1460.08, 265.00], ["TopMetal1", 1535.68, 265.00], ["TopMetal1", 1611.28, 265.00], ["TopMetal1", 1686.88, 265.00], ["TopMetal1", 1762.48, 265.00], ["TopMetal1", 1838.08, 265.00], ["TopMetal1", 1913.68, 265.00], ["TopMetal1", 1989.28, 265.00], ["TopMetal1", 2064.88, 265.00], ["TopMetal1", 2140.48, 265.00], ["TopMetal1", 2216.08, 265.00], ["TopMetal1", 2291.68, 265.00], ["TopMetal1", 2367.28, 265.00], ["TopMetal1", 2442.88, 265.00], ["TopMetal1", 23.68, 415.00], ["TopMetal1", 99.28, 415.00], ["TopMetal1", 174.88, 415.00], ["TopMetal1", 250.48, 415.00], ["TopMetal1", 326.08, 415.00], ["TopMetal1", 401.68, 415.00], ["TopMetal1", 477.28, 415.00], ["TopMetal1", 552.88, 415.00], ["TopMetal1", 628.48, 415.00], ["TopMetal1", 704.08, 415.00], ["TopMetal1", 713.00, 415.00], ["TopMetal1", 779.68, 415.00], ["TopMetal1", 855.28, 415.00], ["TopMetal1", 930.88, 415.00], ["TopMetal1", 1006.48, 415.00], ["TopMetal1", 1082.08, 415.00], ["TopMetal1", 1157.68, 415.00], ["TopMetal1", 1233.28, 415.00], ["TopMetal1", 1308.88, 415.00], ["TopMetal1", 1384.48, 415.00], ["TopMetal1", 1460.08, 415.00], ["TopMetal1", 1535.68, 415.00], ["TopMetal1", 1611.28, 415.00], ["TopMetal1", 1686.88, 415.00], ["TopMetal1", 1762.48, 415.00], ["TopMetal1", 1838.08, 415.00], ["TopMetal1", 1913.68, 415.00], ["TopMetal1", 1989.28, 415.00], ["TopMetal1", 2064.88, 415.00], ["TopMetal1", 2140.48, 415.00], ["TopMetal1", 2216.08, 415.00], ["TopMetal1", 2291.68, 415.00], ["TopMetal1", 2367.28, 415.00], ["TopMetal1", 2442.88, 415.00], ["TopMetal1", 23.68, 565.00], ["TopMetal1", 99.28, 565.00], ["TopMetal1", 174.88, 565.00], ["TopMetal1", 250.48, 565.00], ["TopMetal1", 326.08, 565.00], ["TopMetal1", 401.68, 565.00], ["TopMetal1", 477.28, 565.00], ["TopMetal1", 552.88, 565.00], ["TopMetal1", 628.48, 565.00], ["TopMetal1", 704.08, 565.00], ["TopMetal1", 779.68, 565.00], ["TopMetal1", 855.28, 565.00], ["TopMetal1", 930.88, 565.00], ["TopMetal1", 1006.48, 565.00], ["TopMetal1", 1082.08, 565.00], ["TopMetal1", 1157.68, 565.00], ["TopMetal1", 1233.28, 565.00], ["TopMetal1", 1308.88, 565.00], ["TopMetal1", 1384.48, 565.00], ["TopMetal1", 1460.08, 565.00], ["TopMetal1", 1535.68, 565.00], ["TopMetal1", 1611.28, 565.00], ["TopMetal1", 1686.88, 565.00], ["TopMetal1", 1762.48, 565.00], ["TopMetal1", 1838.08, 565.00], ["TopMetal1", 1913.68, 565.00], ["TopMetal1", 1989.28, 565.00], ["TopMetal1", 2064.88, 565.00], ["TopMetal1", 2140.48, 565.00], ["TopMetal1", 2216.08, 565.00], ["TopMetal1", 2291.68, 565.00], ["TopMetal1", 2367.28, 565.00], ["TopMetal1", 2442.88, 565.00], ["TopMetal1", 23.68, 715.00], ["TopMetal1", 99.28, 715.00], ["TopMetal1", 174.88, 715.00], ["TopMetal1", 250.48, 715.00], ["TopMetal1", 326.08, 715.00], ["TopMetal1", 401.68, 715.00], ["TopMetal1", 477.28, 715.00], ["TopMetal1", 552.88, 715.00], ["TopMetal1", 628.48, 715.00], ["TopMetal1", 704.08, 715.00], ["TopMetal1", 708.44, 715.00], ["TopMetal1", 779.68, 715.00], ["TopMetal1", 855.28, 715.00], ["TopMetal1", 930.88, 715.00], ["TopMetal1", 1006.48, 715.00], ["TopMetal1", 1082.08, 715.00], ["TopMetal1", 1157.68, 715.00], ["TopMetal1", 1233.28, 715.00], ["TopMetal1", 1308.88, 715.00], ["TopMetal1", 1384.48, 715.00], ["TopMetal1", 1460.08, 715.00], ["TopMetal1", 1535.68, 715.00], ["TopMetal1", 1611.28, 715.00], ["TopMetal1", 1686.88, 715.00], ["TopMetal1", 1762.48, 715.00], ["TopMetal1", 1838.08, 715.00], ["TopMetal1", 1913.68, 715.00], ["TopMetal1", 1989.28, 715.00], ["TopMetal1", 2064.88, 715.00], ["TopMetal1", 2140.48, 715.00], ["TopMetal1", 2216.08, 715.00], ["TopMetal1", 2291.68, 715.00], ["TopMetal1", 2367.28, 715.00], ["TopMetal1", 2442.88, 715.00], ["TopMetal1", 23.68, 865.00], ["TopMetal1", 99.28, 865.00], ["TopMetal1", 174.88, 865.00], ["TopMetal1", 250.48, 865.00], ["TopMetal1", 326.08, 865.00], ["TopMetal1", 401.68, 865.00], ["TopMetal1", 477.28, 865.00], ["TopMetal1", 552.88, 865.00], ["TopMetal1", 628.48, 865.00], ["TopMetal1", 704.08, 865.00], ["TopMetal1", 779.68, 865.00], ["TopMetal1", 855.28, 865.00], ["TopMetal1", 930.88, 865.00], ["TopMetal1", 1006.48, 865.00], ["TopMetal1", 1082.08, 865.00], ["TopMetal1", 1157.68, 865.00], ["TopMetal1", 1233.28, 865.00], ["TopMetal1", 1308.88, 865.00], ["TopMetal1", 1384.48, 865.00], ["TopMetal1", 1460.08, 865.00], ["TopMetal1", 1535.68, 865.00], ["TopMetal1", 1611.28, 865.00], ["TopMetal1", 1686.88, 865.00], ["TopMetal1", 1762.48, 865.00], ["TopMetal1", 1838.08, 865.00], ["TopMetal1", 1913.68, 865.00], ["TopMetal1", 1989.28, 865.00], ["TopMetal1", 2064.88, 865.00], ["TopMetal1", 2140.48, 865.00], ["TopMetal1", 2216.08, 865.00], ["TopMetal1", 2291.68, 865.00], ["TopMetal1", 2367.28, 865.00], ["TopMetal1", 2442.88, 865.00], ["TopMetal1", 23.68, 1015.00], ["TopMetal1", 99.28, 1015.00], ["TopMetal1", 174.88, 1015.00], ["TopMetal1", 250.48, 1015.00], ["TopMetal1", 326.08, 1015.00], ["TopMetal1", 401.68, 1015.00], ["TopMetal1", 477.28, 1015.00], ["TopMetal1", 552.88, 1015.00], ["TopMetal1", 628.48, 1015.00], ["TopMetal1", 704.08, 1015.00], ["TopMetal1", 779.68, 1015.00], ["TopMetal1", 855.28, 1015.00], ["TopMetal1", 930.88, 1015.00], ["TopMetal1", 1006.48, 1015.00], ["TopMetal1", 1082.08, 1015.00], ["TopMetal1", 1157.68, 1015.00], ["TopMetal1", 1233.28, 1015.00], ["TopMetal1", 1308.88, 1015.00], ["TopMetal1", 1384.48, 1015.00], ["TopMetal1", 1460.08, 1015.00], ["TopMetal1", 1535.68, 1015.00], ["TopMetal1", 1611.28, 1015.00], ["TopMetal1", 1686.88, 1015.00], ["TopMetal1", 1762.48, 1015.00], ["TopMetal1", 1838.08, 1015.00], ["TopMetal1", 1913.68, 1015.00], ["TopMetal1", 1989.28, 1015.00], ["TopMetal1", 2064.88, 1015.00], ["TopMetal1", 2140.48, 1015.00], ["TopMetal1", 2216.08, 1015.00], ["TopMetal1", 2291.68, 1015.00], ["TopMetal1", 2367.28, 1015.00], ["TopMetal1", 2442.88, 1015.00], ["TopMetal1", 23.68, 1165.00], ["TopMetal1", 99.28, 1165.00], ["TopMetal1", 174.88, 1165.00], ["TopMetal1", 250.48, 1165.00], ["TopMetal1", 326.08, 1165.00], ["TopMetal1", 401.68, 1165.00], ["TopMetal1", 477.28, 1165.00], ["TopMetal1", 552.88, 1165.00], ["TopMetal1", 628.48, 1165.00], ["TopMetal1", 704.08, 1165.00], ["TopMetal1", 713.00, 1165.00], ["TopMetal1", 779.68, 1165.00], ["TopMetal1", 855.28, 1165.00], ["TopMetal1", 930.88, 1165.00], ["TopMetal1", 1006.48, 1165.00], ["TopMetal1", 1082.08, 1165.00], ["TopMetal1", 1157.68, 1165.00], ["TopMetal1", 1233.28, 1165.00], ["TopMetal1", 1308.88, 1165.00], ["TopMetal1", 1384.48, 1165.00], ["TopMetal1", 1460.08, 1165.00], ["TopMetal1", 1535.68, 1165.00], ["TopMetal1", 1611.28, 1165.00], ["TopMetal1", 1686.88, 1165.00], ["TopMetal1", 1762.48, 1165.00], ["TopMetal1", 1838.08, 1165.00], ["TopMetal1", 1913.68, 1165.00], ["TopMetal1", 1989.28, 1165.00], ["TopMetal1", 2064.88, 1165.00], ["TopMetal1", 2140.48, 1165.00], ["TopMetal1", 2216.08, 1165.00], ["TopMetal1", 2291.68, 1165.00], ["TopMetal1", 2367.28, 1165.00], ["TopMetal1", 2442.88, 1165.00], ["TopMetal1", 23.68, 1315.00], ["TopMetal1", 99.28, 1315.00], ["TopMetal1", 174.88, 1315.00], ["TopMetal1", 250.48, 1315.00], ["TopMetal1", 326.08, 1315.00], ["TopMetal1", 401.68, 1315.00], ["TopMetal1", 477.28, 1315.00], ["TopMetal1", 552.88, 1315.00], ["TopMetal1", 628.48, 1315.00], ["TopMetal1", 704.08, 1315.00], ["TopMetal1", 779.68, 1315.00], ["TopMetal1", 855.28, 1315.00], ["TopMetal1", 930.88, 1315.00], ["TopMetal1", 1006.48, 1315.00], ["TopMetal1", 1082.08, 1315.00], ["TopMetal1", 1157.68, 1315.00], ["TopMetal1", 1233.28, 1315.00], ["TopMetal1", 1308.88, 1315.00], ["TopMetal1", 1384.48, 1315.00], ["TopMetal1", 1460.08, 1315.00], ["TopMetal1", 1535.68, 1315.00], ["TopMetal1", 1611.28, 1315.00], ["TopMetal1", 1686.88, 1315.00], ["TopMetal1", 1762.48, 1315.00], ["TopMetal1", 1838.08, 1315.00], ["TopMetal1", 1913.68, 1315.00], ["TopMetal1", 1989.28, 1315.00], ["TopMetal1", 2064.88, 1315.00], ["TopMetal1", 2140.48, 1315.00], ["TopMetal1", 2216.08, 1315.00], ["TopMetal1", 2291.68, 1315.00], ["TopMetal1", 2367.28, 1315.00], ["TopMetal1", 2442.88, 1315.00], ["TopMetal1", 23.68, 1465.00], ["TopMetal1", 99.28, 1465.00], ["TopMetal1", 174.88, 1465.00], ["TopMetal1", 250.48, 1465.00], ["TopMetal1", 326.08, 1465.00], ["TopMetal1", 401.68, 1465.00], ["TopMetal1", 477.28, 1465.00], ["TopMetal1", 552.88, 1465.00], ["TopMetal1", 628.48, 1465.00], ["TopMetal1", 704.08, 1465.00], ["TopMetal1", 708.44, 1465.00], ["TopMetal1", 779.68, 1465.00], ["TopMetal1", 855.28, 1465.00], ["TopMetal1", 930.88, 1465.00], ["TopMetal1", 1006.48, 1465.00], ["TopMetal1", 1082.08, 1465.00], ["TopMetal1", 1157.68, 1465.00], ["TopMetal1", 1233.28, 1465.00], ["TopMetal1", 1308.88, 1465.00], ["TopMetal1", 1384.48, 1465.00], ["TopMetal1", 1460.08, 1465.00], ["TopMetal1", 1535.68, 1465.00], ["TopMetal1", 1611.28, 1465.00], ["TopMetal1", 1686.88, 1465.00], ["TopMetal1", 1762.48, 1465.00], ["TopMetal1", 1838.08, 1465.00], ["TopMetal1", 1913.68, 1465.00], ["TopMetal1", 1989.28, 1465.00], ["TopMetal1", 2064.88, 1465.00], ["TopMetal1", 2140.48, 1465.00], ["TopMetal1", 2216.08, 1465.00], ["TopMetal1", 2291.68, 1465.00], ["TopMetal1", 2367.28, 1465.00], ["TopMetal1", 2442.88, 1465.00], ["TopMetal1", 23.68, 1615.00], ["TopMetal1", 99.28, 1615.00], ["TopMetal1", 174.88, 1615.00], ["TopMetal1", 250.48, 1615.00], ["TopMetal1", 326.08, 1615.00], ["TopMetal1", 401.68, 1615.00], ["TopMetal1", 477.28, 1615.00], ["TopMetal1", 552.88, 1615.00], ["TopMetal1", 628.48, 1615.00], ["TopMetal1", 704.08, 1615.00], ["TopMetal1", 708.44, 1615.00], ["TopMetal1", 779.68, 1615.00], ["TopMetal1", 855.28, 1615.00], ["TopMetal1", 930.88, 1615.00], ["TopMetal1", 1006.48, 1615.00], ["TopMetal1", 1082.08, 1615.00], ["TopMetal1", 1157.68, 1615.00], ["TopMetal1", 1233.28, 1615.00], ["TopMetal1", 1308.88, 1615.00], ["TopMetal1", 1384.48, 1615.00], ["TopMetal1", 1460.08, 1615.00], ["TopMetal1", 1535.68, 1615.00], ["TopMetal1", 1611.28, 1615.00], ["TopMetal1", 1686.88, 1615.00], ["TopMetal1", 1762.48, 1615.00], ["TopMetal1", 1838.08, 1615.00], ["TopMetal1", 1913.68, 1615.00], ["TopMetal1", 1989.28, 1615.00], ["TopMetal1", 2064.88, 1615.00], ["TopMetal1", 2140.48, 1615.00], ["TopMetal1", 2216.08, 1615.00], ["TopMetal1", 2291.68, 1615.00], ["TopMetal1", 2367.28, 1615.00], ["TopMetal1", 2442.88, 1615.00]]
# End of the feed points

[files]
synth = "build/ordered/flow/synth/hdma.v"
def = "build/ordered/flow/layout/eco.def"
gds = "build/ordered/flow/layout/eco.gds"

# The base's final layout is the start; only the change's own cells may differ
[frozen]
start = "build/flow/layout/12_final.def"
keep = ["placement", "clock_tree", "pins", "outline"]
except = ["u_core_regs.u_cfg_req_sync.stage[2]$_DFF_PP0_", "u_core_regs.u_snap_req_sync.stage[2]$_DFF_PP0_"]
reason = "the two new flops of the request synchronizers join the clock tree on the core's configuration leaf, which the base tree keeps for new flops"

# Limits of the ordered base's change
[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_moved"
max = 50

# Lockup latch between the pclk and clk parts of chain 7
[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "chain 7 runs from pclk flops into clk flops, and the lockup latch holds the last pclk bit for half a cycle"

# APB inputs that no register needs
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_enable", "apb_wdata[2]", "apb_wdata[3]", "apb_wdata[4]", "apb_wdata[5]", "apb_wdata[6]", "apb_wdata[7]", "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "apb_addr[1:0] is the byte offset inside a word register, apb_wdata[31:2] holds no register bit, since MODE takes bits 1:0 and the STATUS clear bits 1:0, and a transfer is decoded in its first apb_sel cycle and ends on the registered apb_ready, so apb_enable is not needed"

# Resets enter their own domain's synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own domain's two-flop synchronizer"

# Toggle handshakes and cross-domain reset views
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_req", "u_apb_regs.snap_req", "u_core_regs.cfg_ack", "u_core_regs.snap_ack", "u_core_reset.release_stage", "u_apb_reset.release_stage"]
reason = "request and acknowledge toggles reach the other domain through three-flop synchronizers and each domain's synchronized reset through a two-flop one, so a request that an APB reset causes never reaches the core before that reset"

# Held buses of the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_bus", "u_core_regs.snapshot"]
reason = "each bus is loaded only while its handshake is idle and is read only after the synchronized toggle has changed"
