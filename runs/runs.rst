Runs
====

Each row is one run of the flow or of sign-off that decided something. Slack
is in picoseconds, setup at SS and hold at FF in mode ``func``. Area is the
standard-cell area without taps and fill. The record of each run is in the
file of its number.

.. list-table::
   :header-rows: 1
   :widths: 6 10 14 9 7 9 9 9 12 15

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Decided
   * - 1
     - part, tile
     - synthesis
     - met (estimate)
     - 0
     -
     -
     -
     - 4,377
     - LANES = 32
   * - 2
     - part
     - placement
     - +47.5
     - 0
     - -9.4 (ideal clock)
     -
     -
     -
     - outline 160 x 76 um
   * - 2
     - tile
     - placement
     - +70.0
     - 0
     - -7.5 (ideal clock)
     -
     -
     -
     - scan pins under each partition
   * - 3a
     - part
     - clock tree
     - +0.3
     -
     - -173.8
     -
     -
     -
     - two corners in every session
   * - 3b
     - part
     - clock tree
     - +16.4
     - 0
     - +6.4
     -
     -
     -
     - macro clock buffers
   * - 3c
     - part
     - GDS
     - +6.8
     - 0
     - +8.4
     - 0
     - 0
     -
     - first routed partition
   * - 4a
     - tile
     - global route
     - -49.6
     -
     -
     - 0
     -
     -
     - macro clock leaves, fe_data untouched, port buffers
   * - 4b
     - tile
     - clock tree
     - -22.9
     -
     - -9.1
     -
     -
     -
     - partition inputs padded for hold
   * - 5
     - part
     - GDS
     - +13.3
     - 0
     - +9.3
     - 0
     - 0
     - 5,066
     - both levels routed
   * - 5
     - tile
     - GDS
     - +3.8
     - 0
     - +10.4
     - 0
     - 0
     -
     - flat timing +3.8 / +9.3
   * - 6
     - part
     - sign-off
     - +13.8
     - 0
     - +10.0
     - 0
     - 0
     - 4,997
     - scan-out gate, assertions at a random start
   * - 7
     - part
     - sign-off
     - +21.9
     - 0
     - +9.8
     - 0
     - 0
     - 5,056
     - partition signed off
   * - 7
     - tile
     - sign-off
     - +28.6
     - 0
     - +10.5
     - 0
     - 0
     - 2,700
     - scan arcs in the views, front-end pin buffers
   * - 8
     - tile
     - sign-off
     - +32.8
     - 0
     - +10.7
     - 0
     - 0
     - 2,771
     - IR drop left open
   * - 9
     - tile
     - sign-off
     - +37.1
     - 0
     - +11.4
     - 0
     - 0
     - 2,784
     - partition clocks balanced, flat IR check
   * - 10
     - part, tile
     - sign-off
     - +37.1
     - 0
     - +11.4
     - 0
     - 0
     - 2,784
     - clean rebuild reproduces runs 7 and 9
   * - 11
     - part
     - sign-off
     - +21.9
     - 0
     - +9.8
     - 0
     - 0
     - 5,056
     - supply pins at the M7 landings, renewed limits
   * - 12
     - tile
     - sign-off
     - +49.3
     - 0
     - +9.1
     - 0
     - 0
     - 2,598
     - IR drop closed, focus macros clocked ahead, tile PASS
   * - 13
     - part (ECO)
     - sign-off
     - +10.3
     - 0
     - +7.1
     - 0
     - 0
     - 5,142
     - dead-element mask ECO, 1.46% cells added
   * - 14
     - tile (ECO)
     - sign-off
     - +49.3
     - 0
     - +9.1
     - 0
     - 0
     - 2,598
     - frozen top around the changed partition; frozen check reconfigured
   * - 15
     - part, tile, both after the ECO
     - release
     - +21.9, +49.3
     - 0
     - +9.8, +9.1
     - 0
     - 0
     - 5,056, 2,598
     - clean rebuild of 7a9a8ca, four SIGNOFF PASS with the release bars
   * - 16
     - part, tile, both after the ECO
     - release
     - +13.7, +49.3
     - 0
     - +9.3, +9.1
     - 0
     - 0
     - 5,136, 2,598
     - ECO edits taken literally, own chain record; four SIGNOFF PASS; skew 20.7 ps from the entry gate's buffer
   * - 17
     - part, tile, both after the ECO
     - release
     - +13.6, +49.3
     - 0
     - +9.3, +9.1
     - 0
     - 0
     - 5,136, 2,598
     - clean rebuild of 10738db, four SIGNOFF PASS with the release bars; skew 18.7 ps as frozen
   * - 18
     - part, tile
     - release (tile failed)
     - +19.1, +41.4
     - 0
     - +8.45, +9.9
     - 0
     - 0
     - 5,305, 2,467
     - release 1.1 of 5cafa1a: partition PASS at 23.17 mW; tile FAIL on one scan-enable net's slew; 18b: a 15% slew margin at global route (349dfd7) still failed electrical (350.9 ps), taken out
   * - 19
     - part, tile
     - sign-off
     - +30.2, +57.4
     - 0
     - +9.5, +5.1
     - 0
     - 0
     - 5,315, 2,510
     - design repairs see ``scan_en`` free (c69d150): tile electrical PASS; both levels SIGNOFF PASS at 23.19 and 108.04 mW, without the release bars
   * - 20
     - part, tile
     - release
     - +30.2, +57.4
     - 0
     - +9.5, +5.1
     - 0
     - 0
     - 5,315, 2,510
     - clean checkout of 5f0dff4: both SIGNOFF PASS with the release bars, figures equal to run 19's; own targets check misses the partition's utilization at freeze
   * - 21
     - tile
     - sign-off
     - +63.5
     - 0
     - +10.1
     - 0
     - 0
     - 2,506
     - clock trim counts registers alone (3b80b26): skew 39.5 to 32.1 ps at sign-off, SIGNOFF PASS
   * - 22
     - part, tile
     - release
     - +30.2, +63.5
     - 0
     - +9.5, +10.1
     - 0
     - 0
     - 5,315, 2,506
     - clean checkout of 328b6d0: both SIGNOFF PASS with the release bars, figures equal to runs 19 and 21; own targets check misses the partition's utilization at freeze
   * - 23
     - part, tile
     - sign-off
     - +22.7, +34.8
     - 0
     - +8.2, +1.7
     - 0
     - 0
     - 5,199, 2,371
     - clock trim at SS and FF with a spread pass, partition at high effort and area first (54.3% at freeze), setup repaired again at global route, limit check after routing: both SIGNOFF PASS, tile skew 28.6 ps against the partition's 27.0 ps, own targets check PASS
   * - 24
     - part, tile
     - release
     - +22.7, +34.8
     - 0
     - +8.2, +1.7
     - 0
     - 0
     - 5,199, 2,371
     - clean checkout of c9a192e: both SIGNOFF PASS with the release bars, GDS and figures equal to run 23's, every own check PASS, make signoff exit 0
   * - 25
     - part, tile, tile-eco
     - sign-off
     - +21.1, +47.6, +25.9
     - 0
     - +11.6, +7.4, +7.4
     - 0
     - 0
     - 5,304, 2,495, 2,495
     - spare groups in both base layers (region membership, centred groups, 1 um reach margin), clock trim in the partition (skew 49.2 to 21.5 ps), the frame sequence bit from spares on the routed tile: all three SIGNOFF PASS; own flat-timing check failed by 0.1 ps on a scan hop to a strip spare flop, release run of f163b67 stopped
   * - 26
     - part, tile, tile-eco
     - sign-off
     - +12.3, +41.9, +41.9
     - 0
     - +11.7, +4.2, +4.2
     - 0
     - 0
     - 5,288, 2,505, 2,505
     - spare flops lead the scan chains, source nets of the change by slack, own checks build the changed bench with its define: all three SIGNOFF PASS, every own check PASS on the base and the changed tile; frozen items unchanged, 12 nets rerouted
   * - 27
     - part, tile, tile-eco
     - release
     - +12.3, +41.9, +41.9
     - 0
     - +11.7, +4.2, +4.2
     - 0
     - 0
     - 5,288, 2,505, 2,505
     - clean checkout of fd22ebc (release 1.2): all three SIGNOFF PASS with the release bars, layouts and figures equal to run 26's, every own check PASS on the base and the changed tile, make signoff exit 0 in 56 minutes
   * - 28
     - part, tile
     - placement, route
     - +22.7, +48.9 placed; +2.8, +3.9 routed
     - 0
     - +10.2, +2.4 (flow)
     - 0
     - 0
     - 5,397, 2,834
     - 833 ps trial: no class short at placement, no RTL change; partition synthesized at the highest effort, area first (54.98% at freeze); wire rings opened in the route stage, limit misses repaired there
   * - 29
     - part, tile
     - sign-off
     - +7.2, +21.7
     - 0
     - +9.7, +7.3
     - 0
     - 0
     - 5,348, 2,603
     - first tile sign-off failed hold on dl_data (-7.2 ps) and flat setup (-7.9 ps); link registers on their own leaves and partition pins aimed at the top's mean: both SIGNOFF PASS, every own check PASS, flat +2.8 / +7.8 ps
   * - 30
     - part, tile
     - release
     - +7.2, +21.7
     - 0
     - +9.7, +7.3
     - 0
     - 0
     - 5,348, 2,603
     - clean checkout of d6f2781 (release 2.0): both SIGNOFF PASS with the release bars, layouts and figures equal to run 29's, every own check PASS, make signoff exit 0 in 46 minutes
   * - 31
     - part, tile
     - measurement
     - +7.2, +21.7
     - 0
     - +9.7, +7.3
     - 0
     - 0
     - 5,348, 2,603
     - release 2.0's layouts by the new scripts: hold buffers by class (scan inputs 859 and 882, focus macros 553), focus-macro leads 17 to 44 ps at FF, partition pins spread over 31 to 33 ps
   * - 32
     - part, tile
     - sign-off
     - +6.1, +32.0
     - 0
     - +10.6, +6.3
     - 0
     - 0
     - 5,287, 2,491
     - top clock as a designed trunk and scan chains by clock leaf: both SIGNOFF PASS, every own check PASS; top hold buffers 1,590 to 288, scan-input ones 89% fewer at both levels, pins within 1.6 ps; flat setup +0.6 ps and tile power +0.30 mW listed
   * - 33
     - part, tile
     - release
     - +6.1, +32.0
     - 0
     - +10.6, +6.3
     - 0
     - 0
     - 5,287, 2,491
     - clean checkout of d168843 (release 2.1): both SIGNOFF PASS with the release bars, record check against run 32 passed, layouts equal to run 32's, every own check PASS, make signoff exit 0 in 56 minutes
   * - 34
     - flat tile
     - flat timing
     - +0.6
     - 0
     - +7.1
     -
     -
     - 5,287, 2,491
     - release 2.1's layouts: flat timing had the delay-line macros at 5%; at the partition's 10% their launched paths lose 10.9 ps (setup +473.6 to +462.7 at SS, hold +178.4 to +167.5 at FF), the flat worst slacks stay
   * - 35
     - part, tile
     - sign-off
     - +6.1, +32.0
     - 0
     - +10.6, +6.3
     - 0
     - 0
     - 5,287, 2,491
     - clean checkout of d302bfc, flat timing with the partition's constraints on its own cells: both SIGNOFF PASS, layouts equal to run 34's build of 8ccfab6 (release 2.1's sources), flat setup +0.6 and hold +5.8 / +7.1 ps at the plan's derates, every own check PASS
