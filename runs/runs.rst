.. ===========================================================================
.. runs.rst  Table of tile and top-level runs
.. ===========================================================================

==========================
Cottontail-CMP run table
==========================

The runs of the tile and of the top are listed in the table below, each
with the record that describes it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - tile 1
     - before f147c53
     - placement
     - -1.443
     - -76.7
     - --
     - --
     - --
     - 70% placed
     - tile_01_first_placement
   * - tile 2
     - f147c53
     - placement
     - +0.141
     - 0
     - +0.081
     - --
     - --
     - 108,704 um2
     - tile_01_first_placement
   * - tile 3
     - bfa6d07
     - placement
     - -0.023
     - -0.023
     - +0.074
     - --
     - --
     - 110,664 um2
     - tile_01_first_placement
   * - tile 4
     - a384591
     - GDS, sign-off
     - +0.042
     - 0
     - +0.029
     - 0
     - 0
     - 119,865 um2
     - tile_02_signoff
   * - tile 5
     - c7ff8aa
     - GDS, sign-off
     - +0.291
     - 0
     - +0.029
     - 0
     - 0
     - 120,117 um2
     - top_06_closure_runs
   * - top 1-5
     - before 433b475
     - global route
     - -1.59 to -2.50
     - --
     - --
     - 4,269 to 14,422
     - --
     - --
     - top_01_trial_routes
   * - top 6
     - before 494191a
     - global route
     - -1.517
     - -53.0
     - -0.237
     - 3,862
     - --
     - 21,925 cells
     - top_01_trial_routes
   * - top 7-11
     - d32edb0
     - global route
     - -0.388 to -1.602
     - -1.70 to -69.3
     - -0.092
     - 11,659 to 18,268
     - --
     - 22,456 cells
     - top_01_trial_routes
   * - top 12
     - d512306
     - global route
     - -0.090
     - -0.227
     - -0.092
     - 12,966
     - --
     - 22,191 cells
     - top_01_trial_routes
   * - top 13
     - b4e3d04 and the grid fix
     - global route
     - -0.021
     - -0.021
     - -0.085
     - 0
     - --
     - 22,191 cells
     - top_02_overflow
   * - top 14
     - before e480551
     - clock tree
     - -1.935
     - --
     - +0.076
     - --
     - --
     - --
     - top_03_first_full_pass
   * - top 15
     - e480551
     - clock tree, route stopped
     - -0.601
     - -0.63
     - +0.080
     - 0
     - 2,341 after 5 passes
     - --
     - top_03_first_full_pass
   * - top 16
     - before 43ce80a, feeder fence
     - clock tree, route stopped
     - -0.710
     - -21.26
     - +0.080
     - not cleared
     - --
     - --
     - top_03_first_full_pass
   * - top 17
     - before 43ce80a
     - clock tree, route stopped
     - -0.601
     - -0.63
     - +0.080
     - not cleared
     - --
     - --
     - top_03_first_full_pass
   * - top 18
     - 43ce80a
     - route stopped
     - -0.601
     - -0.63
     - +0.080
     - 0
     - 288 after 10 passes
     - --
     - top_03_first_full_pass
   * - top 19
     - before 93489a0
     - route stopped
     - -0.601
     - -0.63
     - +0.080
     - 0
     - 341 after 6 passes, 1,664 after antenna rounds
     - --
     - top_03_first_full_pass
   * - top 20
     - 93489a0
     - GDS, sign-off
     - -3.771
     - -62.96
     - -0.157
     - 0
     - 341 route faults, 44 DRC hits
     - 440,313 um2
     - top_03_first_full_pass, top_05_rc_correlation
   * - top 20a-20d
     - before 0ac6483
     - route on run 20's trees
     - --
     - --
     - --
     - 0
     - 70 to 532 (20a, 20b), 0 (20c, 20d)
     - --
     - top_04_sram_pin_edges
   * - top 21
     - b52123d
     - global route stopped
     - +0.218
     - 0
     - +0.057
     - 12 to 14, GRT-0232 after repair
     - --
     - --
     - top_06_closure_runs
   * - top 22
     - 81d695a
     - route, ECO
     - -0.255
     - -0.803
     - -0.069
     - 0
     - 54 route faults
     - 456,351 um2
     - top_06_closure_runs
   * - tile 6
     - 0ac6483, make signoff
     - GDS, sign-off
     - +0.291
     - 0
     - +0.029
     - 0
     - 0
     - 120,117 um2
     - top_07_release_build
   * - top 23
     - 0ac6483, make signoff
     - GDS, ECO, sign-off
     - -0.963
     - -1.511
     - +0.048
     - 0
     - 0
     - 457,318 um2
     - top_07_release_build
   * - top 23, ECO trial A
     - 7edd6c0
     - two ECO rounds on top 23's route
     - -0.139
     - --
     - -0.010
     - --
     - --
     - --
     - top_08_eco_rounds
   * - top 23, ECO trial B
     - cbe6f30
     - two ECO rounds on top 23's route
     - -0.180
     - --
     - +0.064
     - --
     - --
     - --
     - top_08_eco_rounds
   * - top 23, ECO trial B + 1
     - d73fe67
     - a third ECO round on trial B
     - -0.043
     - --
     - +0.081
     - --
     - --
     - --
     - top_08_eco_rounds
   * - tile 7
     - 21feaca, make signoff
     - GDS, sign-off
     - +0.249
     - 0
     - +0.032
     - 0
     - 0
     - 121,330 um2
     - top_09_release_build_2
   * - top 24
     - 21feaca, make signoff; third ECO round and sign-off resumed at bb79d9a
     - GDS, three ECO rounds, sign-off
     - -0.035
     - -0.035
     - +0.078
     - 0
     - 0
     - 462,660 um2
     - top_09_release_build_2
   * - tile 8
     - 025ad55, make signoff
     - GDS, sign-off
     - +0.249
     - 0
     - +0.032
     - 0
     - 0
     - 121,333 um2
     - top_10_release_build_3
   * - top 25
     - 025ad55, make signoff
     - GDS, five ECO rounds (the fifth clean), sign-off
     - +0.014
     - 0
     - +0.078
     - 0
     - 0
     - 463,136 um2
     - top_10_release_build_3
   * - tile 9
     - f2d9fc7, make signoff
     - GDS (release build 3's layout), views on sign-off's extraction, sign-off
     - +0.249
     - 0
     - +0.032
     - 0
     - 0
     - 121,333 um2
     - top_11_release_build_4
   * - top 26
     - f2d9fc7, make signoff; ECO resumed at 92e7791 and 9cc7be0
     - GDS, five ECO rounds, sign-off (FAIL)
     - -0.097
     - -0.097
     - +0.073
     - 0
     - 0
     - 460,700 um2
     - top_11_release_build_4
   * - tile 10
     - 970e3a7, make signoff
     - GDS (release build 3's layout), views, sign-off
     - +0.249
     - 0
     - +0.032
     - 0
     - 0
     - 121,333 um2
     - top_12_release_build_5
   * - top 27
     - 970e3a7, make signoff
     - GDS, five ECO rounds, sign-off (FAIL: setup open, two stale pending rows)
     - -0.006
     - -0.006
     - +0.081
     - 0
     - 0
     - 466,778 um2
     - top_12_release_build_5
   * - tile 11
     - bfce29b, make signoff
     - GDS (release build 3's layout), views, sign-off (PASS), ``--release`` (PASS)
     - +0.249
     - 0
     - +0.032
     - 0
     - 0
     - 121,333 um2
     - top_13_release_build_9
   * - top 28
     - bfce29b, make signoff
     - GDS, five ECO rounds (the last two clean), sign-off (PASS), ``--release`` (PASS)
     - +0.161
     - 0
     - +0.068
     - 0
     - 0
     - 464,704 um2
     - top_13_release_build_9
   * - tile 12
     - c43d709, make signoff
     - GDS (release build 3's layout), views, sign-off (PASS)
     - +0.249
     - 0
     - +0.032
     - 0
     - 0
     - 121,333 um2
     - top_14_release_build_11
   * - top 29
     - c43d709, make signoff
     - GDS, five ECO rounds (the last three clean), sign-off (PASS); strict antenna check failed
     - +0.152
     - 0
     - +0.079
     - 0
     - 0
     - 466,939 um2
     - top_14_release_build_11
   * - tile 13
     - 6100529, make signoff
     - GDS (release build 3's layout), views, sign-off (PASS), ``--release`` (PASS)
     - +0.249
     - 0
     - +0.032
     - 0
     - 0
     - 121,333 um2
     - top_14_release_build_11
   * - top 30
     - 6100529, make signoff
     - GDS, five ECO rounds (the fifth adds 2 antenna diodes), sign-off (PASS), ``--release`` (PASS)
     - +0.152
     - 0
     - +0.079
     - 0
     - 0
     - 466,950 um2
     - top_14_release_build_11
   * - tile 14
     - 10084d7, make signoff (trial build)
     - GDS (release build 3's layout), views, sign-off (PASS)
     - +0.249
     - 0
     - +0.032
     - 0
     - 0
     - 121,333 um2
     - top_15_release_build_12
   * - top 31
     - 10084d7, make signoff (trial build)
     - GDS, the layout of top run 30 byte for byte, sign-off (PASS)
     - +0.152
     - 0
     - +0.079
     - 0
     - 0
     - 466,950 um2
     - top_15_release_build_12
   * - tile 15
     - ee334ce, make signoff
     - GDS (release build 3's layout), views, sign-off (FAIL: gate-level simulation, the access hold assertion before reset)
     - +0.249
     - 0
     - +0.032
     - 0
     - 0
     - 121,333 um2
     - top_15_release_build_12
   * - top 32
     - ee334ce, make signoff
     - GDS, the layout of top run 30 byte for byte, sign-off (FAIL: levels, since tile run 15 failed; 29 checks passed)
     - +0.152
     - 0
     - +0.079
     - 0
     - 0
     - 466,950 um2
     - top_15_release_build_12
   * - tile 16
     - 1564927, on release build 12's layout
     - sign-off (PASS)
     - +0.249
     - 0
     - +0.032
     - 0
     - 0
     - 121,333 um2
     - top_15_release_build_12
   * - top 33
     - 1564927, on release build 12's layout
     - ``--release`` (PASS)
     - +0.152
     - 0
     - +0.079
     - 0
     - 0
     - 466,950 um2
     - top_15_release_build_12
   * - top trial
     - c105997, make signoff
     - GDS through four ECO rounds (FAIL: setup -0.220 ns at the feeder from ``pixel_first``; the fifth round crashed, no sign-off run)
     - -0.220
     - -0.871
     - +0.069
     - 0
     - --
     - --
     - top_16_release_build_13
   * - tile 17
     - fdc762b, make signoff
     - GDS (release build 3's layout), views, sign-off (PASS)
     - +0.249
     - 0
     - +0.032
     - 0
     - 0
     - 121,333 um2
     - top_16_release_build_13
   * - top 34
     - fdc762b, make signoff
     - GDS, five ECO rounds, sign-off (PASS)
     - +0.121
     - 0
     - +0.062
     - 0
     - 0
     - 474,328 um2
     - top_16_release_build_13
   * - tile 18
     - fdc762b, on release build 13's layout
     - ``--release`` (PASS)
     - +0.249
     - 0
     - +0.032
     - 0
     - 0
     - 121,333 um2
     - top_16_release_build_13
   * - top 35
     - fdc762b, on release build 13's layout
     - ``--release`` (PASS)
     - +0.121
     - 0
     - +0.062
     - 0
     - 0
     - 474,328 um2
     - top_16_release_build_13
