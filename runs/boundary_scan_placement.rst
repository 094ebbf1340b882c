.. ===========================================================================
.. boundary_scan_placement.rst : boundary-scan cells at their pads
.. ===========================================================================

======================================
Boundary-Scan Cell Placement, Rel. 1.2
======================================

The 55 boundary-scan cells of release 1.2 were placed by
``flow/bsr_place.tcl`` after the timing-driven global placement and
legalized with the rest of the design (Monsaraz-FSC Floorplan, section 6.4).
The table below is the report ``2_place_bsr.rpt`` of the placement stage in
the release build of release 1.2 (commit f0f0dd3, final DEF sha256
04de5e0d). Coordinates are the centre of each
cell's instances in core coordinates, and the distance is to the centre of
its pad. The report's last line read::

  55 cells, 0 in the keep-out, farthest 353.8 um from its pad (core coordinates)

Cells 0 to 2, 10 to 27 and 37 to 47 stand at the core edge inside their
pads, 140 to 182 um from the pad centre, which lies 220 um from the die edge.
The others stand beside an obstacle, as review finding R21 asks. The SPI
cells (50 to 54) and those of ``vid_data[1:0]`` (48, 49) stand above the
error buffer, at y 202 to 210 um. The cells of the north pads
``vid_data[23]`` to ``vid_clk`` (31 to 35) and of the west pad
``vid_data[13]`` (36) stand below the input FIFO, at y 1,288 to 1,295 um, and
cells 28 to 30 of ``vid_data[22:20]`` beside its east end on the north
edge. The cells of ``bp_data[15:12]`` (3 to
6) stand west of the keep-out on the south edge, and those of
``bp_data[11:9]`` (7 to 9) above it on the east edge. The floorplan check's
keep-out items passed on the same layout in the release run (no cell, macro
or signal wire in the keep-out, 38 of 38 items).

