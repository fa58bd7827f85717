# Supply feed points for the IR-drop check
# Written by flow/feed_points.py from the routed DEF; do not edit.
# Chip TopMetal2 straps of each rail are assumed every 200 um.
[power]
sources.VDD = [["TopMetal1", 61.480, 100.000], ["TopMetal1", 61.480, 300.000], ["TopMetal1", 61.480, 500.000], ["TopMetal1", 61.480, 700.000], ["TopMetal1", 61.480, 900.000], ["TopMetal1", 61.480, 1100.000], ["TopMetal1", 137.080, 100.000], ["TopMetal1", 137.080, 300.000], ["TopMetal1", 137.080, 500.000], ["TopMetal1", 137.080, 700.000], ["TopMetal1", 137.080, 900.000], ["TopMetal1", 137.080, 1100.000], ["TopMetal1", 212.680, 100.000], ["TopMetal1", 212.680, 300.000], ["TopMetal1", 212.680, 500.000], ["TopMetal1", 212.680, 700.000], ["TopMetal1", 212.680, 900.000], ["TopMetal1", 212.680, 1100.000], ["TopMetal1", 288.280, 100.000], ["TopMetal1", 288.280, 300.000], ["TopMetal1", 288.280, 500.000], ["TopMetal1", 288.280, 700.000], ["TopMetal1", 288.280, 900.000], ["TopMetal1", 288.280, 1100.000], ["TopMetal1", 363.880, 100.000], ["TopMetal1", 363.880, 300.000], ["TopMetal1", 363.880, 500.000], ["TopMetal1", 363.880, 700.000], ["TopMetal1", 363.880, 900.000], ["TopMetal1", 363.880, 1100.000], ["TopMetal1", 439.480, 100.000], ["TopMetal1", 439.480, 300.000], ["TopMetal1", 439.480, 500.000], ["TopMetal1", 439.480, 700.000], ["TopMetal1", 439.480, 900.000], ["TopMetal1", 439.480, 1100.000], ["TopMetal1", 515.080, 100.000], ["TopMetal1", 515.080, 300.000], ["TopMetal1", 515.080, 500.000], ["TopMetal1", 515.080, 700.000], ["TopMetal1", 515.080, 900.000], ["TopMetal1", 515.080, 1100.000], ["TopMetal1", 590.680, 100.000], ["TopMetal1", 590.680, 300.000], ["TopMetal1", 590.680, 500.000], ["TopMetal1", 590.680, 700.000], ["TopMetal1", 590.680, 900.000], ["TopMetal1", 590.680, 1100.000], ["TopMetal1", 666.280, 100.000], ["TopMetal1", 666.280, 300.000], ["TopMetal1", 666.280, 500.000], ["TopMetal1", 666.280, 700.000], ["TopMetal1", 666.280, 900.000], ["TopMetal1", 666.280, 1100.000], ["TopMetal1", 741.880, 100.000], ["TopMetal1", 741.880, 300.000], ["TopMetal1", 741.880, 500.000], ["TopMetal1", 741.880, 700.000], ["TopMetal1", 741.880, 900.000], ["TopMetal1", 741.880, 1100.000], ["TopMetal1", 817.480, 100.000], ["TopMetal1", 817.480, 300.000], ["TopMetal1", 817.480, 500.000], ["TopMetal1", 817.480, 700.000], ["TopMetal1", 817.480, 900.000], ["TopMetal1", 817.480, 1100.000], ["TopMetal1", 893.080, 100.000], ["TopMetal1", 893.080, 300.000], ["TopMetal1", 893.080, 500.000], ["TopMetal1", 893.080, 700.000], ["TopMetal1", 893.080, 900.000], ["TopMetal1", 893.080, 1100.000], ["TopMetal1", 968.680, 100.000], ["TopMetal1", 968.680, 300.000], ["TopMetal1", 968.680, 500.000], ["TopMetal1", 968.680, 700.000], ["TopMetal1", 968.680, 900.000], ["TopMetal1", 968.680, 1100.000], ["TopMetal1", 1044.280, 100.000], ["TopMetal1", 1044.280, 300.000], ["TopMetal1", 1044.280, 500.000], ["TopMetal1", 1044.280, 700.000], ["TopMetal1", 1044.280, 900.000], ["TopMetal1", 1044.280, 1100.000], ["TopMetal1", 1119.880, 100.000], ["TopMetal1", 1119.880, 300.000], ["TopMetal1", 1119.880, 500.000], ["TopMetal1", 1119.880, 700.000], ["TopMetal1", 1119.880, 900.000], ["TopMetal1", 1119.880, 1100.000], ["TopMetal1", 1195.480, 100.000], ["TopMetal1", 1195.480, 300.000], ["TopMetal1", 1195.480, 500.000], ["TopMetal1", 1195.480, 700.000], ["TopMetal1", 1195.480, 900.000], ["TopMetal1", 1195.480, 1100.000], ["TopMetal1", 1271.080, 100.000], ["TopMetal1", 1271.080, 300.000], ["TopMetal1", 1271.080, 500.000], ["TopMetal1", 1271.080, 700.000], ["TopMetal1", 1271.080, 900.000], ["TopMetal1", 1271.080, 1100.000], ["TopMetal1", 1346.680, 100.000], ["TopMetal1", 1346.680, 300.000], ["TopMetal1", 1346.680, 500.000], ["TopMetal1", 1346.680, 700.000], ["TopMetal1", 1346.680, 900.000], ["TopMetal1", 1346.680, 1100.000], ["TopMetal1", 1422.280, 100.000], ["TopMetal1", 1422.280, 300.000], ["TopMetal1", 1422.280, 500.000], ["TopMetal1", 1422.280, 700.000], ["TopMetal1", 1422.280, 900.000], ["TopMetal1", 1422.280, 1100.000], ["TopMetal1", 1497.880, 100.000], ["TopMetal1", 1497.880, 300.000], ["TopMetal1", 1497.880, 500.000], ["TopMetal1", 1497.880, 700.000], ["TopMetal1", 1497.880, 900.000], ["TopMetal1", 1497.880, 1100.000], ["TopMetal1", 1573.480, 100.000], ["TopMetal1", 1573.480, 300.000], ["TopMetal1", 1573.480, 500.000], ["TopMetal1", 1573.480, 700.000], ["TopMetal1", 1573.480, 900.000], ["TopMetal1", 1573.480, 1100.000], ["TopMetal1", 1649.080, 100.000], ["TopMetal1", 1649.080, 300.000], ["TopMetal1", 1649.080, 500.000], ["TopMetal1", 1649.080, 700.000], ["TopMetal1", 1649.080, 900.000], ["TopMetal1", 1649.080, 1100.000], ["TopMetal1", 1724.680, 100.000], ["TopMetal1", 1724.680, 300.000], ["TopMetal1", 1724.680, 500.000], ["TopMetal1", 1724.680, 700.000], ["TopMetal1", 1724.680, 900.000], ["TopMetal1", 1724.680, 1100.000]]
sources.VSS = [["TopMetal1", 23.680, 200.000], ["TopMetal1", 23.680, 400.000], ["TopMetal1", 23.680, 600.000], ["TopMetal1", 23.680, 800.000], ["TopMetal1", 23.680, 1000.000], ["TopMetal1", 99.280, 200.000], ["TopMetal1", 99.280, 400.000], ["TopMetal1", 99.280, 600.000], ["TopMetal1", 99.280, 800.000], ["TopMetal1", 99.280, 1000.000], ["TopMetal1", 174.880, 200.000], ["TopMetal1", 174.880, 400.000], ["TopMetal1", 174.880, 600.000], ["TopMetal1", 174.880, 800.000], ["TopMetal1", 174.880, 1000.000], ["TopMetal1", 250.480, 200.000], ["TopMetal1", 250.480, 400.000], ["TopMetal1", 250.480, 600.000], ["TopMetal1", 250.480, 800.000], ["TopMetal1", 250.480, 1000.000], ["TopMetal1", 326.080, 200.000], ["TopMetal1", 326.080, 400.000], ["TopMetal1", 326.080, 600.000], ["TopMetal1", 326.080, 800.000], ["TopMetal1", 326.080, 1000.000], ["TopMetal1", 401.680, 200.000], ["TopMetal1", 401.680, 400.000], ["TopMetal1", 401.680, 600.000], ["TopMetal1", 401.680, 800.000], ["TopMetal1", 401.680, 1000.000], ["TopMetal1", 477.280, 200.000], ["TopMetal1", 477.280, 400.000], ["TopMetal1", 477.280, 600.000], ["TopMetal1", 477.280, 800.000], ["TopMetal1", 477.280, 1000.000], ["TopMetal1", 552.880, 200.000], ["TopMetal1", 552.880, 400.000], ["TopMetal1", 552.880, 600.000], ["TopMetal1", 552.880, 800.000], ["TopMetal1", 552.880, 1000.000], ["TopMetal1", 628.480, 200.000], ["TopMetal1", 628.480, 400.000], ["TopMetal1", 628.480, 600.000], ["TopMetal1", 628.480, 800.000], ["TopMetal1", 628.480, 1000.000], ["TopMetal1", 704.080, 200.000], ["TopMetal1", 704.080, 400.000], ["TopMetal1", 704.080, 600.000], ["TopMetal1", 704.080, 800.000], ["TopMetal1", 704.080, 1000.000], ["TopMetal1", 779.680, 200.000], ["TopMetal1", 779.680, 400.000], ["TopMetal1", 779.680, 600.000], ["TopMetal1", 779.680, 800.000], ["TopMetal1", 779.680, 1000.000], ["TopMetal1", 855.280, 200.000], ["TopMetal1", 855.280, 400.000], ["TopMetal1", 855.280, 600.000], ["TopMetal1", 855.280, 800.000], ["TopMetal1", 855.280, 1000.000], ["TopMetal1", 930.880, 200.000], ["TopMetal1", 930.880, 400.000], ["TopMetal1", 930.880, 600.000], ["TopMetal1", 930.880, 800.000], ["TopMetal1", 930.880, 1000.000], ["TopMetal1", 1006.480, 200.000], ["TopMetal1", 1006.480, 400.000], ["TopMetal1", 1006.480, 600.000], ["TopMetal1", 1006.480, 800.000], ["TopMetal1", 1006.480, 1000.000], ["TopMetal1", 1082.080, 200.000], ["TopMetal1", 1082.080, 400.000], ["TopMetal1", 1082.080, 600.000], ["TopMetal1", 1082.080, 800.000], ["TopMetal1", 1082.080, 1000.000], ["TopMetal1", 1157.680, 200.000], ["TopMetal1", 1157.680, 400.000], ["TopMetal1", 1157.680, 600.000], ["TopMetal1", 1157.680, 800.000], ["TopMetal1", 1157.680, 1000.000], ["TopMetal1", 1233.280, 200.000], ["TopMetal1", 1233.280, 400.000], ["TopMetal1", 1233.280, 600.000], ["TopMetal1", 1233.280, 800.000], ["TopMetal1", 1233.280, 1000.000], ["TopMetal1", 1308.880, 200.000], ["TopMetal1", 1308.880, 400.000], ["TopMetal1", 1308.880, 600.000], ["TopMetal1", 1308.880, 800.000], ["TopMetal1", 1308.880, 1000.000], ["TopMetal1", 1384.480, 200.000], ["TopMetal1", 1384.480, 400.000], ["TopMetal1", 1384.480, 600.000], ["TopMetal1", 1384.480, 800.000], ["TopMetal1", 1384.480, 1000.000], ["TopMetal1", 1460.080, 200.000], ["TopMetal1", 1460.080, 400.000], ["TopMetal1", 1460.080, 600.000], ["TopMetal1", 1460.080, 800.000], ["TopMetal1", 1460.080, 1000.000], ["TopMetal1", 1535.680, 200.000], ["TopMetal1", 1535.680, 400.000], ["TopMetal1", 1535.680, 600.000], ["TopMetal1", 1535.680, 800.000], ["TopMetal1", 1535.680, 1000.000], ["TopMetal1", 1611.280, 200.000], ["TopMetal1", 1611.280, 400.000], ["TopMetal1", 1611.280, 600.000], ["TopMetal1", 1611.280, 800.000], ["TopMetal1", 1611.280, 1000.000], ["TopMetal1", 1686.880, 200.000], ["TopMetal1", 1686.880, 400.000], ["TopMetal1", 1686.880, 600.000], ["TopMetal1", 1686.880, 800.000], ["TopMetal1", 1686.880, 1000.000]]
