Runs
====

Each run that decided something has a record beside this table. Slack is in
ns at the slow corner in ``func`` (hold at the fast corner where the run
reports it), area is the standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
   * - S01 trial synthesis, 12 lanes
     - 209a8a9
     - synthesis
     - +0.17 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,257,571
   * - S01 trial synthesis, 16 lanes
     - 209a8a9
     - synthesis
     - +0.19 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,584,361
   * - P01 first floorplan, global route trial
     - scratch
     - global route
     - -2.15
     - not recorded
     - not recorded
     - heavy
     - not run
     - not recorded
   * - P02 placement, 22 chains
     - 6e2e96d
     - placement with repair
     - +0.394
     - 0
     - +0.024
     - not run
     - not run
     - 1,974,890
   * - R01 clock tree and routing
     - 9da512d
     - GDS
     - +0.093 (flow), +0.167 (sign-off)
     - 0
     - +0.051
     - 442 tracks, no region over 100%
     - 0
     - 2,095,795
   * - SO1 first whole sign-off
     - layout before R01's margins
     - sign-off, FAIL
     - -0.355
     - -0.543
     - +0.057
     - as R01
     - 0
     - 2,042,100
   * - SO2 whole sign-off
     - 9da512d layout
     - sign-off, PASS
     - +0.167
     - 0
     - +0.051
     - as R01
     - 0
     - 2,095,795
   * - SO3 make signoff, clean checkout
     - 70da412
     - sign-off, PASS
     - +0.167
     - 0
     - +0.051
     - as R01
     - 0
     - 2,095,795
   * - SO4 whole sign-off, release bars
     - 0abaf6f, layout as SO3
     - sign-off, PASS
     - +0.167
     - 0
     - +0.051
     - as R01
     - 0
     - 2,095,795
   * - SO5 make signoff, clean checkout
     - 69e1a25
     - sign-off, PASS
     - +0.167
     - 0
     - +0.051
     - as R01
     - 0
     - 2,095,795
   * - B01 bench from a random start, seeds 3 and 11
     - d333e2f
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - E01 ECO stage on the layout of R01
     - b2a9647
     - GDS, nothing to repair
     - +0.093 (flow)
     - 0
     - +0.073 (flow)
     - as R01
     - 0
     - 2,095,795
   * - E01 ECO stage, 0.3 ns setup and 0.1 ns hold margin
     - b2a9647, outside the shipped flow
     - GDS
     - +0.256 (flow)
     - 0
     - +0.121 (flow)
     - 35 edges, free tracks
     - 0
     - 2.112 mm2
   * - A01 cell growth and margin reruns
     - a27f429 layout, 4 threads
     - detailed route
     - +0.093 (flow)
     - 0
     - +0.073 (flow)
     - as R01
     - 0
     - 2,095,795
   * - I01 clock insertion delay
     - layout of R01
     - analysis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - V01 read-back of the hand-off views
     - layout of R01
     - views
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - M01 window accumulator mutant, proof
     - a27f429
     - formal proof
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - SO6 release 1.0, make signoff, clean checkout
     - 9a085f7
     - sign-off, PASS
     - +0.167
     - 0
     - +0.051
     - as R01
     - 0
     - 2,095,795
   * - SO7 release 1.0, whole sign-off, release bars
     - 9a085f7, layout as SO6
     - sign-off, PASS
     - +0.167
     - 0
     - +0.051
     - as R01
     - 0
     - 2,095,795
   * - W01 power by group, unit and register class
     - 047cc3b, layout of 9a085f7 (as R01)
     - sign-off power check, 167.78 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - W02 stage clock gates (scratch copy)
     - 6ba29dc, without the write-data groups
     - ECO stage, power 140.04 mW
     - +0.155 (flow)
     - 0
     - +0.079 (flow)
     - n/a
     - 0
     - 2,101,580
   * - W02 write data in four groups (scratch copy)
     - 6ba29dc
     - ECO stage, power 135.01 mW
     - +0.087 (flow)
     - 0
     - +0.040 (flow)
     - n/a
     - 0
     - 2,146,640
   * - T11 transition limits, release 1.0 netlist
     - ae859f4 (constraints)
     - final, power 164.14 mW
     - +0.359 (flow)
     - 0
     - +0.019 (flow)
     - n/a
     - 0
     - 2,100,857
   * - W02 transition limits (scratch copy)
     - ae859f4
     - ECO stage, power 132.25 mW
     - +0.273 (flow)
     - 0
     - +0.043 (flow)
     - n/a
     - 0
     - 2,140,030
   * - W02 held shifter input and error broadcast (scratch copy)
     - e6f1d9d
     - ECO stage, power 128.30 mW
     - +0.272 (flow)
     - 0
     - +0.017 (flow)
     - n/a
     - 0
     - 2,130,600
   * - F11 lane areas and port buffers, ``build/h_floor``
     - 85420a5 and working tree
     - slack and electrical checks
     - +0.200
     - 0
     - +0.014
     - 1,306 tracks at global route
     - 0
     - 2.18 mm2
   * - F11 release layout, ``build/``
     - 9f6edfb
     - ECO stage, power 133.57 mW
     - +0.253 (flow)
     - 0
     - +0.085 (flow)
     - n/a
     - 0
     - see SO8
   * - SO8 release 1.1, sign-off without DRC and LVS, figures recorded
     - 81c978c, layout of 50317b9
     - sign-off, 27 passed
     - +0.249
     - 0
     - +0.063
     - n/a
     - 0
     - 2,176,246
   * - SO10 release 1.1, whole sign-off, release bars
     - 81c978c, layout of 50317b9
     - sign-off, PASS
     - +0.249
     - 0
     - +0.063
     - n/a
     - 0
     - 2,176,246
   * - SO9 release 1.1, make signoff, clean checkout
     - 81c978c
     - sign-off with release bars, PASS (the target's own sign-off step killed for memory)
     - +0.249
     - 0
     - +0.063
     - n/a
     - 0
     - 2,176,246
   * - D01 release 1.1, the kit's extra DRC rules
     - 1d8b1f1, layout of 50317b9
     - DRC with the extra rules, PASS (862 rules, no marker)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 2,176,246
   * - E02 release 1.2, ECO on the routed database of release 1.1
     - a15eff7
     - GDS, ECO timing step passes (827 cells added, 313 removed, none of release 1.1 moved)
     - +0.221 (own extraction equal to sign-off's)
     - 0
     - +0.063
     - n/a
     - 0
     - 2,182,730
   * - SO12 releases 1.1 and 1.2, make signoff, clean checkout
     - a15eff7
     - sign-off: ceq_top PASS; ceq_top_eco1 FAIL (power 134.12 mW against 134, no recorded row yet)
     - +0.220
     - 0
     - +0.062
     - n/a
     - 0
     - 2,182,730
   * - SO11 release 1.2, sign-off without DRC and LVS, figures recorded
     - a15eff7
     - sign-off, FAIL on the power goal alone (134.12 mW against 134)
     - +0.220
     - 0
     - +0.062
     - n/a
     - not run
     - 2,182,730
   * - D02 release 1.2, the kit's extra DRC rules
     - a15eff7
     - DRC with the extra rules, PASS (862 rules, no marker)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 2,182,730
   * - E03 release 1.2, ECO with clock-gated counters
     - ae015fa
     - GDS, ECO timing step passes (743 cells added, 313 removed, none of release 1.1 moved)
     - +0.249 (+0.406 through the change)
     - 0
     - +0.063
     - n/a
     - 0
     - 2,182,390
   * - SO13 release 1.2, sign-off without DRC and LVS, figures recorded
     - ae015fa
     - sign-off, every check run passes (28), goals 10 of 10 (power 133.83 mW)
     - +0.249
     - 0
     - +0.063
     - n/a
     - not run
     - 2,182,390
   * - D03 release 1.2 with clock-gated counters, the kit's extra DRC rules
     - ae015fa
     - DRC with the extra rules, PASS (862 rules, no marker)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 2,182,390
   * - SO14 releases 1.1 and 1.2, make signoff, clean checkout
     - 8431ea4, layout of ae015fa
     - sign-off: ceq_top PASS (30); ceq_top_eco1 PASS (31); every own check passes
     - +0.249
     - 0
     - +0.063
     - n/a
     - 0
     - 2,182,390
   * - SO15 release 1.2, whole sign-off, release bars
     - 210e579, layout of ae015fa
     - sign-off: ceq_top_eco1 SIGNOFF PASS (31, lock compared)
     - +0.249
     - 0
     - +0.063
     - n/a
     - 0
     - 2,182,390
   * - C02 own RTL checks on the RTL of release 2.0, saturation proof
     - c067f4b (checks in the commit of this record)
     - RTL: exceptions, four-state, random start 20 of 20, accumulator and
       saturation proofs pass
     - +0.07 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,201,147 (estimate)
   * - E04 ECO stage on sign-off's extraction, on the routed layout of release 1.1
     - commit of this record
     - ECO stage and final; sign-off slack and electrical pass
     - +0.246
     - 0
     - +0.062
     - n/a
     - 0
     - n/a
   * - P20 folded RTL, flow settings of release 1.2, no spares (W03)
     - c067f4b
     - GDS; sign-off slack, electrical, power 133.35 mW
     - +0.090
     - 0
     - +0.085
     - n/a
     - 0
     - n/a
   * - SP01 spare cells, flow settings of release 1.2
     - 52c612a (before commit)
     - GDS, checks, views; sign-off slack, electrical, power 133.49 mW
     - +0.171
     - 0
     - +0.041
     - n/a
     - 0
     - 2,181,629
   * - P21 repair aimed at 0.8 ns transitions, no spares (W03)
     - scratch copy of 83b066f
     - GDS; sign-off slack, electrical, power 132.78 mW
     - +0.145
     - 0
     - +0.019
     - n/a
     - 0
     - n/a
   * - P22 P21 with post-route recovery to 0.1 ns (W03)
     - scratch copy of 83b066f
     - GDS; sign-off hold fails at the slow corner, 131.04 mW
     - +0.119
     - 0
     - -0.048
     - n/a
     - 0
     - n/a
   * - P23 spares, 0.8 ns transitions, recovery to 0.35 ns (W03)
     - 162461c
     - GDS; sign-off slack, electrical, power 131.48 mW
     - +0.212
     - 0
     - +0.040
     - n/a
     - 0
     - n/a
   * - SO16 release 2.0, whole sign-off, figures recorded
     - 2ec0eb7
     - sign-off: SIGNOFF PASS (29); own checks pass
     - +0.212
     - 0
     - +0.040
     - n/a
     - 0
     - 2,163,740
   * - E05 post-route timing against sign-off on release 2.0
     - 2ec0eb7
     - correlation of the flow's and sign-off's slack and slew
     - +0.212
     - 0
     - +0.040
     - n/a
     - n/a
     - n/a
   * - I03 clock insertion and model clock-tree paths, release 2.0
     - 2ec0eb7
     - insertion report; models within 0.9 ps of the flat block
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - SO17 release 2.0, make signoff, clean checkout
     - e6c2410, layout of 2ec0eb7
     - sign-off: SIGNOFF PASS (30, record compared); every own check passes
     - +0.212
     - 0
     - +0.040
     - n/a
     - 0
     - 2,163,740
   * - D04 release 2.0, the kit's extra DRC rules
     - 2ec0eb7
     - DRC with the extra rules, PASS (862 rules, no marker)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 2,163,740
   * - SO18 release 2.0, whole sign-off, release bars
     - e6c2410, layout of 2ec0eb7
     - sign-off: SIGNOFF PASS (30, lock compared)
     - +0.212
     - 0
     - +0.040
     - n/a
     - 0
     - 2,163,740
   * - E06 release 2.1, metal-only fix on the spares of 2.0
     - 2053ca1
     - 49 changed nets routed on Metal2 to Metal4, every other net held; timing on sign-off's extraction
     - +0.213
     - 0
     - +0.040
     - n/a
     - 0
     - 2,163,739
   * - SO19 release 2.1, whole sign-off, figures recorded
     - layout of 2053ca1
     - sign-off: SIGNOFF PASS (30); frozen against release 2.0 passes
     - +0.212
     - 0
     - +0.040
     - n/a
     - 0
     - 2,163,739
   * - D05 release 2.1, the kit's extra DRC rules
     - layout of 2053ca1
     - DRC with the extra rules, PASS (862 rules, no marker)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 2,163,739
   * - SO20 releases 2.0 and 2.1, make signoff, clean checkout
     - e103ddb
     - sign-off of both: SIGNOFF PASS (30 and 31, record compared); every own check passes
     - +0.212
     - 0
     - +0.040
     - n/a
     - 0
     - 2,163,739
   * - SO21 release 2.1, whole sign-off, release bars
     - e103ddb, layout of 2053ca1
     - sign-off: SIGNOFF PASS (31, lock and record compared)
     - +0.212
     - 0
     - +0.040
     - n/a
     - 0
     - 2,163,739
   * - S02 trial synthesis of the derivative, 12 lanes
     - eb3ab8c
     - synthesis
     - +0.18 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,279,785
   * - P03 derivative, floorplan, placement and global route
     - settings of 822d0fa
     - global route
     - +0.283
     - 0
     - +0.100
     - 937 first pass, 0 left
     - not run
     - n/a
   * - R02 derivative, clock tree, routing and post-route stage
     - settings of 822d0fa, rebuilt unchanged at 2515587
     - GDS
     - +0.297
     - 0
     - +0.058
     - n/a
     - 0
     - 1,684,073
   * - SO22 release 2.2, whole sign-off, figures recorded
     - f0f0a5a, layout of R02
     - sign-off: SIGNOFF PASS (29)
     - +0.297
     - 0
     - +0.058
     - n/a
     - 0
     - 1,684,073
   * - I04 clock insertion, model clock-tree paths and views, release 2.2
     - 550ce8e, layout of 822d0fa
     - insertion report; models within 1.2 ps of the flat block
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - D06 release 2.2, the kit's extra DRC rules
     - layout of R02 (SO22)
     - DRC with the extra rules, PASS (862 rules, no marker)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 1,684,073
   * - SO23 releases 2.0, 2.1 and 2.2, make signoff, clean checkout
     - 53d2621
     - sign-off of all three: SIGNOFF PASS (30, 31 and 30, record compared); every own check passes
     - +0.297 (2.2)
     - 0
     - +0.058 (2.2)
     - n/a
     - 0
     - 1,684,073 (2.2)
   * - SO24 release 2.2, whole sign-off, release bars
     - 53d2621, layout of R02
     - sign-off: SIGNOFF PASS (30, lock and record compared)
     - +0.297
     - 0
     - +0.058
     - n/a
     - 0
     - 1,684,073
   * - B02 bench with and without the mend of the AXI4-Lite port at resets
     - 0aa244f
     - RTL bench: fails without the mend (6 of 12 runs, resetedge with both faults), passes with it at 16 and 12 lanes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - P04 release 2.3, both layouts, and a trial holding the derivative's tap allocator
     - 0aa244f
     - GDS at 16 and 12 lanes; the trial failed the post-route stage
     - +0.057 (16), +0.313 (12)
     - 0
     - +0.040 (16), +0.044 (12)
     - 12.47 and 10.33 m of global route, none left
     - 0
     - 2,180,461 (16), 1,716,343 (12)
   * - SO25 release 2.3 at 16 lanes, whole sign-off, figures recorded
     - 0aa244f, layout of P04
     - sign-off: SIGNOFF PASS (29)
     - +0.059
     - 0
     - +0.040
     - n/a
     - 0
     - 2,180,461
   * - SO26 release 2.3 at 12 lanes, whole sign-off, figures recorded
     - 0aa244f, layout of P04
     - sign-off: SIGNOFF FAIL on the power goal (105.60 mW against 105), since listed as open
     - +0.314
     - 0
     - +0.044
     - n/a
     - 0
     - 1,716,343
   * - D07 release 2.3 at 16 lanes, the kit's extra DRC rules
     - layout of P04 (SO25)
     - DRC with the extra rules, PASS (862 rules, no marker)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 2,180,461
   * - D08 release 2.3 at 12 lanes, the kit's extra DRC rules
     - layout of P04 (SO26)
     - DRC with the extra rules, PASS (862 rules, no marker)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 1,716,343
   * - SO27 release 2.3, make signoff, clean checkout
     - e400162
     - sign-off of both layouts: SIGNOFF PASS at 16 lanes (30, record compared), SIGNOFF OPEN at 12 lanes (29, the power goal open); every own check passes
     - +0.059 (16), +0.314 (12)
     - 0
     - +0.040 (16), +0.044 (12)
     - n/a
     - 0
     - 2,180,461 (16), 1,716,343 (12)
   * - SO28 release 2.3 at 16 lanes, whole sign-off, release bars
     - 534f0c4, layout of P04
     - sign-off: SIGNOFF PASS (30, lock and record compared)
     - +0.059
     - 0
     - +0.040
     - n/a
     - 0
     - 2,180,461
   * - P05 release 2.3 at 12 lanes, the tap allocator held south-west
     - 078bc7a
     - GDS; post-route stage passed in three rounds
     - +0.226
     - 0
     - +0.062
     - 9.69 m of global route, none left
     - 0
     - 1,684,930
   * - SO29 release 2.3 at 12 lanes, whole sign-off, figures recorded
     - 078bc7a, layout of P05
     - sign-off: every check passed, goals failed only on the removed pending row (104.08 mW against 105)
     - +0.227
     - 0
     - +0.062
     - n/a
     - 0
     - 1,684,930
   * - SO30 release 2.3, make signoff, clean checkout
     - 8932c0a
     - sign-off of both layouts: SIGNOFF PASS at 16 lanes (30) and 12 lanes (30), records compared; every own check passes
     - +0.059 (16), +0.227 (12)
     - 0
     - +0.040 (16), +0.062 (12)
     - n/a
     - 0
     - 2,180,461 (16), 1,684,930 (12)
   * - SO31 release 2.3 at 12 lanes, whole sign-off, release bars
     - d370fe9, layout of P05
     - sign-off: SIGNOFF PASS (30, lock and record compared)
     - +0.227
     - 0
     - +0.062
     - n/a
     - 0
     - 1,684,930
   * - D09 release 2.3 at 12 lanes with the tap allocator held, the kit's extra DRC rules
     - layout of P05 (SO29, SO30)
     - DRC with the extra rules, PASS (862 rules, no marker)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 1,684,930