The ``tck`` tree reaches the 52 TAP registers and the 75 registers of the
cells, 127 sinks, of which 27 take the falling edge. The clock check
(``scripts/check_clocks.tcl`` with the release run's parasitics)
measured the following figures against the project's limits of 4.0 ns of
skew and 40 ns of insertion delay.

======  ============  =========  ====================
Corner  Insertion     Skew       Sinks
======  ============  =========  ====================
slow    2.770 ns      0.235 ns   127 (27 falling)
fast    1.147 ns      0.054 ns   127 (27 falling)
======  ============  =========  ====================

Under ``EXTEST`` every input reaches its capture stage on this tree with a
tester budget that starts at 0 ns, so the last repair pass on the routed
layout, against the ``extest`` constraints, delays each input's path into
its capture stage: 299 hold buffers in the release build, on the branches
into the capture stages alone, since the pads' nets also feed the core's own
input registers. In a development build the ``extest`` input hold slack at fast
was -0.94 ns before that pass, and in the release build it is +0.449 ns (at
``tdi``) after it. A first version of the pass slowed the SPI pins' captures
beyond the 4 ns bound that then ended at every register, so that bound now
ends at the core's SPI samplers, and the captures keep the bound of the
crossings file.

The following table gives every cell.

====  =======================  ===================  =========  ======  ======  =============  ========
Cell  Instance                 Pad                  Instances  x (um)  y (um)  From pad (um)  Keep-out
====  =======================  ===================  =========  ======  ======  =============  ========
0     ``cell_00_clk_core``     ``pad_clk_core``     6          807.4   6.3     141.6          no
1     ``cell_01_rst_n``        ``pad_rst_n``        7          967.9   5.7     141.0          no
2     ``cell_02_scan_en``      ``pad_scan_en``      6          1109.9  13.9    150.5          no
3     ``cell_03_bp_data_15``   ``pad_bp_data_15``   12         1131.2  12.3    167.7          no
4     ``cell_04_bp_data_14``   ``pad_bp_data_14``   12         1134.3  15.1    217.8          no
5     ``cell_05_bp_data_13``   ``pad_bp_data_13``   12         1133.1  12.3    281.5          no
6     ``cell_06_bp_data_12``   ``pad_bp_data_12``   12         1138.4  11.7    347.9          no
7     ``cell_07_bp_data_11``   ``pad_bp_data_11``   12         1432.4  315.0   353.8          no
8     ``cell_08_bp_data_10``   ``pad_bp_data_10``   12         1433.8  315.3   282.4          no
9     ``cell_09_bp_data_9``    ``pad_bp_data_9``    12         1438.6  314.4   214.3          no
10    ``cell_10_bp_data_8``    ``pad_bp_data_8``    12         1435.4  331.1   149.8          no
11    ``cell_11_bp_data_7``    ``pad_bp_data_7``    12         1437.0  340.5   159.6          no
12    ``cell_12_bp_data_6``    ``pad_bp_data_6``    12         1443.2  492.0   141.9          no
13    ``cell_13_bp_ready``     ``pad_bp_ready``     6          1444.7  614.9   143.0          no
14    ``cell_14_bp_clk``       ``pad_bp_clk``       12         1408.4  766.7   181.4          no
15    ``cell_15_bp_valid``     ``pad_bp_valid``     12         1431.8  768.3   157.5          no
16    ``cell_16_bp_data_5``    ``pad_bp_data_5``    12         1444.1  968.3   140.7          no
17    ``cell_17_bp_data_4``    ``pad_bp_data_4``    13         1442.8  1043.1  142.1          no
18    ``cell_18_bp_data_3``    ``pad_bp_data_3``    12         1442.6  1201.1  159.1          no
19    ``cell_19_bp_data_2``    ``pad_bp_data_2``    12         1443.7  1292.4  141.1          no
20    ``cell_20_bp_data_1``    ``pad_bp_data_1``    12         1443.7  1375.6  141.2          no
21    ``cell_21_bp_data_0``    ``pad_bp_data_0``    12         1434.4  1442.4  150.8          no
22    ``cell_22_vid_data_14``  ``pad_vid_data_14``  7          1438.3  1439.9  145.6          no
23    ``cell_23_vid_data_15``  ``pad_vid_data_15``  7          1292.5  1442.6  142.1          no
24    ``cell_24_vid_data_16``  ``pad_vid_data_16``  7          1211.8  1443.2  141.5          no
25    ``cell_25_vid_data_17``  ``pad_vid_data_17``  7          1050.1  1442.6  142.1          no
26    ``cell_26_vid_data_18``  ``pad_vid_data_18``  6          968.3   1442.7  142.0          no
27    ``cell_27_vid_data_19``  ``pad_vid_data_19``  6          805.8   1443.3  141.3          no
28    ``cell_28_vid_data_20``  ``pad_vid_data_20``  6          736.4   1445.2  139.9          no
29    ``cell_29_vid_data_21``  ``pad_vid_data_21``  6          723.0   1441.4  163.7          no
30    ``cell_30_vid_data_22``  ``pad_vid_data_22``  6          725.7   1441.4  282.9          no
31    ``cell_31_vid_data_23``  ``pad_vid_data_23``  6          397.8   1292.1  292.6          no
32    ``cell_32_vid_vsync``    ``pad_vid_vsync``    6          318.8   1290.9  293.8          no
33    ``cell_33_vid_hsync``    ``pad_vid_hsync``    6          158.9   1291.5  293.2          no
34    ``cell_34_vid_de``       ``pad_vid_de``       6          77.3    1294.0  290.7          no
35    ``cell_35_vid_clk``      ``pad_vid_clk``      7          13.5    1292.5  292.7          no
36    ``cell_36_vid_data_13``  ``pad_vid_data_13``  6          10.2    1295.3  215.0          no
37    ``cell_37_vid_data_12``  ``pad_vid_data_12``  6          6.4     1287.7  141.6          no
38    ``cell_38_vid_data_11``  ``pad_vid_data_11``  6          5.1     1211.5  140.3          no
39    ``cell_39_vid_data_10``  ``pad_vid_data_10``  7          7.5     1049.5  142.7          no
40    ``cell_40_vid_data_9``   ``pad_vid_data_9``   6          8.3     967.0   143.5          no
41    ``cell_41_vid_data_8``   ``pad_vid_data_8``   6          8.0     883.9   143.2          no
42    ``cell_42_vid_data_7``   ``pad_vid_data_7``   6          7.3     725.1   142.5          no
43    ``cell_43_vid_data_6``   ``pad_vid_data_6``   6          7.3     643.2   142.5          no
44    ``cell_44_vid_data_5``   ``pad_vid_data_5``   6          9.6     561.3   144.8          no
45    ``cell_45_vid_data_4``   ``pad_vid_data_4``   6          5.6     400.1   140.8          no
46    ``cell_46_vid_data_3``   ``pad_vid_data_3``   6          6.8     316.3   142.1          no
47    ``cell_47_vid_data_2``   ``pad_vid_data_2``   6          7.3     239.4   142.5          no
48    ``cell_48_vid_data_1``   ``pad_vid_data_1``   6          11.8    202.2   193.3          no
49    ``cell_49_vid_data_0``   ``pad_vid_data_0``   6          12.8    204.1   255.6          no
50    ``cell_50_spi_sck``      ``pad_spi_sck``      6          13.1    206.0   341.8          no
51    ``cell_51_spi_cs_n``     ``pad_spi_cs_n``     7          76.7    205.5   340.8          no
52    ``cell_52_spi_mosi``     ``pad_spi_mosi``     7          158.6   207.6   343.0          no
53    ``cell_53_spi_miso``     ``pad_spi_miso``     12         239.6   209.5   344.8          no
54    ``cell_54_spi_miso_en``  ``pad_spi_miso``     12         242.1   209.8   345.1          no
====  =======================  ===================  =========  ======  ======  =============  ========
